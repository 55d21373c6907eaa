Floorplan: macro rings left off the grid
========================================

The first floorplan with all 20 macros (a trial top with the real ports and memories, before the
RTL was complete) stopped in ``check_supplies`` on the VSS net:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (90.768um, 2.160um) - (99.032um, 2.256um), layer: M4.
   [WARNING PSM-0039] Unconnected instance g_sketch\[5\].u_sketch_ram.u_ram/VSS at location (94.900um, 18.720um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Cause
-----

Each macro's ring on M5 and M6 reaches the core grid only where a core M7 strap crosses the ring's
M6 sides, because pdngen cuts the core's M5 and M6 straps at the macro halo. With M7 straps every
10.8 um, the VSS ring of one two-port memory (9.85 um wide) fell between two VSS straps.

Fix
---

The M7 pitch was cut to 8.64 um, under the width of the smallest ring less one strap, so every
ring is crossed by at least one strap of each net whatever its position.

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - VDD
     - VSS
   * - 10.8 um
     - connected
     - one memory open (PSM-0069)
   * - 8.64 um
     - connected
     - connected

The same check has passed on every floorplan of the complete RTL since. The spacing of the V6 and
V8 via arrays (``-cut_pitch``) follows the platform notes and has not yet been through DRC.
