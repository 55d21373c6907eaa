Sign-off of the current tree: ECO revision
==========================================

The metal-only ECO on the final database of the current tree's base (sign-off record Sign-off of
the current tree: base revision). Three ECO layouts were made on this tree; the third was signed
off.

How it was run
--------------

All three with ``make eco-source eco-synth eco-layout eco-views`` in ``/work/main``
(``ECO_ROUTE_THREADS`` 4) on the machine of the base's run (15 cores of an Intel Xeon at 2.0 GHz,
47 GiB).

1. With the routed nets given twice the spacing on M3 to M7 (ECO stage of commit ``045ad31``), on
   the base's final database before the clock trim. The first routing attempt went from 2,280
   violations after iteration 0 through 755, 583, 344, 273, 223, 190, 189, 179 and 170 to 151
   after iteration 10, in 7,239 s (6.5 h of CPU, 12.6 GB), against 0 violations in 1,157 s
   without the rule on the routing stage's database (run record ECO trial on the routing stage of
   the current tree). The second attempt was stopped before it ended. The rule is
   off by default from commit ``1a1408b``.
2. Without the rule, at commit ``1a1408b``, on the base's final database with the clock trim, its
   routing beside the base's sign-off. Edits: 101 spares connected, 0 cells added or changed, 263
   nets changed. Attempt 1 routed the 263 nets around 69,245 held nets to 0 violations (1,268 s);
   the checker found 63 markers at routed nets, beside 51 held nets. Attempt 2 routed 314 nets to
   0 violations (1,282 s) and the checker found 83 markers at routed nets, beside 66 held nets.
   ``make signoff-run-eco`` on this layout failed ``gatesim`` (4 of 22 items:
   ``test=random,seed=1``, ``hazards``, ``apb_reset``, ``registers``; for example "response tag
   187 before the fill that serves it") and ``equiv`` (363 of 13,279 registers' next states, among
   them ``fill_admitted``, ``l5_hit`` and every ``u_miss_table.g_entry[*].admitted``, and the write
   enables of the four tag memories), and was stopped after 1,708 s.
3. At commit ``0e08a34`` with the mended join (below) and one routing attempt, then
   ``make signoff-run-eco SIGNOFF_ARGS="-j 10 --record"`` and ``make own-checks-eco`` beside it.

The join's fault
----------------

The stage finds the admission compare's end by structure (``admission_compare_end`` in
``flow/query.tcl``): the last net whose support is all of the L5 counter and invalid-victim
registers. On this base the post-route repair had put a buffer on the compare's end:

.. code-block:: text

   net u_admit.compare:  _58099_ OR4x1 Y (driver), place3362 BUFx3 A, _58181_ NAND2x1 B
   net net3354:          place3362 BUFx3 Y (driver), ten AND3x1 C pins, _58180_ AND2x2 B

The buffer's output has the same support, so the query named ``net3354``, and the join took only
its eleven loads. ``_58181_`` stayed on the compare without the tie term, so the ECO revision's
admission differed between its loads. The stage now steps back through buffers to the net in front
of them (``u_admit.compare``), and stops unless every net from the join back to the compare's
logic drives one pin alone. On the faulty edit (the stage without the step back, run by hand on
the same base) that check stops it:

.. code-block:: text

   Error: eco_nowalk.tcl, 304 eco: net u_admit.compare in front of the join drives place3362/A, _58181_/B

No check of the ECO stage or of the project's own ECO checks had found the fault; sign-off's
``equiv`` and ``gatesim`` found it. The release 1.1 base had no buffer there.

The third layout's stamp
------------------------

The third layout was made with the join's check in a first form, which looked at the join's own
input net only and so would not have found the fault; commit ``0e08a34`` holds the form above. The
edit session of ``0e08a34``'s stage, run again on the same base in a folder of its own, gave a
byte-identical ``5_eco_edit.odb``, ``5_eco_edit.def`` and ``5_eco_nets.txt``, so the ECO stage's
stamp was written for the committed script and the layout kept. A later commit changed only a
comment of ``eco/eco_route.tcl``, and the stamp was written again for it.

Edits and routing
-----------------

.. code-block:: text

   eco: the admission compare ends in net net3354, driven by place3362 (BUFx3_ASAP7_75t_L)
   eco: the join goes in front of the buffer, on net u_admit.compare, driven by _58099_ (OR4x1_ASAP7_75t_L)
   eco: 101 spares connected, 93 nets added
   eco: 0 cells added, 0 changed
   eco: 263 nets changed, 170 of them had wires
   eco route: 263 nets routed, 69245 held as special nets with 1524990 shapes
     violations after iterations 0 to 6: 735, 60, 19, 8, 7, 7, 0        (1,167 s, 11.7 GB)
   eco check: 263 routed nets, 101 of them with one pin               (312 s)
   eco markers: 64 markers at routed nets, 50 held nets beside them, 11 with no held net

The checker's markers at routed nets: corner spacing M2 6, M3 46, M4 2, M5 1; end-of-line keep-out
M3 7; end-of-line spacing M3 1; metal spacing M3 1.

Result
------

``make signoff-run-eco SIGNOFF_ARGS="-j 10 --record"`` at commit ``0e08a34`` (4,256 s for its
longest check, routing):

.. code-block:: text

   SIGNOFF FAIL erc_slice_eco (not signed off): 26 passed; failed: routing, drc, electrical;
   not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv``; ``runs/signoff-eco-4-report.txt`` is
the excerpt of its ``report.json``. The equivalence and gate-level simulation checks that failed on
the second layout passed (``equiv`` 6 of 6, ``gatesim`` 22 of 22), and so did the frozen check and
the goals:

.. code-block:: text

   frozen: base_layers 0 changes, and ports, pins, pin order, outline and clock tree unchanged
   goals:  cells_added 0 (at most 0), cells_resized 0 (at most 0), nets_rerouted 263 (at most 400)

.. list-table:: Figures against the base of the current tree (sign-off record Sign-off of the current tree: base revision)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, SS / TT / FF
     - +16.0 / +204.4 / +268.9 ps
     - +15.0 / +202.8 / +267.9 ps
   * - Hold, SS / TT / FF
     - +29.8 / +22.7 / +11.8 ps
     - +29.7 / +21.2 / +11.3 ps
   * - Port-register spread of ``clk``, SS / TT / FF
     - 44.4 / 37.5 / 32.7 ps
     - 44.2 / 37.4 / 32.6 ps
   * - Clock slew at TT
     - 57.0 ps
     - 57.0 ps
   * - Static IR drop, VDD / VSS
     - 0.78% / 0.79%
     - 0.78% / 0.79%
   * - Power, workload at TT
     - 221.5 mW
     - 221.5 mW

The worst setup path at SS is the base's (``l5_victim_way[1]`` to a sketch memory's read address),
1.0 ps below the base's although the ECO routed none of its nets; where that difference comes from
was not looked into. The worst hold path at FF is ``fill_data[19]`` into the fill buffer.

What failed
-----------

.. code-block:: text

   FAIL routing:    rules/Corner_Spacing/M2 6, M3 44, M5 1
                    e.g. _01538_ and eco_tie_limit_7_net at 216.603 49.818 um
   FAIL drc:        rule/M3.S.6 17 (min. corner-to-corner spacing, 20 nm)
   FAIL electrical: slew/func/SS and slew/shift/SS: spare_table_XOR2x1_1/B and
                    spare_table_NOR2x1_2/B at 320.2 ps (at most 320)

The routing and DRC markers lie between nets that the ECO routed and wires that it held, as in
release 1.1: the router reads the held nets as special nets and keeps only plain spacing to them.
The stage's own checker had found 64 markers at routed nets, sign-off's routing check 51 of the
corner-spacing kind. The slew miss is on ``eco_tie_limit_2_net``, the wire from a ``TIE_LIMIT``
bit's spare inverter (``INVx3`` SL, beside the flops at x 296 to 309 um) to the table compare's
spares (x 206 to 214 um), about 155 um long; the release 1.1 placement of the same groups passed.
A metal-only ECO can size no cell; a repeater from the table group's spare buffers on the longest
limit wires is the next step. Every item stands in ``signoff/pending`` with its count and cause,
and the rows of release 1.1 under which nothing failed in this run were removed.

Own checks
----------

``make own-checks-eco`` beside the sign-off: 13 of 13 passed. Scan shift through 13,269 flops and
its planted cut, the unknown-output checks of the patched RTL and its synthesis and their cut, the
floorplan check, SLVT 251 of 66,844 cells (0.4%, utilization 54.5%), the ECO checks (supply wiring,
macros, clock network and chains against the base) with each planted fault caught, the views
(largest Liberty difference 0.75, 0.65 and 0.60 ps at SS, TT and FF, on ``resp_data[75]``) with
their fault, and the trace comparison with its three changed inputs refused:

.. code-block:: text

   TIE_LIMIT   0: transfers base 5914, ECO 5914; differences 0; ties refused above the limit 25
   TIE_LIMIT 255: transfers base 5914, ECO 6233; differences 3230: 643 by a tie-admitted set,
                  148 renamed, 262 moved, 2177 after the lookup streams part; tie admissions 23
   ECO TRACE PASS

The two GDS files differ on M1 to M7 and V1 to V6 alone, 13 of 41 layers (``scripts/layer_diff.py``,
767 s); the integration notes give the table.
