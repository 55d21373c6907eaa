First synthesis and the miss-table size
=======================================

The first synthesis of the complete RTL (flow/synth.tcl, Yosys with ABC mapping for a 1,250 ps
delay target at SS, RVT flops, LVT and SLVT open to ABC) was run at the RTL's default of 32
miss-table entries and then at 16 and 24 with the same script, to find the setting nearest the
planned 48,000 cells.

.. list-table::
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
   * - 16
     - 52,172
     - 8,007
     - 13,188
     - 404
   * - 24
     - 53,889
     - 8,296
     - 13,748
     - 428
   * - 32
     - 54,476
     - 8,502
     - 14,284
     - 452

Counts are the ``stat`` lines of ``build/erc_slice/reports/1_synth_stat.txt`` (and of the same
report in the two trial folders). Cells include 10 buffers and two tie cells. Flops include the
four asynchronous-clear flops of the two reset synchronizers. The 8 data banks and 12 two-port
memories are black boxes with their LEF and Liberty and are not counted.

Diagnosis
---------

Every setting in the accepted range lies above 48,000, so the nearest is the smallest. One entry
costs about 140 cells on average over the range (215 from 16 to 24, 73 from 24 to 32, where ABC
mapped the rest of the design differently). The excess over the plan is mostly in the data slices
(5,736 flops in the eight slices) and the sketch's owed-halving counts (1,536 flops), both as
the plan sized them, and in the combinational logic, which ABC maps into small LVT cells.

Decision
--------

``MISS_ENTRIES`` is set to 16, which gives 52,172 cells, 9% above the plan and within the
1.5 times that the size check allows. Until the RTL default changes, the flow is run with
``FLOW_PARAMETERS=MISS_ENTRIES=16``.

ABC chose no SLVT cell at any setting (about 74% LVT and 26% RVT), so the Vt limit of 28% SLVT
is met at synthesis and is held again after timing repair.
