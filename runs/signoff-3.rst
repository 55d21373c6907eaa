Sign-off, second whole run
==========================

The whole sign-off of the layout in the routing record Routing of the tree with delay buffers: the
padded placement, the tree with delay buffers in front of early port branches, the router bounded
at iteration 8 (127 markers left), and the final stage straight from the routed database
(``FLOW_FIX=0``: the closing stage did not run). The flow is that of commit ``74039ad``.
Commands, from the repository's root:

.. code-block:: text

   make route
   make final gds views FLOW_FIX=0
   signoff run signoff/erc_slice.toml --out build/signoff/erc_slice -j 14 --record
   bash scripts/own_checks.sh

The sign-off took 36 minutes (the routing check 2,130 s, at the end). Its result line:

.. code-block:: text

   SIGNOFF FAIL erc_slice (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ir`` failed only on its pending row, written for the old grid: its drop is within the bound on
both rails, and the row is removed. The open checks are real misses, each with its row in
``signoff/pending``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - State in this run
   * - lock, size, structure, design, bench, equiv, coverage, crossings, gatesim, parasitics,
       corners, placement, grid, mutants, rtl, constrained, exceptions, sdc, macros, power
     - pass (bench 14 of 14; gatesim 20 of 20; mutants: survivor 23 as listed before)
   * - ir
     - pass on the figures (below); failed only on its pending row, written for the old grid,
       which is now removed
   * - routing
     - open: 51 markers in 12 rule classes, all in the miss table (``Lef58EolKeepOut`` on M2 15,
       M4 6, M3 3; shorts on M2 5, M3 3, M4 3; metal spacing on M3 7, M2 2, M4 1; M2 end-of-line
       3; V3 cut spacing 2, V4 1). The check holds nets with a non-default rule to the LEF's
       spacing, so of the router's 127 markers those that break only the double spacing of the
       flattened gates' nets are not among them.
   * - drc
     - open: 4 markers in 2 rules that stock blocks do not break (``M4.AUX.3`` 2 and ``M4.S.1``
       2, at x 288.6-288.9 um, y 47.0-47.3 um), on the 148 windows of 738 that the deck ran on;
       both lie at the router's remaining markers in the miss table. Before: 346 markers in 11
       rules.
   * - lvs
     - open: 11 shorts, each at one of the router's remaining markers (``VSS`` to
       ``u_miss_table.g_next[42].slot_clk``, ``_43569_`` to ``u_miss_table.g_next[87].slot_clk``,
       ...). Before: 276.
   * - slack
     - open: setup met everywhere, hold missed (below)
   * - clocks
     - open: clock slew at 5 register clock pins; port-register skew met at every corner
   * - electrical
     - open: slew at 92 pins at SS
   * - antenna, frozen, rebuilt
     - not applicable (the kit has no antenna rules; nothing frozen or listed)

Timing, worst path of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func  SS setup +0.0553 ns  stage_fill_second[5]$_SDFF_PN0_ -> replay_tag[6]$_DFFE_PP_
   func  SS hold  -0.0440 ns  lkp_key[8] (input) -> u_control.request_key[8]$_DFFE_PP_/D; 9 of 30,281 endpoints
   func  TT hold  -0.0362 ns  u_miss_table.g_next[67].tag[1]$_DFF_P_ -> u_miss_table.g_next[105].tag[3]$_DFF_P_/SI; 25 of 30,281
   func  FF setup +0.2714 ns  miss_ready (input) -> miss_key[29]$_SDFFE_PN0P_
   func  FF hold  -0.0482 ns  u_miss_table.g_next[67].tag[1]$_DFF_P_ -> u_miss_table.g_next[105].tag[3]$_DFF_P_/SI; 91 of 30,281
   shift SS setup +4.2785 ns  apb_penable (input) -> u_apb_bridge.held_write_data[14]$_DFFE_PP_
   shift FF setup +4.4802 ns  apb_penable (input) -> u_apb_bridge.held_write_data[14]$_DFFE_PP_
   shift hold                 as func at each corner

Clocks, electrical and supply:

.. code-block:: text

   slew/func/TT: 153.59 ps (at most 60), g_slice[6].u_data_slice.response_data[21]$_DFF_P_/CLK; 5 of 13271 pins over
   slew/func/SS: 92 pins over; worst u_miss_table.g_next[174].tag[4]$_DFF_P_/D 0.3884 ns (at most 0.32)
   ir/VDD: worst drop 5.59 mV, 0.80 %
   ir/VSS: worst drop 16.5 mV, 2.36 %
   figures: power_mw=221.32 cell_area_um2=10468 wire_length_um=7.6086e+05 setup_slack_ns=0.055301 hold_slack_ns=-0.048152

Own checks
----------

``bash scripts/own_checks.sh`` passed 8 of 8: ``scan_shift`` on all nine chains of the final
netlist (13,264 flops) and its cut-chain fault, the four-state checks on the RTL and the
synthesized netlist with their fault, the floorplan check (utilization 54.3%: 10,710 um2 of cells
and taps, 25,715 um2 of macros, 67,097 um2 of core; fill cells not counted), the SLVT share (142 of
65,526 cells, 0.2%) and the trace (5,938 transfers equal). The picture ``runs/layout.png`` was
drawn from this run's GDS.

Diagnosis of the open items
---------------------------

1. Routing, DRC and LVS: the router's 127 remaining markers, all in the miss table, 98 of them on
   the nets of flattened clock gates, which kept the tree builder's double-spacing rule (routing
   record Routing of the tree with delay buffers). The tree stage now gives those nets the default
   rule. DRC beyond a stock block's fell from 346 markers to 4, and LVS from 276 shorts to 11,
   with the router's count from 7,037 to 127.
2. Hold (-48.2 ps at FF, 91 endpoints): scan links in the miss table and an input port. The
   closing stage did not run: its router ran track assignment over every net, and was stopped by
   the out-of-memory killer beside this run. The routing stage now repairs hold on the global
   routes before the router.
3. Clock slew at 5 register clock pins. A query of the final database with its SPEF, at the slow
   corner, found two kinds. ``g_slice[6].u_data_slice.response_data[21]`` (170.9 ps at SS) hangs
   on an upper tree net, ``clknet_5_31_0_clk_regs`` (a ``BUFx8`` driving two leaf buffers, a load
   cell and that register), whose far loads see 221 ps; the tree with the default rule on
   flattened gates has it on the same net, and which step of the tree stage put it there was not
   traced. Four registers of ``u_miss_table.g_next[237]`` (75.0 to 79.5 ps at SS) hang on their
   flattened gate's net in the miss table, which kept the double-spacing rule on this layout.
4. Slew at 92 pins at SS, 58 of them the D pins of the miss table's tag registers
   (``g_next[*].tag[*]``), worst 0.388 ns against 0.32 ns.
5. IR drop now meets 3% on both rails with the grid of the power grid record (0.80% and 2.36%,
   from 11.9% and 11.6%).
