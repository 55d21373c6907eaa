Routing of the frozen RTL with flattened gated branches, bounded pass
=====================================================================

``make route FLOW_ROUTE_ITERATIONS=1`` on the tree with flattened gated branches (clock tree
record Clock tree of the frozen RTL with small gated branches flattened), ``FLOW_THREADS`` 8 for
the stages before and ``FLOW_ROUTE_THREADS`` 12 for this one. A run with the router's default
iteration bound was started first and stopped during iteration 0, since its database would not
have been written within the session; the bounded pass then ran iterations 0 and 1. Log
``build/erc_slice/logs/5_route.log``:

.. code-block:: text

   elapsed: global route at 140 s
   M2  31.88%  M3  31.51%  M4  25.09%  M5  15.24%  M6  11.58%  M7  6.31%   overflow 0
   worst slack max 4.5
   worst slack min -46.0
   [INFO DRT-0199]   Number of violations = 34130.
   [INFO DRT-0267] cpu time = 06:27:34, elapsed time = 00:33:43, memory = 31468.52 (MB), peak = 34334.79 (MB)
   [INFO DRT-0199]   Number of violations = 7037.
   [INFO DRT-0267] cpu time = 09:00:17, elapsed time = 00:47:37, memory = 34997.13 (MB), peak = 37865.03 (MB)
   elapsed: detailed route at 5215 s
   [INFO DPL-0001] Placed 851076 filler instances.
   Design area 36265 um^2 54% utilization.

The fill step, fixed after the bounded pass of the earlier tree, placed fillers of all three
threshold voltages, and the stage wrote ``5_route.odb``.

Violation map
-------------

The router's report (``reports/5_route_drc.rpt``), binned as in the earlier bounded pass
(windows of 25 by 15 um; x to the right, y upward, in um):

.. code-block:: text

   7037 violations: M2 end-of-line keep-out 1,983, M3 spacing 1,002, M2 spacing 597,
   M4 end-of-line keep-out 454, M2 end of line 364, M2 short 324, M4 spacing 310

     y    x:  0   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400
   165        0   12   40    7   20   18   24    8   35    6   31   11   12   13    1    0    0
   150        0   25   30   41   20   33   40   59   35   61   31   43   48   20   34    0    0
   135        0    0    6    0    0    6   18    0    0    6    0    0    1    8    0    0    0
   120        0    0   78    2    0    0   70    0    0   81    0    0    9   82    0    0    0
   105        0    0   64    4    0    0   73    0    0   61    0    0    9   45    0    0    0
    90        0    0   42    1    0    0   38    0    0   53    0    0   17   45    0    0    0
    75        0    0    4    4    0    1    1    0    0    4    0    1    0    1    0    0    0
    60        0   11   33   18   12    8   26   28   42   35   87  307   21    0    0    0    0
    45        0   53   20   29   61   56   54   34  178  131  454 1468  214    0    0    0    0
    30        0   20   45   10   43   32   33   21    9  164  187  928  120    0    0    0    0
    15        0    5   10    0    9   24    0   13   24   74   46   70   29    2    0    0    0
     0        9    2    2    3    8    3    0    0   19   21   38   20   18    0    0    0    0

Diagnosis
---------

Removing the gated branches' buffers took the miss table's window from 61% to 49% density, yet
2,703 violations (38%) still lie in it, against 1,538 (32%) after the same two iterations on the
earlier tree. The earlier stages ran at 8 threads here and at 6 there, so the placements differ
and the two counts are not a controlled comparison. The window's cells are the miss table's
sixteen entries: 937 registers, their comparators and selects (260 ``OA222x2``, 230
``NAND2x1``, 88 ``AND4x1``) and 181 gates. The clock buffers were not the cause. The cause is the
pin and wire demand of the entries' key compare and select logic, which the global route does
not show (no overflow, M2 at 32%) because its layer adjustments give M2 and M3 room that pin
access does not have. Global placement reads no layer adjustment at all (the flow sets them only
in the routing stage), so its routability mode sees no congestion there and does not spread
those cells.

Next: set the routing stage's layer adjustments before global placement, so that the
routability-driven placer inflates the miss table's cells where the global router sees its
demand, and judge the window's density and the global route's congestion map there before the
next detailed route. The router's memory (35 to 38 GB at 12 threads) goes with the 3.6 million
V1 cuts of the rail-to-rail connection between the M1 and M2 rails (3,619,476 in the floorplan
database); a cut pitch on that connection is the other trial, judged by one router iteration.
