Post-route repair stage: repair on the extraction of the closing stage's routing
================================================================================

Run
---

The stage was named the ECO stage at commit ``add5990`` and is now the post-route repair stage
(``make repair``, ``flow/repair.tcl``, ``flow/repair_route.tcl``, ``flow/repair_route.sh``,
``flow/repair_swap.tcl``, database ``5_4_repair``), so that ECO names only the functional change.
The log lines below keep the stage's old prefix.

``make eco`` with the flow of commit ``add5990`` (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/eco_route.sh``, ``flow/eco_swap.tcl``), on the closing stage's routed database of the
fifth whole sign-off (routing record Closing stage: repair on the extracted layout and a second
routing, section Second run, with margins). ``FLOW_THREADS`` 8 for the edits and the swaps,
``FLOW_ROUTE_THREADS`` 12 for the router, router bounded at iteration 10
(``FLOW_ECO_ROUTE_ITERATIONS``). Logs
``build/erc_slice/logs/5_4_eco.log``, ``5_4_eco_route_1.log`` and ``5_4_eco_swap.log``.

The fifth whole sign-off left two open items on that layout: one router marker (M4 spacing at
data bank 7's read-data pin 170) and slew at 4 pins at SS (worst 0.4105 ns against 0.32 ns), on
three nets that met a 30% margin on the extraction that the closing stage read and crossed the
limit after its second routing. The stage:

1. extracts the routed database in a session of its own and reads the SPEF for both corners;
2. repairs slew and capacitance with 10% margins (scan enables free) and hold with a 5 ps margin
   and a 5 ps setup margin;
3. legalizes only the new and resized cells, every other placed cell locked, padding one site;
4. gives the changed nets guides by incremental global routing, so that every other net keeps
   the guides that its wires were routed on;
5. unroutes every signal net and runs the router on those guides (``flow/eco_route.sh``), then
   places fill;
6. extracts the new routing in a session of its own and gives the driver of each net over its
   slew limit the SLVT flavor of its cell (``flow/eco_swap.tcl``); the flavors share one layout,
   so a swap needs no routing.

Extraction of the closing stage's routing
-----------------------------------------

The extraction that the stage reads gives the same slew misses as sign-off's:

.. code-block:: text

   eco: on the extracted layout
   worst slack max 6.8
   worst slack min 8.8
   max slew
   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   _55404_/B                             320.00  410.53  -90.53 (VIOLATED)
   hold10334/Y                           320.00  408.94  -88.94 (VIOLATED)
   place7801/A                           320.00  354.54  -34.54 (VIOLATED)
   _84271_/A1                            320.00  335.52  -15.52 (VIOLATED)

``place7801/A`` is the far load of net ``net7792``: a ``BUFx3`` at x = 239 um drives a load
beside it and this one 166 um away (47.7 fF of wire). Its driver's output slew is 190 ps, so the
wire alone takes the far end to about 275 ps, and a trial swap of the driver to SLVT left
334.6 ps: this net needs a buffer, and so routing. The other two met the limit in the same trial
with SLVT drivers (290.1 ps and 307.4 ps).

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 12 buffers in 13 nets.
   eco: after slew repair
   worst slack max 6.8
   worst slack min 8.8
   [INFO RSZ-0033] No hold violations found.
   eco: 66551 placed cells locked, 8347 others (12 new)
   eco: 26 nets changed
   eco: 69218 signal nets unrouted

Earlier attempts in this record
-------------------------------

Repair routing that kept the untouched wires, fresh guides for every net
  The first version of the stage ran global routing afresh for every net, unrouted only the
  changed nets (15 of the 26 had wires) and the marker's net, and let the router keep every other
  wire. The router stopped with ``DRT-1231`` (a pin without access point) four times in a row,
  each time on a flop pin of a net that the edits had not touched. The script then unrouted that
  pin's net and ran the router again:

  .. code-block:: text

     attempt 1, iteration 0 at 10-20%:  g_slice\[3\].u_data_slice.g_store\[4\].word\[37\]$_DFF_P_/SE
     attempt 2, iteration 0 at 30-40%:  g_slice\[3\].u_data_slice.g_store\[4\].word\[10\]$_DFF_P_/SE
     attempt 3, iteration 2 at 0-10%:   g_slice\[2\].u_data_slice.g_output\[1\].word\[10\]$_DFF_P_/SE
     attempt 4, iteration 2 at 20%:     g_slice\[7\].u_data_slice.g_store\[5\].word\[36\]$_DFF_P_/D

  Attempts 3 and 4 ran full iterations first: 966 and 986 violations after iteration 0, 633 and
  636 after iteration 1, about 13 minutes an iteration at 34 GB. Among them, 146 M1 and 461 M2
  spacing markers stayed from iteration 0 to iteration 1, where the layout as read had one marker
  in sign-off's routing check; where they come from was not found. The first three flagged flops are
  not next to any of the 12 new cells (the nearest is about 5 um away); the fourth was not looked
  at. The fifth attempt was stopped.

Repair routing that kept the untouched wires, the database's guides
  With incremental global routing from the database's guides, so that every untouched wire lay in
  its own guides, the router stopped in iteration 0 on the first attempt's pin again
  (``word[37]/SE``), and the run was stopped.

The stage therefore routes every net again, as the closing stage does, but on the guides of the
closing stage's routing for every net that the edits did not change.

Via keep-outs at the memories' pin edges
  Both routings of the closing stage ended on one marker of the same kind: M4 spacing between a
  data bank and the landing of a via 0.099 um from the bank's left edge, on the wire to one of
  its read-data pins. A run of the stage put obstructions on V3 and V4, 0.2 um wide, along the pin
  edge of each of the 20 memories (40 in all) for the router, and removed them after it. The
  router, after iterations 0 to 8: 26,725 (15.1 min), 4,881 (18.9 min), 3,601 (11.9 min), 475
  (6.0 min), 222, 154, 91, 89, 89; 55 minutes, peak 37.5 GB. It left:

  .. code-block:: text

     Viol/Layer          M4     V4
     EOL                  1      0
     Metal Spacing        6      0
     Short                0     82

  The 82 cut shorts are V4 vias that the router put inside the obstructions, against which the
  router reported a short rather than keeping the vias out. The obstructions were removed after
  routing, and that layout was not checked further.
  The 7 M4 markers lie between data banks 0, 2, 4, 5 and 6 and wires at their left edges, where
  the closing stage's routing had one. The keep-outs made that kind of marker more frequent, so the
  stage does not use them; its router instead runs two iterations further (10), since the closing
  stage's one marker stood through iterations 7 and 8 and such late iterations take under a
  minute.

Router
------

On the guides of the closing stage's routing (the 26 changed nets with new ones), after
iterations 0 to 7:

.. list-table::
   :header-rows: 1

   * - After iteration
     - Closing stage, second run (routing record Closing stage: repair on the extracted layout
       and a second routing)
     - This run
   * - 0
     - 25,170 (13.7 min)
     - 25,437 (14.4 min)
   * - 1
     - 3,619 (17.4 min)
     - 3,706 (18.6 min)
   * - 2
     - 2,461 (9.9 min)
     - 2,487 (11.3 min)
   * - 3
     - 55 (4.9 min)
     - 75 (6.1 min)
   * - 4 to 6
     - 9, 8, 8
     - 9, 8, 8
   * - 7
     - 1
     - 0 (0.6 min)
   * - 8
     - 1
     - (not run: no violation left)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 754824 um.
   Total number of vias = 842456.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 09:01:42, elapsed time = 00:51:32, memory = 32420.25 (MB), peak = 36975.05 (MB)
   elapsed: detailed route at 3202 s
   Design area 36550 um^2 54% utilization.

Wire length 754,824 um against 754,999 um, and 842,456 vias against 841,781, in the closing
stage's routing.

Swaps on the new routing
------------------------

.. code-block:: text

   elapsed: extraction at 52 s
   eco swap: on the extracted routing
   worst slack max 6.9
   worst slack min 8.9
   tns max 0.0
   eco swap: 0 drivers swapped

The extraction of the new routing left no pin over its slew or capacitance limit at SS or FF, so
no driver was swapped. The swap step was tried once on the closing stage's layout (the
extraction of the fifth whole sign-off): it swapped the three drivers, and left ``place7801/A``
at 334.6 ps, as in the trial above.

The stage took 61 minutes at 8 and 12 threads (edits 3 minutes, router 56 minutes, swaps
2 minutes). The whole sign-off of this layout is the sign-off record Sign-off, sixth whole run.
