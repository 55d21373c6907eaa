Routing stage of the current tree
=================================

The base revision of commit ``846dc4c`` (lookups ahead of replays, the admission compare's end kept
as a net, synchronizer flops named by hierarchy and kept off the chains) was built from an empty
``build/`` with ``make gds base-views`` and stopped once its routing stage had written
``5_route.odb``, because the remaining stages could not end within the working session on this
machine. The routing stage's database then served the ECO routing trial (routing record ECO
trial on the routing stage of the current tree).

A first start at commit ``02d4081`` stopped in the placement stage's spare step:

.. code-block:: text

   Error: place.tcl, 17 query: the admission compare ends in 0 nets:

Synthesis of the RTL of ``5c46bb6`` had mapped ``miss & (victim_invalid | greater)`` into one
``OA21x2`` (``_57818_``), so no net depended on the compare's 21 registers alone. The compare's end
is now a kept wire in ``rtl/erc_admit.sv`` (``u_admit.compare``), and the query found it on the new
netlist before the second start.

Stage times
-----------

This machine has 15 cores of an Intel Xeon at 2.0 GHz. Stage times from
``scripts/timed_shell.sh``, against the base of release 1.1 (sign-off record Sign-off, eighth
whole run), whose machine was another:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - ``846dc4c``, this machine
   * - Synthesis
     - 157 s
     - 284 s
   * - Floorplan
     - 130 s
     - 176 s
   * - Placement
     - 680 s
     - 1,214 s (CI and a placement run beside it)
   * - Clock tree
     - 685 s
     - 1,096 s (CI beside it)
   * - Routing stage, 12 threads
     - 4,425 s
     - 9,736 s at 38.9 GB, alone
   * - Detailed routing, iterations 0 to 3
     - 13.7, 17.4, 9.9 and 4.9 min (routing record of the third whole sign-off)
     - 41.0, 51.6, 31.2 and 16.6 min

The router used 25 h 34 min of CPU time against 9 h 39 min there, so the machine, not the design,
makes the difference. At these rates the base's flow to GDS takes about ten hours and no longer
fits in one working session with its two sign-offs.

Result
------

.. code-block:: text

   worst slack max -5.9          (global routes, after repair)
   worst slack min 10.0
   [INFO DRT-0199]   Number of violations = 25947.   (iterations 0 to 6: 25,947, 3,701, 2,489,
                                                      55, 4, 4, 0)
   Total number of vias = 834245.
   Design area 36472 um^2 54% utilization.

The routing stage ended with no router violation, as in release 1.1. The closing, post-route
repair and final stages and both sign-offs were not run on this tree.
