Clock tree, first runs
======================

``flow/cts.tcl`` was run once in full on the placement of the third placement record (before the
chain order changed): ``clock_tree_synthesis`` with a BUFx12f root, BUFx4 to BUFx8 leaves and
sink clustering of 20, clock wires estimated on M5, the constraints read again with
``clock_tree_built`` set so that port budgets count from the tree's mean arrival, then setup and
hold repair at both corners.

.. code-block:: text

   [INFO RSZ-0046] Found 7408 endpoints with hold violations.
       final |       0 |   14501 |            0 |    +2.9% | -151.213 | -16379.868 | g_slice[1].u_data_slice.response_data[47]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -42.8
   worst slack min -150.9
   tns max -195.7
   Design area 37539 um^2 56% utilization.

     811.1 source latency u_resp_queue.stored[2]$_SDFFE_PN0P_/CLK ^
    -371.4 target latency g_slice[0].u_data_slice.g_store[0].u_gate.u_icg/CLK ^
     479.7 setup skew

Diagnosis
---------

The tree leaves 400 to 440 ps between the earliest and latest clock pins of ``clk``. The tree
builder puts the 404 clock gates and the 20 memories on one tree (436 sinks, 304 um of wire a
sink on average) and the 4,742 free flops on another, then delays the second with a chain of 11
root buffers (about 145 ps) to match. Scan links between flops on different branches then fail
hold by up to 228 ps, and the hold repair spent 14,501 buffers (2.9% of area) without closing.

Trials
------

Clock tree only, without repair, on the placement of record (``build/erc_slice/3_place.odb``).
Figures are the tree's reported skew and the worst slacks before any repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - as in ``flow/cts.tcl``
     - 415.0
     - -171.2
     - -166.6
   * - ``-balance_levels``
     - 471.0 (on the earlier placement)
     - -199.7
     - -225.4
   * - ``-no_insertion_delay``
     - 290.1
     - -116.1
     - -222.6
   * - clock gates sized to ICGx4
     - 416.7
     - -177.3
     - not read
   * - ICGx4 and ``-no_insertion_delay``
     - 287.3
     - -110.7
     - -217.9

Neither the clock gates' drive nor ``-balance_levels`` moves the skew. Leaving out the insertion
delay cuts it by a third and helps setup, but not hold. The clock tree is not closed: the next
step is a tree built from the data flow (a trunk to each band, the memories' clock pins hung on
the register tree ahead of the flops that feed them, and the gated branches balanced by hand), as
the plan asks. Routing has not been run.
