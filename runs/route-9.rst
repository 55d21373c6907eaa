Closing stage: repair on the extracted layout and a second routing
===================================================================

Run
---

``make fix`` with the flow of commit ``58a4aaf`` on the routed database of the routing record
Routing with the default rule on flattened gates and hold repair at global routing (the layout
of the third whole sign-off). ``FLOW_ROUTE_THREADS`` 12, router bounded at iteration 8. Log
``build/erc_slice/logs/5_3_fix.log``.

The stage extracts the routed layout in a session of its own, reads the SPEF for both corners,
and then:

1. gives each register clock pin that sits on an upper tree net (a net that also drives tree
   buffers) and sees more than 70 ps at SS a ``BUFx4`` clock buffer of its own at the register;
2. repairs slew and capacitance (``repair_design``, 10% margins, scan enables free);
3. repairs hold with a 10 ps margin, delay cells freed;
4. legalizes only the new and resized cells, with every other placed cell locked, at the
   routing stage's padding of one site;
5. unroutes every signal net and routes the block again: global routing as in the routing
   stage, then the router, bounded at iteration 8.

Earlier attempts in this record
-------------------------------

Repair routing that kept the untouched wires
  The first run of the stage destroyed only the wires of the nets whose pins had changed or that
  reached a new, resized or moved cell (157 nets, 73 of them routed), and started incremental
  global routing before the edits. The router read 801,335 guides, ran track assignment over
  every net (358,989 vertical and 279,017 horizontal wires) and stopped 3 min 57 s into its first
  iteration, with 759 violations reported at 30%:

  .. code-block:: text

     [ERROR DRT-1231] Pin g_slice\[3\].u_data_slice.g_store\[4\].word\[10\]$_DFF_P_/SE does not have access point

  That run also legalized with no padding. Since the router took every net afresh in any case,
  the stage now unroutes every signal net and routes from new global routes.

Clock-pin bound of 65 ps at SS
  A bound of 65 ps at SS took seven port registers (six of them on leaf nets at 65.0 to
  68.3 ps), among them ``g_slice[4].u_data_slice.response_data[34]`` and ``[39]`` at 608.8 ps,
  56.5 ps after the mean port register of the third whole sign-off against a bound of 62.5 ps.
  A buffer's delay would have put them over, and at TT these pins met the limit (106.9 ps at SS
  was 90.8 ps at TT, so 70 ps at SS is about 59.5 ps at TT). The run was stopped in its router
  and the bound set to 70 ps.

Names shared by a net and an instance
  603 nets share their name with the buffer that drives them. In the SPEF the nodes of such a
  net (``NAME:INDEX``) read as pins of the instance, and the first run's reading of the SPEF
  gave over 1,000 ``STA-1652`` warnings (``pin scan_en_tree_0_142:284 not found``). The
  extraction, closing and final stages now give those nets the suffix ``_net`` first
  (``flow/names.tcl``); the reading then gave none.

Repair
------

.. code-block:: text

   fix: 603 nets renamed apart from their instances
   elapsed: extraction at 77 s
   fix: on the extracted layout
   worst slack max 43.8
   worst slack min -9.3
   fix: clock pin g_slice[6].u_data_slice.response_data[21]$_DFF_P_/CLK at 106.9 ps on upper tree net clknet_5_31_0_clk_regs gets buffer clkbuf_fix_011791 (arrival 520.2 ps before)
   fix: 1 register clock pins buffered
   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 29 buffers in 24 nets.
   [INFO RSZ-0046] Found 144 endpoints with hold violations.
       final |       0 |     122 |            0 |    +0.0% |  10.032 |   0.000 | g_slice[5].u_data_slice.g_store[0].word[63]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 122 hold buffers.
   fix: 65674 placed cells locked, 8487 others (152 new)
   fix: 1 nets at the routing stage's markers, 0 leaf clock nets among them take the default rule
   fix: 68341 signal nets unrouted
   fix: after repair, new nets without parasitics
   worst slack max 43.8
   worst slack min 10.0

The 8,487 cells that were not locked are the 152 new cells and the cells that are not in the
PLACED state (macros, tap cells and the cells that the placer does not move).

Global routing
--------------

No overflow; demand 21.05% (1,305,917), against 21.04% in the routing stage. The estimate on the
new global routes:

.. code-block:: text

   fix: on the new global routes
   worst slack max -27.3
   worst slack min -5.0

The estimate of the global routes is no guide to the extracted figures (routing record Routing of
the padded placement); the routing stage's estimate was +15.3 ps where sign-off found +39.8 ps.

Router
------

.. list-table::
   :header-rows: 1

   * - After iteration
     - Routing stage (routing record Routing with the default rule on flattened gates)
     - This run
   * - 0
     - 26,308 (14.9 min)
     - 25,177 (17.9 min)
   * - 1
     - 3,881 (18.7 min)
     - 3,761 (18.7 min)
   * - 2
     - 2,693 (11.6 min)
     - 2,298 (11.6 min)
   * - 3
     - 54 (6.0 min)
     - 79 (5.8 min)
   * - 4
     - 8 (1.1 min)
     - 15 (0.7 min)
   * - 5
     - 7
     - 5
   * - 6
     - 7
     - 5
   * - 7
     - 1 (0.7 min)
     - 0 (0.7 min)
   * - 8
     - 1
     - (not run: no violation left)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 752660 um.
   Total number of vias = 836632.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 09:38:57, elapsed time = 00:55:27, memory = 34952.38 (MB), peak = 40319.47 (MB)
   elapsed: detailed route at 3680 s
   Design area 36456 um^2 54% utilization.

The stage took 61 minutes in all at 12 threads, with a peak of 40.3 GB, and ended with no
router violation. The whole sign-off of this layout is the sign-off record Sign-off, fourth whole
run.

Second run, with margins
------------------------

The fourth whole sign-off found 30 slew misses at SS and hold -2.5 ps at FF on that layout. The
stage, with the flow of commit ``c8a317d``, now estimates the placement parasitics before it reads
the SPEF, and repairs slew with margins of 30% (slew) and 20% (capacitance) and hold with a margin
of 20 ps. It ran again on the same routed database of the routing stage:

.. code-block:: text

   fix: 1 register clock pins buffered
   [INFO RSZ-0034] Found 173 slew violations.
   [INFO RSZ-0039] Resized 43 instances.
   [INFO RSZ-0038] Inserted 172 buffers in 131 nets.
   [INFO RSZ-0046] Found 878 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 423 hold buffers.
   fix: 65632 placed cells locked, 9254 others (877 new)
   fix: after repair, new nets without parasitics
   worst slack max 32.5
   worst slack min 20.0
   fix: on the new global routes
   worst slack max -39.2
   worst slack min -22.6

``EST-0027`` no longer appears. The stage counts 877 more cells than before the repair, against
596 buffers reported by the resizer; the difference was not looked into. Global routing: no
overflow, demand 21.12% (1,310,339).

Router, after iterations 0 to 8: 25,170 (13.7 min), 3,619 (17.4 min), 2,461 (9.9 min), 55
(4.9 min), 9, 8, 8, 1, 1; 48 minutes in all, peak 39.2 GB, wire length 754,999 um, 841,781 vias.
The stage took 54 minutes. The one marker:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:g_slice\[7\].u_data_slice.u_bank.u_ram net:g_slice\[7\].u_data_slice.bank_read_words\[170\]
           bbox = (335.5960, 95.0400) - (335.6640, 95.0640) on Layer M4

It is of the same kind as the routing stage's one marker of the third whole run (data bank 5,
pin 255): M4 spacing at a data bank's left edge, between the bank and the wire to one of its
read-data pins. The whole sign-off of this layout is the sign-off record Sign-off, fifth whole
run.

Hold repair in two passes
-------------------------

The worst setup path of the fifth whole sign-off at SS (+6.8 ps, ``u_miss_table.u_issue.read_index[0]``
to ``miss_key[16]``) carries ``hold12610``, an ``HB4xp67`` delay cell that the second run's hold
repair put after ``_75884_``, 137 ps at SS. The cell was put in for a hold shortfall of 0.74 ps at
``miss_id[1]``, on another branch. The resizer weighs a delay cell against the setup slack with
the cell's delay at the fast corner, about a third of its delay at SS, so the cell fitted the
path's setup slack with no setup margin, and it would have fitted with a margin of 5 ps.

``repair_hold`` (``flow/setup.tcl``) now repairs hold in two passes, the first with a setup margin
of 150 ps and the second with 100 ps, in the routing, closing and post-route repair stages. The
post-route repair stage ends with a pass at a setup margin of 5 ps for what is left. A replay of
this stage's repair with the two passes, on the routed database that the second run read, gave
these figures on the estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Replay with two passes
   * - Delay cell on the path to ``miss_key[16]``
     - ``hold12610`` (``HB4xp67``)
     - none; the delay is on ``miss_id[1]``'s own branch
   * - Path to ``miss_key[16]`` after repair (estimate)
     -
     - +178 ps
   * - Hold after repair
     - +20.0 ps (new nets without parasitics)
     - +17.1 ps
   * - Hold buffers
     - 423
     - 426

The replay's layout was not signed off. The first whole sign-off of a layout made with the two
passes is the sign-off record Sign-off, seventh whole run.
