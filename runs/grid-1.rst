Power grid over the memories
============================

Diagnosis
---------

The first whole sign-off (sign-off record, first whole run) measured a static drop of 83.5 mV
(11.9%) on ``VDD`` and 81.5 mV (11.6%) on ``VSS``. Only the 20 memories were beyond 3%. The cells'
average drop was 3.3 mV. Each memory's current at the workload's power (14.3 mW a data bank, 7.4 mW
a two-port memory, from the memories' Liberty) crossed the grid as follows, read from the solver's
segment currents (``ir/VDD.current.csv`` of that run) for the sketch memory at x 60.9 um:

.. code-block:: text

   M6 64.4400 37.1360 -> M7 64.4400 37.1360   10.62 mA   ring's north side up to the one M7 strap
   M7 64.4400 37.1360 -> M7 64.4400 29.7400    5.17 mA   7.4 um of M7 down to the M8 strap
   M7 64.4400 37.1360 -> M7 64.4400 40.8570    5.45 mA   and 13.4 um up to the next
   M4 64.8040 35.6160 -> M5 64.8040 35.6160    1.71 mA   one V4 cut from a pin strip to an M5 strap

The memory's whole current came down one M7 strap, the only one of the 8.64 um pitch that crossed
its ring, and ran from the ring's north side along three 0.12 um M5 straps over the memory's
33.6 um height. The M8 straps, 21.6 um apart, left up to 13 um of M7 between the ring and the mesh.
The two-port memories, the narrowest, lost 61 to 83 mV, and the data banks 31 to 33 mV.

Fix
---

``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Shape
     - Before
     - After
   * - M5 straps over each memory
     - 0.12 um at 2.7 um
     - 0.12 um at 1.35 um
   * - M6 straps over each memory
     - none
     - 0.288 um at 2.7 um, to the ring
   * - M7 core straps
     - 0.544 um at 8.64 um
     - 0.544 um at 4.32 um
   * - M8 and M9 mesh
     - 1.6 um at 21.6 um
     - 1.6 um at 10.8 um

The memories' M1 to M4 obstructions leave M5 and above free, so the memory grid now has its own M6
straps, which meet every M7 strap that crosses the memory. The M7 pitch is halved, so each two-port
memory has at least one M7 strap of each net over it, and the mesh pitch is halved, so no M7 run is
longer than 5.4 um. M7 is the only signal layer that loses tracks, from 16% to 31% of its width.

Trial
-----

The grid was rebuilt on the placement of the bounded routing pass, once with each script, and
solved with ``analyze_power_grid`` at 4 threads: the memories at the power above, the cells at the
tool's default activity, the block pins on M9 as the sources. This is a comparison of the two
grids under one load, not the sign-off figure.

.. code-block:: text

   grid     via shapes   worst drop   memories' worst        average drop
   before   113,248      133 mV       sketch memory 133 mV   4.48 mV
   after    165,405      4.5 mV       sketch memory 4.4 mV   0.36 mV

The sign-off's figure on the new grid comes with the next routed layout. DRC of the new shapes
has not yet run.
