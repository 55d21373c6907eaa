Sign-off, first whole run
=========================

The first whole sign-off of a routed layout of the frozen RTL: the tree with flattened gated
branches (clock tree record Clock tree of the frozen RTL with small gated branches flattened), the
bounded routing pass of two router iterations with its 7,037 violations (routing record, flattened
gated branches), and the final stage straight from the routed database (``FLOW_FIX=0``: the
closing stage did not run). Commands, from ``build/erc_slice``:

.. code-block:: text

   make final gds views FLOW_FIX=0 FLOW_ROUTE_ITERATIONS=1
   signoff run signoff/erc_slice.toml --out build/signoff/erc_slice -j 14 --record
   bash scripts/own_checks.sh

The run took 44 minutes (the routing check 2,646 s, at the end). Its result line:

.. code-block:: text

   SIGNOFF FAIL erc_slice (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained,
   exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable:
   frozen, rebuilt, levels, faults

Every check listed as failed failed on one item alone: its pending row (written when no routed
layout existed) had nothing left under it. Those rows are removed, so these checks pass on this
layout. The open checks are real misses, each with its row in ``signoff/pending``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - State in this run
   * - lock, size, design, bench, coverage, mutants, goals
     - pass (bench 14 of 14; mutants: survivor 23 as listed before)
   * - structure, equiv, rtl, crossings, gatesim, placement, macros, grid, antenna, power,
       corners, parasitics, sdc, constrained, exceptions
     - pass apart from the stale pending row
   * - record
     - 21 figures written to ``runs/signoff.csv``; failed only on its stale pending row
   * - routing
     - open: 3 of 32 items; the router's 7,037 violations by rule (M2 end-of-line keep-out 1,983,
       M3 spacing 1,002, M2 spacing 597, ...)
   * - drc
     - open: 346 markers in 11 rules that stock blocks do not break (M4.S.2 152, M4.AUX.3 64,
       V4.S.1-2-3 38, M4.S.1 36, M5.S.2 20, V5.S.1-2-3 12, M6.S.2 8, V3.S.2 5, V6.S.1-2-3 5,
       M5.AUX.3 4, M5.S.1 2) on the 148 windows of 738 that the deck ran on; 95,306 markers in
       17 rules that stock blocks break as well are not judged
   * - lvs
     - open: 276 shorts (no LVS deck in the kit: wires traced to the cells' pins)
   * - slack
     - open: setup met everywhere, hold missed (below)
   * - clocks
     - open: port-register skew and clock slew (below)
   * - electrical
     - open: slew at 405 pins at SS, the scan enable tree
   * - ir
     - open: 11.9% on VDD, 11.6% on VSS

Timing, worst path of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func  SS setup +0.0033 ns  replay_tag[5]$_DFFE_PP_ -> replay_tag[3]$_DFFE_PP_
   func  SS hold  -0.0175 ns  u_miss_table.entry_length[34]$_DFF_P_ -> u_miss_table.u_issue.g_slot[14].id[1]$_DFF_P_/SI
   func  FF setup +0.2564 ns  miss_ready (input) -> miss_key[15]$_SDFFE_PN0P_
   func  FF hold  -0.0177 ns  scan_in[7] (input) -> u_miss_table.g_next[118].tag[7]$_DFF_P_/SI
   shift SS setup +4.2958 ns  presetn_sync$_DFF_PN0_ -> apb_pslverr (output)
   shift SS hold  -0.0175 ns  as func SS
   shift FF setup +4.4763 ns  presetn_sync$_DFF_PN0_ -> apb_pslverr (output)
   shift FF hold  -0.0177 ns  as func FF
   hold misses: 17 endpoints at SS, 23 at TT, 56 at FF, of 30,281 (func)

Clocks, electrical and supply:

.. code-block:: text

   port_skew/func/SS/clk: 0.077993 ns (at most 0.0625), u_control.request_tag[4]$_DFFE_PP_/CLK at 0.4487, mean 0.5267; 5 of 1682 port registers over
   slew/func/TT: 111.38 ps (at most 60), u_miss_table.g_next[222].tag[3]$_DFF_P_/CLK; 396 of 13271 pins over
   slew/func/SS: 405 pins over; worst scan_en_tree_1_3/A 0.6687 ns (at most 0.32)
   drop/VDD: 11.931 % (at most 3), 83.5 mV at u_sketch.g_row[2].u_candidate.u_ram (96.628, 19.104)
   drop/VSS: 11.637 % (at most 3), 81.5 mV at u_tags.g_way[3].u_ram.u_ram (208.084, 18.72)
   figures: power_mw=220.79 cell_area_um2=10212 wire_length_um=7.2847e+05 setup_slack_ns=0.003327 hold_slack_ns=-0.017705

Own checks
----------

``scan_shift`` (all nine chains on the final netlist), its cut-chain fault, the four-state
checks on the RTL and the synthesized netlist with their fault, the SLVT share (138 of 63,011
cells, 0.2%) and the trace (5,938 transfers equal) passed. The floorplan check failed in that run
with a utilization of 90.5%: it counted the 851,076 fill cells. Both the floorplan check and the
SLVT script now leave fill cells out; run again on the same final database, the floorplan check
passes at 54.0% (10,550 um2 of cells and taps, 25,715 um2 of macros, 67,097 um2 of core).

Diagnosis of the open items
---------------------------

1. Routing, DRC and LVS: the two bounded router iterations, with most residue in the miss table
   (routing record). The DRC markers and the LVS shorts sit in the same window.
2. Clock slew at flattened gates: a gate now drives up to 32 registers with no buffer, and the
   sizes chosen by register count (``ICGx2`` up to 12) give 111 ps at TT against sign-off's
   60 ps. The gates need sizes chosen by slew, or fewer registers per flattened gate.
3. IR drop: the worst points are the two-port memories on the south edge, fed through their
   rings from the M7 straps; the supply is ideal on the M9 pin shapes.
4. Scan enable tree slew: the second level of the tree that placement builds for ``scan_en``
   gets 0.67 ns at its inputs on the routed wires; the flow runs repair_design only in placement.
5. Hold (-17.7 ps) on scan links in the miss table and port-register skew (78.0 ps, five
   registers): the closing stage, which repairs both, did not run on this layout.
