Routing of the frozen RTL, first attempt
========================================

The tree of the frozen RTL (clock tree record of the frozen RTL) went through ``flow/route.tcl``
at 12 threads, with the machine to itself apart from light jobs. openroad ran outside make,
because the stage stamps carry the thread count and the earlier stages had been built at 6, so
make would have redone them. The run was still routing when the session ended, so it left no
routed database.

Global route ended without overflow. Setup repair on the global routes ended at +2.8 ps and hold
stood at -10.0 ps. The antenna check found nothing, because the kit has no antenna rules.

.. code-block:: text

   M2              768133        245004           31.90%             0 /  0 /  0
   M3             1159096        362952           31.31%             0 /  0 /  0
   M4             1043530        256129           24.54%             0 /  0 /  0
   Total          6554921       1258708           19.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 869393 um
   worst slack max 2.8
   worst slack min -10.0

The first detailed-routing iteration took 23.6 minutes at a peak of 32.4 GB and left 28,724
violations. The first routing record had 29,512 on the first tree.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    487      0    384      0     61      0     20      0
   EOL                  0      0   1372      0    192      0    180      0     32      0     10      0      3
   Metal Spacing      105      0    628      0   1844      0   1025      0    243      0     87      0     17
   Recheck              8      0   3948      0   2489      0    867      0    268      0     68      0      7
   Short                0      1   1811     69    483     26    591     50    332     23    140      9      6
   eolKeepOut           0      0   8889      0    690      0   1003      0    195      0     48      0      9

Most violations are M2 end-of-line keep-outs (8,889) and M2 shorts (1,811). The M2 demand is
only 32% of its resource, so the likely cause is pin access on the dense M1 and M2 of the
register-heavy north band and the macro channels, not global congestion. This is a diagnosis
from the counts, not yet confirmed on the violation map. The later iterations, the final
database, the GDS and the whole sign-off were not reached.
