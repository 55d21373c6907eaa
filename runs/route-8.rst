Routing with the default rule on flattened gates and hold repair at global routing
==================================================================================

Run
---

``make route`` from the tree stage with the flow of commit ``3397592``: the tree stage gives each
flattened clock gate's net the default rule, and the routing stage repairs hold on the global
routes before the router (routing record Routing of the tree with delay buffers). Same padded
placement, ``FLOW_ROUTE_THREADS`` 12, router bounded at iteration 8. Logs
``build/erc_slice/logs/4_cts.log`` and ``5_route.log``.

Tree
----

The tree stage's figures are those of the tree without the rule change (300 gates flattened,
10 delay buffers, the same port-register arrivals), since the rule does not enter the placement
estimate:

.. code-block:: text

   clock: clk after delaying, 1681 port registers, 607.0 / 627.5 / 688.4 ps (min / mean / max), 10 delay buffers
   worst slack max 0.4
   worst slack min 10.9

A query of the tree database: 231 nets carry a non-default rule, against 531 before, and none of
the miss table's ``slot_clk`` nets, against 272.

Global routing
--------------

No overflow. Demand fell on every layer that the flattened nets used:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tree of the routing record Routing of the tree with delay buffers
     - This run
   * - M2
     - 32.97%
     - 32.57%
   * - M3
     - 32.41%
     - 32.03%
   * - All layers
     - 21.52% (1,335,249)
     - 21.04% (1,304,939)

Hold repair on the global routes, after the slew and setup repair, then the estimate after the
placer's moves were routed again:

.. code-block:: text

   [INFO RSZ-0046] Found 201 endpoints with hold violations.
       final |       0 |     171 |            0 |    +0.0% |  10.014 |   0.000 | g_slice[5].u_data_slice.fill_buffer[12]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 171 hold buffers.
   elapsed: hold repair at 305 s
   worst slack max 15.3
   worst slack min 0.7

In the trial on the tree with the double-spacing rule the same repair stopped after three
buffers at -8.0 ps (``RSZ-0064``); here it met its 10 ps margin with 171 buffers, and the estimate
after the placer's moves is +0.7 ps. The cause of the difference was not looked into.

Router
------

.. list-table::
   :header-rows: 1

   * - After iteration
     - Tree with the double-spacing rule
     - This run
   * - 0
     - 35,689 (26.3 min)
     - 26,308 (14.9 min)
   * - 1
     - 6,847 (42.5 min)
     - 3,881 (18.7 min)
   * - 2
     - 5,443 (38.8 min)
     - 2,693 (11.6 min)
   * - 3
     - 1,100 (36.2 min)
     - 54 (6.0 min)
   * - 4
     - 543 (24.0 min)
     - 8 (1.1 min)
   * - 5
     - 277 (24.1 min)
     - 7
   * - 6
     - 202 (23.6 min)
     - 7
   * - 7
     - 143 (20.5 min)
     - 1 (0.7 min)
   * - 8
     - 127 (26.4 min)
     - 1

Metal spacing markers after iteration 0 fell on M2 from 2,013 to 552, on M3 from 2,884 to 1,172
and on M4 from 1,298 to 561; M2 end-of-line keep-out from 10,047 to 8,586. The router took 53
minutes in all, against 4.4 hours, with a peak of 38.8 GB (40.9 before), and ended on one marker
(wire length 752,504 um):

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 09:10:33, elapsed time = 00:53:04, memory = 33567.62 (MB), peak = 38758.33 (MB)
   elapsed: detailed route at 3619 s

   violation type: Metal Spacing
           srcs: inst:g_slice\[5\].u_data_slice.u_bank.u_ram net:g_slice\[5\].u_data_slice.bank_read_words\[255\]
           bbox = (249.1960, 107.6160) - (249.2640, 107.6400) on Layer M4

The marker lies at the left edge of data bank 5 (x 249.264 um), between the bank and the wire to
its read-data pin 255, on M4, the layer of the bank's pins. The 272 double-spaced nets of the
flattened gates were thus the cause of both the router's run time and its stalled markers.

Closing stage
-------------

The closing stage's report of no changed net after 52 hold buffers (routing record Routing of the
tree with delay buffers) was looked into in a test session on that record's routed database: one
``insert_buffer`` in front of a load, then ``destroy_changed``, unrouted the one net that the
buffer changed. So the procedure finds a net whose pins change; what the hold repair changed in
the stage's run, and why no net was found then, remains open.
