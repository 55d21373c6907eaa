Placement of the complete RTL, first run
========================================

Run at ``MISS_ENTRIES = 16`` (see the synthesis record), 52,172 cells from synthesis, 13,181 of
them swapped to SDFH scan flops at the floorplan. The outline is 398.736 by 173.340 um (2.30:1) at
52.0% starting utilization.

Timing-driven global placement
------------------------------

With ``global_placement -timing_driven``, the placer's first timing pass did not end: after nine
minutes it was still inside the resizer's virtual repair (``rsz::RepairDesign::repairNet``, one
``findDelays`` a net, 100% of one core), with no net repaired. The same placement without
``-timing_driven`` takes 60 s, and the stand-alone ``repair_design`` after it took 136 s. Global
placement was run routability-driven only.

Result
------

.. code-block:: text

   elapsed: timing repair at 797 s
   worst slack max -399.8
   tns max -98734.7
   Design area 36118 um^2 54% utilization.

1,431 endpoints fail setup at SS with 5% OCV and 40 ps uncertainty (ideal clocks). The worst
groups, by startpoint and endpoint register:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Cells on the worst path
   * - ``fill_entry``
     - ``u_sketch.victim_owed4``, ``victim_index4``, victim memories
     - 77
     - -399.8
     - 57
   * - synchronized core reset
     - ``u_sketch.owed``
     - 346
     - -231.4
     - 45
   * - ``fill_entry``
     - data bank write words
     - 309
     - -193.0
     - 30
   * - ``event_lookup``
     - ``u_tags.view3``, data slice output and store words
     - 455
     - -149.0
     - 28
   * - data slice ``head_index``
     - data slice output words
     - 194
     - -141.8
     - 27

Diagnosis
---------

The reset path is the flow's: ``repair_design`` strung the synchronized core reset, with about
1,450 loads, into a chain of 25 slew buffers before it reached the owed-halving counters. The
other paths are the RTL's. The worst runs from ``fill_entry`` through ``u_tags.commit_way``
(353 ps) to the victim read address of the sketch (1,233 ps), which holds the victim key's
hash, and on through the owed-count select to ``victim_owed4`` (1,541 ps). The bank write words
and the slice output words are single-cycle fan-outs of one register to 2,048 and 512 loads
across the bank row.

Figures after the run: 58,855 cells, SLVT 3.5% (``scripts/vt_share.tcl``), utilization 54.2%,
``scripts/check_floorplan.tcl`` passes.
