Routing of the frozen RTL, bounded pass
=======================================

``make route`` on the tree of the frozen RTL with ``FLOW_ROUTE_ITERATIONS=1`` and
``FLOW_ROUTE_THREADS=12`` (earlier stages at ``FLOW_THREADS=6``). The router's
``-droute_end_iter 1`` ran iterations 0 and 1, as in the second attempt, and ended with the same
4,862 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28724.
   [INFO DRT-0199]   Number of violations = 4862.
   [INFO DRT-0267] cpu time = 12:21:57, elapsed time = 01:08:34, memory = 35460.28 (MB), peak = 38908.07 (MB)
   [INFO DRT-0180] Post processing.
   elapsed: detailed route at 4403 s
   [ERROR DPL-0050] No fillers found for LVTN.

The fill step that follows the router stopped the stage: only the RVT fillers were listed, and a
gap beside an LVT cell takes the LVT implant. The stage wrote its violation report but no
database. The flow now lists the fillers of all three threshold voltages (842,655 fillers then
place on the tree database), and writes ``5_2_droute.odb`` as soon as the router ends.

The violation report (``reports/5_route_drc.rpt``), binned in windows of 25 by 15 um, shows where
the router struggles (x to the right from 0 um, y upward from 0 um; the data banks stand from
y = 69 to 153 um, the tag and sketch memories from y = 2 to 35 um):

.. code-block:: text

   4862 violations: M2 end-of-line keep-out 1,329, M3 spacing 677, M4 end-of-line keep-out 349,
   M2 recheck 328, M3 recheck 285, M2 end of line 256, M3 end-of-line keep-out 223

     y    x:  0   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400
   165        0   10   30   23    8   19   54    9   30   27   26   10   10   34    0    0    0
   150        0    9   60   58   18   29   61   20   29   42   54   22   30   27   27    0    0
   135        0    0    1    0    0    3    4    0    0    4    0    0    1   20    0    0    0
   120        0    0   69    3    0    0   58    0    0   49    0    0   10   56    0    0    0
   105        0    0   27    5    0    5   44    0    0   54    1    0    9   30    0    0    0
    90        0    0   40    5    0    0   43    0    0   39    0    0    0   33    0    0    0
    75        0    0    0    3    0    7    0    0    0    3    0    0    2    1    0    0    0
    60        0    6   27   10   25   26   19   10   42   39   22  187   11    0    0    0    0
    45        0   47   65   48   23   40   27   35  205  146  191  874   68    0    0    0    0
    30        0   29   34    9   43    8   28   22    9   86   60  477   50    3    0    0    0
    15        0   12   13    0   11   16    1    3   19   75   26   34   11    7    0    0    0
     0        7    2    1    9   14    3    0    6   11   50   21   28   26    0    0    0    0

A third of the violations (1,538) lie in one window, x = 275 to 300 um and y = 30 to 75 um,
and most of the rest in the band between the south memories and the data banks. In the tree
database that window holds 2,510 cells at 75% density, against 36% in a window of the sketch
logic (x = 100 to 125 um) and 48% in the north band: 899 miss-table cells and 409 buffers of the
miss table's gated clock branches, which the tree builder and the hold repair added after
placement at a target density of 60%. The slow iterations and the M2 end-of-line keep-outs are
the access to the pins of that crowded miss table. The next placement is to keep room for the
miss table's tree: padding on its cells, or a lower density over its region, judged by the
density of that window after the tree and by the global route's congestion there.
