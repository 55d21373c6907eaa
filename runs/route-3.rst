Routing of the frozen RTL, second attempt
=========================================

The tree of the frozen RTL went through ``flow/route.tcl`` again under make, at 12 threads
(``FLOW_ROUTE_THREADS``), with the machine to itself. Global route and its repair repeated the
first attempt exactly (no overflow, setup +2.8 ps, hold -10.0 ps on the global routes), and so
did the first detailed-routing iteration (28,724 violations). The router's own lines:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 28724.
   [INFO DRT-0267] cpu time = 04:01:06, elapsed time = 00:22:00, memory = 32014.11 (MB), peak = 35008.27 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4862.
   [INFO DRT-0267] cpu time = 06:22:42, elapsed time = 00:35:57, memory = 34812.55 (MB), peak = 37988.40 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 3655.
   [INFO DRT-0267] cpu time = 05:35:30, elapsed time = 00:33:20, memory = 34052.35 (MB), peak = 38228.88 (MB)

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    107      0     66      0      7      0      3      0
   EOL                  0    211      0     45      0     60      0      6      0      4      0      1
   Metal Spacing       17    100      0    528      0    174      0     25      0      5      0      3
   Recheck              4    266      0    188      0     19      0      0      0      0      0      0
   Short                0    140      6     98      2     55      0      7      0      2      0      0
   eolKeepOut           0   1056      0    163      0    242      0     27      0     15      0      3

The third iteration stood at 2,838 violations after 30% of its work when the run was stopped.
At about 35 minutes an iteration and a quarter fewer violations each, the router would not have
ended within the session, and a stopped router writes no database.

Diagnosis, from the log and not yet from a violation map:

- Pin access took 4.5 GB and 1.3 minutes; the memory rose to 32 GB only inside the iterations,
  so it is held by the router's workers and grows with the thread count, not by the design data.
- The first iteration costs 4 hours of processor time at 64,000 cells. The kit's notes report
  about 50 minutes of detailed routing in all for a flat 59,000-cell block, so the iterations
  here are slow, not only many.
- Most of what is left is M2 end-of-line keep-out (1,056 of 3,655) and M3 spacing (528): the
  access to the cells' M1 pins, where the global route left M2 at 32% of its capacity.

What was done next: the router's iterations became a setting (``FLOW_ROUTE_ITERATIONS``, the
router's 64 by default), so that a first pass can stop after its first iteration, write a
database with its violation report, and carry the layout through the closing stage, the final
stage, the GDS and the whole sign-off, with the violations counted there.
