Routing, first run
==================

``flow/route.tcl`` was run with ``make route FLOW_BUILD=build/F3 FLOW_THREADS=8`` on a copy of
the clock tree database of the first clock tree record (``build/erc_slice/4_cts.odb``, hold at
-150.9 ps after the tree stage). Signals route on M2 to M7 and clocks on M4 to M7, so nothing
reaches M8 or M9, which carry only the supply mesh and stay above the limit's top signal layer.

Global route
------------

Two sets of layer adjustments were tried on the same database. Both routed without overflow.
The flow keeps the second, which derates M2 and M3 more because M2 carries the rails and both
carry the pin access. It moves about a sixth of the M2 and M3 demand up to M4 to M6 for 3% more
wire.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Wire length (um)
     - M2 usage
     - M3 usage
     - Overflow
     - Run time
   * - 0.25 on M2 to M7 (the platform's)
     - 924,777
     - 28.9%
     - 28.4%
     - 0
     - 38 s
   * - 0.5, 0.4, 0.3 on M2 to M4, 0.25 above
     - 951,535
     - 33.2%
     - 33.2%
     - 0
     - 111 s

With no overflow there was no congestion map to read, and no halo or blockage was added to the
channels between the memories beyond the floorplan's own.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              768161        254813           33.17%             0 /  0 /  0
   M3             1159096        384741           33.19%             0 /  0 /  0
   M4             1043530        300910           28.84%             0 /  0 /  0
   M5             1293833        215636           16.67%             0 /  0 /  0
   M6             1190053        160087           13.45%             0 /  0 /  0
   M7             1100276         66924            6.08%             0 /  0 /  0
   Total          6554949       1383111           21.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 951535 um

Repair on the global routes
---------------------------

Setup repair at the slow corner took the worst path from -87.7 ps (182 endpoints, led by
``miss_key[0]``) to +0.2 ps with 70 resized cells, 12 new buffers, 6 removed and one clone. The
incremental global route after legalization added no overflow. Hold reads -203.1 ps on the
global routes against -150.9 ps at the tree stage on placement parasitics.

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   worst slack max 0.2
   worst slack min -203.1
   tns max 0.0

Hold repair at this stage was tried first (``repair_timing -hold -hold_margin 5`` on the global
routes, 1,256 endpoints at -203.1 ps). Its first pass had not ended after 15 minutes, because each
inserted buffer is routed again, so it was taken out of the route stage. Hold stays with the clock
tree stage, whose tree is being rebuilt. The technology LEF has no antenna rules and the library
no diode, so antenna repair finds nothing on this kit (``GRT-0246`` warns of the missing diode).

Detailed route
--------------

``detailed_route`` runs on 8 threads with up to 64 iterations. Pin access took 2 min 50 s with no
pin left without an access point. The first iteration took 37 min 51 s, peaked at 35.4 GB and
left 29,512 markers, most of them end-of-line keep-outs and shorts on M2 and spacing on M3, which
is the usual start on this kit:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29512.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    520      0    398      0     87      0     20      0
   EOL                  0   1195      0    196      0    202      0     39      0      7      0      0
   Metal Spacing      188    599      0   1981      0   1146      0    345      0     62      0      9
   Recheck              7   4421      0   2818      0   1026      0    308      0     67      0      7
   Short                0   1781     56    524     42    682     48    346     21    134      6     10
   eolKeepOut           0   8100      0    776      0   1118      0    196      0     24      0      0

The kernel's out-of-memory killer stopped the router two minutes into the second iteration, with
the router at 36.9 GB resident on the shared 47 GB machine:

.. code-block:: text

   Out of memory: Killed process 26500 (openroad.bin) total-vm:37653008kB, anon-rss:36879720kB
   make: *** [flow/flow.mk:74: build/F3/5_route.odb] Killed

No ``5_route.odb`` was written. The same run was started again unchanged. Its marker count,
the filler placement, the final stage and the slack on routed parasitics are not recorded yet.
A flat route of this size needs about 37 GB on 8 threads, so it must run while the machine's
other jobs leave that much free.
