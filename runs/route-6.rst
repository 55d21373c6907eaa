Routing of the padded placement
===============================

Run
---

``make route`` on the padded placement and its tree (placement record Placement with padding and
the router's derating), ``FLOW_ROUTE_THREADS`` 12, iterations unbounded (the router's 64), log
``build/erc_slice/logs/5_route.log``. Global routing and its repair:

.. code-block:: text

   M2              770467        253844           32.95%             0 /  0 /  0
   M3             1161970        377355           32.48%             0 /  0 /  0
   [INFO RSZ-0034] Found 62 slew violations.
   [INFO RSZ-0038] Inserted 91 buffers in 59 nets.
   worst slack max -0.0
   worst slack min -38.1

The router, against the bounded pass on the unpadded placement (routing record, flattened gated
branches):

.. list-table::
   :header-rows: 1

   * - After iteration
     - Unpadded placement
     - Padded placement
   * - 0
     - 34,130
     - 34,968
   * - 1
     - 7,037
     - 6,965
   * - 2
     -
     - 5,438
   * - 3
     -
     - 1,164
   * - 4
     -
     - 489
   * - 5
     -
     - 250
   * - 6
     -
     - 135
   * - 7
     -
     - 45

Iterations 1 to 7 took 46.7, 36.2, 33.2, 22.7, 19.3, 15.9 and 13.5 minutes, with a peak of
40.6 GB. Padding
and the derating in placement left the count of the first two iterations where it was; the bounded
pass was stopped there, and the unbounded run shows the count falling by half or more from
iteration 3 on. The layers after iteration 1: M2 end-of-line
keep-out 1,968, M3 spacing 926, M2 spacing 548, M2 end-of-line 395, M4 end-of-line keep-out 403,
M4 spacing 372, V3 cut spacing 243.

Closing stage trials
--------------------

The closing stage (``flow/fix.tcl``) had not run before. It was tried on the layout of the bounded
routing pass (``build/erc_slice_r5``, its routed database before fill), stopped before the router,
at two threads beside the routing run:

.. code-block:: text

   slack on the global routes run afresh    setup +4.5 ps, hold -46.0 ps
   after an incremental reroute, no edit    setup -1.7 ps, hold -75.0 ps
   after the balancing moves                setup -32.4 ps, hold -133.5 ps
   extracted parasitics of the same layout  setup +3.3 ps, hold -39.9 ps (read_spef)

The global routes' estimate moves by 30 ps with no edit, so the stage no longer balances branches on
it. Two more faults stopped the estimate-based repair: after a clock gate's master was swapped,
``repair_timing`` stopped on ``EST-0104`` (inconsistent parasitics state), even with global routing
run again, and setup repair after the hold buffers stopped on ``RSZ-0074`` (a route to 52 of 53
pins). On the extracted parasitics, hold repair found 393 endpoints and met them all with 10 hold
buffers and 8 resized cells, setup unchanged:

.. code-block:: text

   [INFO RSZ-0046] Found 393 endpoints with hold violations.
       final |       8 |      10 |            0 |    +0.1% |   5.096 |   0.000 | g_slice[1].u_data_slice.g_store[2].word[21]$_DFF_P_/SI
   worst slack min 5.1
   worst slack max 3.3

The stage now extracts the routed database in a session of its own (``flow/extract.tcl``), reads
that SPEF, repairs hold with a 5 ps margin, unroutes the nets that the repair touched and routes
them again.
