Rebuild of the current tree
===========================

The base revision of the current tree built again from committed files on a second machine, with
the steps of its sign-off record, and the ECO stage run on it in one go. The rebuilt base differs
from the signed-off one, and the ECO stage on it ended on a short, which led to the stage's rule
on shorts (commit ``676ca8c``).

How it was run
--------------

The machine has 15 cores of an AMD EPYC and 47 GiB; the base's sign-off ran on an Intel Xeon at
2.0 GHz. ``build/`` started empty.

1. Synthesis to the routing stage with ``make route`` in a checkout of ``846dc4c``, as in the
   sign-off record Sign-off of the current tree: base revision.
2. In a checkout of ``433bf37``, the stamps of the five stages written for that tree's scripts over
   the databases of step 1, then ``make final gds base-views``, which ran the post-route repair
   stage (its scripts are those of ``a1be4c4``), the final stage (that of ``8378340``), the
   stream and the views.
3. ``make eco-source eco-synth eco-layout eco-views`` at ``433bf37``, uninterrupted, then
   ``make signoff-run-eco SIGNOFF_ARGS="-j 10 --record"`` with ``make own-checks-eco`` beside it,
   and ``make signoff-run SIGNOFF_ARGS="-j 10"`` on the rebuilt base.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - This machine
     - Base sign-off's machine
   * - Synthesis, floorplan, placement, clock tree
     - 290, 102, 575 and 627 s
     - 284, 176, 1,214 and 1,096 s
   * - Routing stage, 12 threads
     - 4,523 s, 38.6 GB
     - 9,736 s, 38.9 GB
   * - Post-route repair: edits, routing, swaps
     - about 200, 4,319 and 170 s
     - 373, 8,488 and 188 s
   * - Final stage, stream, views
     - 416 s, 18 s, about 6 min
     - 494 s, views not timed
   * - ECO stage (first routing, checks and six rounds), final, views
     - 18:10 to 19:40, 1.5 h
     -

The flow to GDS took 3.1 h.

The rebuilt base
----------------

Synthesis gave the same 53,536 cells. From placement on, the layout is another one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off base
     - Rebuilt
   * - Routing stage, router violations after iterations 0 to 6
     - 25,947, 3,701, 2,489, 55, 4, 4, 0
     - 26,388, 3,618, 2,606, 45, 5, 5, 0
   * - Routing stage, flow's setup and hold on global routes
     - -5.9, +10.0 ps
     - +7.5, +10.0 ps
   * - Routing stage, design area
     - 36,472 um2
     - 36,477 um2
   * - Repair on the extraction: setup, hold before repair
     - +21.5, -1.1 ps
     - +28.2, -2.0 ps
   * - Repair: resized, slew buffers, hold buffers, nets changed
     - 48, 251, 607, 1,800
     - 46, 253, 511, 1,641
   * - Final stage: clock trim, flow's setup and hold
     - 4 swaps, +16.0 and +11.8 ps
     - none (latest register 54.7 ps after the mean), +36.9 and +8.0 ps
   * - Final design area
     - 36,580 um2
     - 36,577 um2

The scripts and the tool commands are the same; the cause of the difference was not found. So the
base's signed-off final database cannot be rebuilt from the tree on this machine, and the ECO
revision's sign-off (sign-off record Sign-off of the current tree: ECO revision with repair
rounds) was not repeated on the signed-off base.

The rebuilt base signs off on its own (excerpt in ``runs/rebuild-1-base-report.txt``; no
``--record``, so ``runs/signoff.csv`` keeps the signed-off base's figures):

.. code-block:: text

   SIGNOFF PASS erc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +36.9 / +203.4 / +269.3 ps and hold +9.1 / +14.4 / +7.8 ps at SS / TT / FF, port-register
spread 43.5 / 37.4 / 33.2 ps, clock slew 54.1 ps at TT, data slew 316.3 ps at SS
(``output8493/A``), IR drop 0.78% and 0.79%, 221.5 mW. ``lock`` was not applicable, since this
checkout had no locked copy of the limits beside it, so the limits were not compared in this run.

ECO stage on the rebuilt base
-----------------------------

The edits were the same as on the signed-off base (101 spares, 0 cells added or changed, 263 nets
changed, 69,200 held nets, the nine long nets on M4 to M7). The first routing ended at 0 router
violations, and the checker found 95 markers at routed nets.

.. list-table:: Repair rounds
   :header-rows: 1

   * - Round
     - Nets routed
     - Obstructions
     - Router violations left
     - Markers at routed nets after
     - Shorts among them
   * - 0 (first routing)
     -
     -
     - 0
     - 95
     - 0
   * - 1
     - 46
     - 95
     - 4
     - 49
     - 0
   * - 2
     - 30
     - 144
     - 13
     - 15
     - 1
   * - 3
     - 8
     - 159
     - 24
     - 9
     - 1
   * - 4
     - 7
     - 168
     - 11
     - 7
     - 2
   * - 5
     - 1
     - 175
     - 34
     - 5
     - 0
   * - 6
     - 1
     - 180
     - 20
     - 1
     - 1

Each round's routing took 39 s to 6.5 min at 6 to 12 GB. The stage kept round 6, since the count
fell, and its one marker is a short:

.. code-block:: text

   eco markers: Short net:_01541_ net:_33262_ M2 212.6020 59.7780 212.6040 59.7960

``_01541_`` was routed again in every round. The sign-off (excerpt in
``runs/rebuild-1-eco-report.txt``) found it too:

.. code-block:: text

   SIGNOFF FAIL erc_slice_eco (not signed off): 26 passed; failed: routing, lvs; not applicable:
   lock, antenna, rebuilt, levels, faults, record
   fail rules/Short/M2: 1 ... _01541_ and _33262_ at 212.603 59.787 um
   fail shorts: 1 shorts: _01541_ to _33262_                            (lvs)
   fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...

Everything else passed: setup +36.9 ps at SS, hold +4.3 ps at SS and +6.0 ps at FF, port-register
spread 44.0 ps at SS, data slew 316.3 ps at SS (``output8493/A``), DRC 0, IR drop 0.78% and
0.79%, 221.5 mW, equivalence and the gate-level benches. ``lock`` was not applicable, as on the
base. The own checks passed 13 of 13.

The fix
-------

A round can leave a short that a later round clears (rounds 2 to 4), so the stage keeps going while
the count falls, and ends on the last database whose markers hold no short (commit ``676ca8c``).
Here that is the database after round 5, with 5 markers (corner spacing, three end-of-line
keep-out and one metal spacing, all on M2 at ``_01541_``). On the signed-off base the last round
left no short (sign-off's routing and LVS found none), so the rule keeps the same database there.

The stage was not run again with the rule. The database after round 5, which the stage had kept as
the state before round 6, was put back and merged with the stage's own script, and the stage's
stamp written for ``676ca8c``; ``make eco-layout eco-views`` then ran the final stage, the stream
and the views.

``make signoff-run-eco SIGNOFF_ARGS="-j 6 --record"`` at ``676ca8c`` on it (excerpt in
``runs/rebuild-1-eco-round5-report.txt``) and ``make own-checks-eco`` (13 of 13 passed):

.. code-block:: text

   SIGNOFF FAIL erc_slice_eco (not signed off): 27 passed; failed: routing; not applicable: lock,
   antenna, rebuilt, levels, faults, record
   fail rules/Lef58EolKeepOut/M2: 3   _01541_ and u_control.key3[24] at 212.664 59.814 um ...
   fail rules/Metal_Spacing/M2: 1     _01541_ and u_control.key3[24] at 212.664 59.823 um
   fail rules/Corner_Spacing/M2: 1    _01541_ and _33262_ at 212.603 59.805 um

LVS and DRC passed, and so did timing (setup +36.9 ps at SS, hold +4.3 ps at SS and +6.0 ps at
FF), slew (316.3 ps at SS), equivalence, the gate-level benches, the frozen check and the goals
(263 nets rerouted). The five markers are the checker's after round 5, where ``_01541_`` passes
the held wires of ``u_control.key3[24]`` and ``_33262_``; the short is gone. ``runs/signoff.csv``
keeps the figures of the signed-off pair, not of this run.
