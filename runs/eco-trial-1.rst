ECO trial on the routed base of release 1.1
===========================================

The metal-only ECO stage tried on the routing stage's database of base 1.1, before the base's
closing and post-route repair stages were spent. It answers two questions of the release 1.1
plan: whether the tie term, now on spare cells that cannot be sized or swapped, meets setup
through the admission compare's end, and whether the ECO can route its changed nets alone and
keep every other wire.

How it was run
--------------

The base was built with the flow of commit ``2f961ab`` (spares with the estimate buffers and the
row groups, admission margin 150 ps) through the routing stage, which ended at 0 violations
(``build/erc_slice/5_route.odb``). The trial ran in a folder of its own, beside the base's closing
stage, with the ECO scripts of commit ``c7dc977``:

1. the routing stage's database with its nets renamed apart from their instances
   (``flow/names.tcl``), written again, and extracted (``flow/extract.tcl``);
2. ``eco/eco.tcl`` on it, with that extraction as ``ECO_START_SPEF``;
3. ``eco/eco_route.sh`` at 4 threads, router bounded at iteration 10;
4. ``flow/final.tcl`` on the result;
5. ``signoff run`` on a scratch configuration that names the trial's start and final databases,
   ``--only frozen``, with the ECO revision's ``keep`` list.

Edits
-----

.. code-block:: text

   eco: the admission compare ends in net _23899_, driven by _57915_ (OR4x1_ASAP7_75t_L)
   eco: 101 spares connected, 93 nets added
   eco: 0 cells added, 0 changed
   eco: 263 nets changed, 170 of them had wires

On the start's extraction, with each new net on its bounding-box wire load, the worst setup slack
was +24.6 ps at SS before and after the edits (a base path). The tie term's paths:

.. list-table:: Tie term on the routing stage's extraction (SS setup, FF hold)
   :header-rows: 1

   * - Path
     - Slack
   * - worst through the join (``l5_victim_counts[13]`` to the tag write enables)
     - +193.3 ps
   * - through the table compare (``l5_key[30]``)
     - +243.3 ps
   * - through the equal compare (``l5_victim_counts[2]``)
     - +215.2 ps
   * - hold into the ``TIE_LIMIT`` flops
     - +24.6 ps

On the tree stage's placement estimate the same edits with the compares hung on the estimate
registers directly gave +22.8 ps through the join: the four compares loaded each estimate register
with 9.4 fF and cost 92.7 ps there and at the inverter after it. With the estimate buffers and
the row groups the path kept +104.8 ps on that estimate and +193.3 ps here.

Routing
-------

.. code-block:: text

   eco route: 263 nets routed, 68348 held as special nets with 1511236 shapes
   [INFO GRT-0018] Total wirelength: 3885 um
   elapsed: global route at 39 s
   Number of violations after iterations 0 to 10: 427, 49, 23, 7, 7, 5, 5, 5, 5, 5, 5
   elapsed: detailed route at 638 s

The held nets were read as special nets, their wires as special wires, and the router routed the
263 changed nets around them: 15 minutes for the whole of ``eco_route.sh`` (routing, splice and
the merged database), at 12.8 GB. Five M2 shorts stayed, each between a routed net and a held
one (``_18174_``, ``net10943``, ``u_sketch.candidate_count3[8]``, ``u_sketch.write_word[153]``).
``_09980_``, one of the routed nets, is an L5 counter register's output that gained a compare's
input: it lost its wires and, routed again, had to reach a gate pin beside a held wire of
``_18174_`` on the same gate.

The frozen check on the trial passed, 6 of 6 (base layers, ports, pins, pin order, outline, clock
tree), with the figures:

.. code-block:: text

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 263

The held nets' wires went through the DEF and back. Their encoding in the database differs, but
their shapes are those of the start (2,992 of the first 3,000 nets compared shape by shape; the
eight others are routed nets), and the frozen check counts only the 263 routed nets.

Change that followed
--------------------

``eco/eco_route.sh`` now also takes the held nets that an attempt's remaining violations name and
routes them with the changed nets in the next attempt, as it does for a pin without access point
(DRT-1231), at most five attempts in all. The second trial of that routing is below.

Second trial
------------

``eco/eco_route.sh`` of commit ``12d4f02`` on the same edited design (``5_eco_edit.def`` of the
first trial), 4 threads, beside the base's post-route repair stage:

.. code-block:: text

   eco route: 263 nets routed, 68348 held as special nets with 1511236 shapes
   eco route: attempt 1 ended with 5 violations, 4 held nets among them routed next
   eco route: 267 nets routed, 68344 held as special nets with 1511039 shapes
   Number of violations after iterations 0 to 5: 410, 42, 8, 2, 2, 0
   elapsed: detailed route at 455 s
   eco splice: 267 nets taken from 5_eco_route.def

Two attempts, 20 minutes for the whole script at 12.8 GB. The frozen check of the result against
the trial's start passed 6 of 6:

.. code-block:: text

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 267

A first start of this trial was stopped by the kernel's out-of-memory killer two minutes into its
first attempt, while the base's closing stage held 36 GB; the trials ran at the lowest priority
for that killer so that the base's stages would not be the ones stopped.

The ECO revision's configuration takes ``nets_rerouted`` at most 300 as its goal: the 263
changed nets and the four held nets of this trial, with room for a few more on the final
database, against 1,000 in the plan and 35,608 in release 1.0.
