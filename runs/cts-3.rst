Clock tree on the frozen RTL
============================

The RTL of commit ``9c53f55`` (the frozen RTL) had been placed only in trials, so the flow was run
on it from synthesis through the clock tree in a folder of its own (``build/rtlfreeze``), with
``flow/cts.tcl`` and ``flow/scan.tcl`` as the second clock tree record left them: memory clock pins
hung about 50 ps ahead of the registers that drive them, chains re-linked leaf by leaf, hold repair
with the HB delay cells. Placement ran at 4 threads and the tree at 6.

.. code-block:: text

   floorplan: cells 9107 um2, macros 25715 um2, die 400.032 x 173.880 um
   worst slack max 37.2                       (placement, ideal clocks)
   worst slack max -44.9                      (after the tree, before repair)
   worst slack min -138.9
   [INFO RSZ-0046] Found 2437 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2124 hold buffers.
   worst slack max 11.6
   worst slack min 10.7
   cells 64048: RVT 19452, LVT 44458, SLVT 138 (0.2%)
   utilization 54.4% (cells and taps 10796 um2, macros 25715 um2, core 67097 um2)

The slacks are the flow's own two-corner session on placement parasitics, which the second clock
tree record found about 17 ps kinder on setup than the slow corner timed alone. The port-register
check (``scripts/port_skew.tcl``, one corner a session) fails at the slow corner:

.. code-block:: text

   clock clk  slow  registers 1682  insertion 580.1 / 619.4 / 720.4 ps  worst 100.9 ps from the mean  bound 62.5 ps  FAIL
   clock clk  fast  registers 1682  insertion 302.8 / 329.0 / 370.0 ps  worst 41.1 ps from the mean   bound 62.5 ps  PASS
   clock pclk slow  registers   65  insertion 155.8 / 156.9 / 158.3 ps  worst 1.4 ps from the mean    bound 500 ps   PASS

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Port registers off the mean at SS (ps)
   * - second clock tree record
     - ``f3e2cf8``
     - +2.8
     - +11.3
     - 2,081
     - 68.4
   * - this run
     - ``9c53f55``
     - +11.6
     - +10.7
     - 2,124
     - 100.9

The cause is the one the second record names: whole gated branches (404 clock gates) arrive up to
about 100 ps off the mean, and the port registers of the north band sit behind the latest and
earliest of them. The tree is not closed. Routing was started from this database.
