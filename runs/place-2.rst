Placement with fan-out trees and timing-driven placement
========================================================

Two changes followed the first placement of the complete RTL, which ended at -399.8 ps.

Buffer trees for large nets
---------------------------

After the first global placement, every signal net with more than 48 loads (211 nets: scan enable,
the synchronized resets, enables and selects) gets a buffer tree by location
(``buffer_high_fanout`` in ``flow/scan.tcl``): loads are cut into groups of 24, column by column,
with one BUFx4 at the centre of each group, level by level. The resizer no longer strings the
core reset into a chain of slew buffers, and its virtual repair inside timing-driven placement
now ends (the first timing-driven pass had not ended in nine minutes before).

Timing-driven placement
-----------------------

The trees are followed by a second global placement from the first one's positions
(``-skip_initial_place -timing_driven -routability_driven``), which took 186 s.

Results
-------

Both runs from the same floorplan, 4 threads each. Run A had the trees without the second,
timing-driven placement. Run B had both and is the flow as committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing endpoints before repair
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints after repair
     - Time (s)
   * - first run (no trees, no timing-driven)
     - 4,678
     - -399.8
     - -98.7
     - 1,431
     - 797
   * - A (trees only)
     - 4,678
     - -662.9
     - -432.2
     - not counted
     - 592
   * - B (trees and timing-driven)
     - 91
     - -168.9
     - -1.9
     - 21
     - 920

Run A shows that the trees alone hurt: a tree adds two or three buffer levels on a critical
select that sits far from its loads when placement does not see timing. Run B's figures:

.. code-block:: text

   worst slack max -168.9
   tns max -1919.2
   Design area 35936 um^2 54% utilization.

   cells 61316: RVT 14467, LVT 44945, SLVT 1904 (3.1%)
   check_floorplan: PASS

All 21 failing endpoints lie on one RTL path, from ``fill_entry`` through ``u_tags.commit_way``
(273 ps), the victim key's hash to the victim read address of the sketch (1,094 ps) and the
owed-count select (``u_sketch.victim_owed``, 1,335 ps) to ``u_sketch.victim_owed4`` (-168.9 ps,
12 endpoints, 43 cells), the victim memories' ``raddr_in`` (-29.3 ps, 7) and
``u_sketch.victim_index4`` (-8.5 ps, 2). The goal of -60 ps at placement is not met. The path is
reported for an RTL change. Timing is at SS with 5% OCV, 10% on the memories, 40 ps uncertainty
and ideal clocks, on placement parasitics.
