Sign-off of the current tree: ECO revision with repair rounds
=============================================================

The metal-only ECO on the final database of the current tree's base (sign-off record Sign-off of
the current tree: base revision), made by the ECO stage with repair rounds and long nets on the
clock layers (commit ``dd6ff3c``), and signed off. The ECO layout of commit ``0e08a34`` before it
failed slew on two pins at 320.2 ps, routing on 51 corner-spacing markers and DRC on 17 (sign-off
record Sign-off of the current tree: ECO revision). This one fails routing on one marker.

How it was run
--------------

On the machine of the base's run (15 cores of an Intel Xeon at 2.0 GHz, 47 GiB), in
``/work/main``, with ``ECO_ROUTE_THREADS`` 8.

1. ``make eco-layout`` ran the edits, the first routing, the checker and repair rounds 1 to 3 with
   the stage's scripts before they were committed at ``dd6ff3c``.
2. Rounds 4 to 6 ran from a shell loop that called the round of ``eco/eco_route.sh`` on the state
   after round 3. Between rounds 3 and 4 a trial routed every held net beside the markers too
   (below); its state was dropped and round 3's restored.
3. The ECO stage's stamp was written for the inputs of ``dd6ff3c`` and the stage's database kept;
   ``make eco-layout eco-views`` then ran only the final stage, the stream and the views.
4. ``make signoff-run-eco SIGNOFF_ARGS="-j 10 --record"`` at ``dd6ff3c`` (3,888 s for its longest
   check, routing) and ``make own-checks-eco`` beside it.

So the layout was not made by one uninterrupted run of the committed stage.

Edits and routing
-----------------

The edits were those of the ECO layout of ``0e08a34``: 101 spares connected, 0 cells added or
changed, 263 nets changed. The first routing took the 263 nets around 69,245 held nets to 0 router
violations (detailed routing 618 s); nine of them span more than 100 um and were routed on M4 to M7
(the eight ``eco_tie_limit_N_net`` and ``eco_within_limit_buffer_net``). The checker then found 69
markers at routed nets. Each repair round made every marker at a routed net an obstruction and
routed the nets that the markers named again:

.. list-table:: Repair rounds
   :header-rows: 1

   * - Round
     - Nets routed
     - Obstructions
     - Router violations left
     - Detailed routing
     - Markers at routed nets after
   * - 1
     - 41
     - 69
     - 3
     - 644 s
     - 35
   * - 2
     - 21
     - 104
     - 6
     - 632 s
     - 21
   * - 3
     - 18
     - 125
     - 12
     - 683 s
     - 12
   * - 4
     - 8
     - 137
     - 8
     - 586 s
     - 4
   * - 5
     - 4
     - 141
     - 7
     - 341 s
     - 2
   * - 6
     - 3
     - 143
     - 10
     - 248 s
     - 1

The router's violations are those of its own session; the checker judges the merged database.
Each routing session took about 10 GB and each check about 5 minutes. Every round lowered the count, so all six were kept.

The trial after round 3 routed the held nets beside the 12 markers with the routed nets, long
ones among them (``net3623``, ``net3480``, ``net6291``), and took the markers at routed nets from
12 to 27, so routing held nets again was not taken into the stage.

Result
------

.. code-block:: text

   SIGNOFF FAIL erc_slice_eco (not signed off): 26 passed; failed: routing, drc, electrical;
   not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv``; ``runs/signoff-eco-5-report.txt`` is
the excerpt of its ``report.json``. Equivalence (6 of 6), the gate-level benches (22 of 22), the
frozen check and the goals passed:

.. code-block:: text

   frozen: base_layers 0 changes, and ports, pins, pin order, outline and clock tree unchanged
   goals:  cells_added 0 (at most 0), cells_resized 0 (at most 0), nets_rerouted 263 (at most 400)
   electrical: slew/func/SS 0 pins over; worst u_control.tag4[0]$_DFF_P_/D 0.3123 ns (at most 0.32)

.. list-table:: Figures against the base and the ECO layout of 0e08a34
   :header-rows: 1

   * - Figure
     - Base
     - ECO, ``0e08a34``
     - ECO, repair rounds
   * - Setup, SS / TT / FF
     - +16.0 / +204.4 / +268.9 ps
     - +15.0 / +202.8 / +267.9 ps
     - +16.0 / +203.3 / +270.2 ps
   * - Hold, SS / TT / FF
     - +29.8 / +22.7 / +11.8 ps
     - +29.7 / +21.2 / +11.3 ps
     - +25.1 / +21.2 / +10.5 ps
   * - Port-register spread of ``clk``, SS / TT / FF
     - 44.4 / 37.5 / 32.7 ps
     - 44.2 / 37.4 / 32.6 ps
     - 43.6 / 36.9 / 31.9 ps
   * - Clock slew at TT
     - 57.0 ps
     - 57.0 ps
     - 57.0 ps
   * - Data slew at SS
     - 312.3 ps
     - 320.2 ps (2 pins over)
     - 312.3 ps
   * - Static IR drop, VDD / VSS
     - 0.78% / 0.79%
     - 0.78% / 0.79%
     - 0.78% / 0.79%
   * - Power, workload at TT
     - 221.5 mW
     - 221.5 mW
     - 221.5 mW
   * - Routing markers, DRC markers
     - 0, 0
     - 51, 17
     - 1, 0

The worst data slew is at a pin of the base, the same pin and figure as on the base's layout, so
every pin of the ``TIE_LIMIT`` wires, now on M4 to M7, is below it. The worst setup path at SS is
the base's (``l5_victim_way[1]`` to a sketch memory's read address). The worst hold paths are scan
links, ``scan_in[3]`` into ``u_tags.view3[96]`` at SS and a data slice's response register into
its store at FF; where the 4.7 ps less than the base's at SS come from was not looked into. The DRC deck ran on 148 of the die's 738 windows, the
command's default sample.

What failed
-----------

.. code-block:: text

   FAIL routing:    rules/Corner_Spacing/M2: 1, _00941_ and _39102_ at 310.019 14.409 um
   FAIL routing:    pending/rules/Corner_Spacing/M3, pending/rules/Corner_Spacing/M5
   FAIL drc:        pending/rule/M3.S.6
   FAIL electrical: pending/slew/func/SS, pending/slew/shift/SS
                    "nothing fails under the pending row ...: remove the row"

The one marker lies between ``_00941_``, which round 6 routed again, and ``_39102_``, a held net,
as in DR-21: the router keeps only plain spacing to held wires. The other failures are the rows of
the ``0e08a34`` layout in ``signoff/pending``, under which nothing failed in this run; they were
removed, and the marker's row now gives one on M2.

A seventh round that also routed the held net beside that marker (``_39102_``, whose pins span
13.8 um) was started on a copy of the layout, and its check did not finish; it is not in the tree.

Own checks
----------

``make own-checks-eco`` beside the sign-off: 13 of 13 passed, the trace comparison among them. The
spare table of ``scripts/spare_list.tcl`` on this layout is the one in the integration notes (139
spares, 101 with a load). The GDS files of the two revisions were not compared layer by layer on
this layout.
