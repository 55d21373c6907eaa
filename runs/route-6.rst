Routing of the padded placement
===============================

Run
---

``make route`` on the padded placement and its tree (placement record Placement with padding and
the router's derating), ``FLOW_ROUTE_THREADS`` 12, iterations unbounded (the router's 64), logs
``build/erc_slice/logs/5_route.log`` and ``make_route.out`` beside it. Global routing and its repair:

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
   * - 8
     -
     - 30
   * - 9
     -
     - 30

Padding and the derating in placement left the count of the first two iterations where it was;
the bounded pass had been stopped there, and this run shows the count falling by half or more from
iteration 3 on. The layers after iteration 1: M2 end-of-line keep-out 1,968, M3 spacing 926, M2
spacing 548, M2 end-of-line 395, M4 end-of-line keep-out 403, M4 spacing 372, V3 cut spacing 243.

Iterations 1 to 9 took 46.7, 36.2, 33.2, 22.7, 19.3, 15.9, 13.5, 30.9 and 34.1 minutes, with a
peak of 40.6 GB. Iterations 8 and 9 ended on the same 30 markers with the same wire length
(759,958 um), with about one core of the 12 busy:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30.
   Viol/Layer          M2     M3     M4
   Metal Spacing       16      5      1
   Short                6      2      0
   [INFO DRT-0267] cpu time = 00:38:33, elapsed time = 00:34:03, memory = 35735.11 (MB), peak = 40566.50 (MB)

The router writes its database and marker report only when it ends, and this run had no bound.
It was stopped in iteration 10 (28 markers at 60%), so it left no routed database, and the
markers' places were not read. The flow now bounds the router at iteration 8
(``FLOW_ROUTE_ITERATIONS``), which on this placement would end on those 30 markers after about
4.2 hours.

Closing stage trials
--------------------

The closing stage (``flow/fix.tcl``) had not run before. It was tried on the layout of the bounded
routing pass (``build/erc_slice_r5``, its routed database before fill), stopped before the router,
at two threads beside the routing run. The extracted figures are from that layout's final database
with the SPEF of the first whole sign-off's final stage:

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
