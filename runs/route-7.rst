Routing of the tree with delay buffers
======================================

Run
---

``make route`` from the tree stage with the flow of commit ``74039ad``: the padded placement
(placement record Placement with padding and the router's derating), the tree with the delay
buffers in front of early port branches (clock tree record Delay buffers for early port
branches), ``FLOW_ROUTE_THREADS`` 12, router bounded at iteration 8. Logs
``build/erc_slice/logs/4_cts.log`` and ``5_route.log``. The tree stage gave the same figures as
the trial tree of that record (7 moved heads, 10 delay buffers):

.. code-block:: text

   clock: clk after delaying, 1681 port registers, 607.0 / 627.5 / 688.4 ps (min / mean / max), 10 delay buffers
   worst slack max 0.4
   worst slack min 10.9
   Design area 36407 um^2 54% utilization.

Global routing had no overflow; its repair of slew and setup, then the estimate on the global
routes:

.. code-block:: text

   M2              770467        254051           32.97%             0 /  0 /  0
   M3             1161970        376622           32.41%             0 /  0 /  0
   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0038] Inserted 100 buffers in 62 nets.
   worst slack max -2.4
   worst slack min -39.6

Router
------

Violations and time of each iteration, against the unbounded run on the tree without delay
buffers (routing record Routing of the padded placement):

.. list-table::
   :header-rows: 1

   * - After iteration
     - Tree without delay buffers
     - This run
     - Minutes
   * - 0
     - 34,968
     - 35,689
     - 26.3
   * - 1
     - 6,965
     - 6,847
     - 42.5
   * - 2
     - 5,438
     - 5,443
     - 38.8
   * - 3
     - 1,164
     - 1,100
     - 36.2
   * - 4
     - 489
     - 543
     - 24.0
   * - 5
     - 250
     - 277
     - 24.1
   * - 6
     - 135
     - 202
     - 23.6
   * - 7
     - 45
     - 143
     - 20.5
   * - 8
     - 30
     - 127
     - 26.4

The router took 4.4 hours (15,854 s) with a peak of 40.9 GB, and wrote the routed database with
127 markers (wire length 760,862 um):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 127.
   Viol/Layer          M2     M3     V3     M4     V4
   CutSpcTbl            0      0      2      0      1
   EOL                  3      0      0      0      0
   Metal Spacing       44     33      0      9      0
   Short                5      3      0      3      0
   eolKeepOut          15      3      0      6      0

Where the markers lie
---------------------

The marker report (``reports/5_route_drc.rpt``) was read marker by marker. All 127 lie at
y 30-58 um and x 242-320 um, 123 of them in the miss table's window at x 277-302 um, and 98 of them have a clock gate's
output net of the miss table as one of their sources (``u_miss_table.g_next[N].slot_clk``), for
example:

.. code-block:: text

   Metal Spacing   M2  293.143  43.362  net:u_miss_table.g_next\[86\].slot_clk net:scan_en_tree_0_465
   Metal Spacing   M3  294.462  42.485  net:u_miss_table.g_next\[199\].enable net:u_miss_table.g_next\[89\].slot_clk
   Short           M4  294.469  44.256  net:_43569_ net:u_miss_table.g_next\[87\].slot_clk

Those are the nets of the flattened gated branches: the tree stage removes the builder's tree
below each small clock gate and hangs its registers on the gate's own net. A query of the tree
database showed that 272 of those nets still carry the builder's non-default rule (``CTS_NDR_*``,
double spacing), which it gives every root net of a tree; 531 nets carry one in all. In the miss
table, 256 such nets, each to eight registers, lie among the entries' compare and select logic,
so every one of them takes two tracks' room on M2 to M4 where pin access is already the densest
of the block.

Closing stage on this layout
----------------------------

``make fix`` ran on this routed database at six threads (``FLOW_ROUTE_THREADS=6``, with the tree
and routing stamps held by ``make -o``), beside the sign-off run, so that the sign-off was not
delayed. On the extracted layout, read for each corner:

.. code-block:: text

   fix: on the extracted layout
   worst slack max 28.8
   worst slack min -48.2
   [INFO RSZ-0046] Found 140 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   fix: 0 nets unrouted after repair
   fix: after repair, new nets without parasitics
   worst slack max 28.8
   worst slack min 5.0

The router of that stage then ran track assignment over every net of the block (362,183 vertical
wires, as many as the full routing run), and the kernel's out-of-memory killer stopped it at the
start of its iteration 0, beside the sign-off run; no database was written. Two faults of the stage
are open:

* ``destroy_changed`` reported no net changed after 52 hold buffers went in, so the nets that lost
  loads to the buffers would have kept their old wires. The cause has not been found.
* Whether the router keeps the wires of the untouched nets, or routes the block again, is not
  known; the track assignment over every net points to the latter, which would cost a full routing
  run.

Hold at global routing
----------------------

Hold repair was tried on this tree's global routes, outside incremental mode, after the stage's
slew and setup repair (a copy of the routing stage stopped before the router, two threads,
``build/H``):

.. code-block:: text

   worst slack min -39.6
   [INFO RSZ-0046] Found 201 endpoints with hold violations.
       final |       0 |       3 |            0 |    +0.1% |  -7.982 |  -7.982 | u_miss_table.g_next[242].tag[0]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   elapsed: hold repair at 413 s
   worst slack max -2.4
   worst slack min -5.6

Three buffers took the estimated total from -731.7 to -8.0 ps in two minutes. The routing stage
now repairs hold there, before the router, so that the buffers are routed with the rest.

Fix
---

The tree stage now gives each flattened gate's net the default rule (``flow/clock.tcl``,
``flatten_gated_branches``). The routing stage repairs hold on the global routes. Neither has been
run through the router yet.

The closing stage (``flow/fix.tcl``) now reads the SPEF for each corner, locks every cell that
the repair did not add or resize while its placer runs, unroutes the signal nets named at the
routing stage's markers, and gives a marked leaf clock net (no buffer among its loads) the default
rule. It has not yet run to its end.
