Sign-off, third whole run
=========================

The whole sign-off of the layout in the routing record Routing with the default rule on flattened
gates and hold repair at global routing: the padded placement, the tree whose flattened gates'
nets take the default rule, hold repaired on the global routes, the router bounded at iteration 8
(one marker left), and the final stage straight from the routed database (``FLOW_FIX=0``: the
closing stage did not run). The flow is that of commit ``3397592``. Commands, from the
repository's root:

.. code-block:: text

   make route
   make final gds views FLOW_FIX=0
   signoff run signoff/erc_slice.toml --out build/signoff/erc_slice -j 12 --record
   bash scripts/own_checks.sh

The sign-off took 35 minutes (the routing check 2,011 s, at the end). Its result line:

.. code-block:: text

   SIGNOFF FAIL erc_slice (not signed off): 22 passed; failed: drc, lvs; open: routing, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` and ``lvs`` failed only on their pending rows, written for the second run's layout: both
pass on this layout, and the rows are removed. The open checks are real misses, each with its row
in ``signoff/pending``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - State in this run
   * - lock, size, structure, design, bench, equiv, coverage, crossings, gatesim, parasitics,
       corners, placement, grid, power, mutants, rtl, ir,
       constrained, exceptions, sdc, macros
     - pass (bench 14 of 14; gatesim 20 of 20; mutants: survivor 23 as listed before)
   * - lvs, drc
     - pass on the layout; each failed only on its pending row, written for the layout of the
       second whole run, and both rows are removed. DRC ran on 148 of the die's 738 windows.
   * - clocks
     - open: clock slew at 1 register clock pin (below); port-register skew met at every corner
   * - routing
     - open: 1 marker, M4 spacing between ``g_slice[5].u_data_slice.bank_read_words[255]`` and data
       bank 5 at (249.230, 107.628) um, the router's one remaining marker
   * - slack
     - open: hold missed at FF only (below); setup met everywhere, hold met at SS and TT
   * - electrical
     - open: slew at 52 pins at SS, 3 at TT and FF (below)
   * - antenna, frozen, rebuilt
     - not applicable (the kit has no antenna rules; nothing frozen or listed)

Timing, worst path of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func  SS setup +0.0398 ns  resp_ready (input) -> g_slice[7].u_data_slice.select$_SDFFE_PN0P_
   func  SS hold  +0.0101 ns  miss_ready (input) -> u_miss_table.u_issue.request_valid$_SDFF_PN0_
   func  TT hold  +0.0084 ns  g_slice[0].u_data_slice.response_data[46]$_DFF_P_ -> g_slice[0].u_data_slice.g_store[5].word[46]$_DFF_P_
   func  FF setup +0.2735 ns  miss_id[1]$_SDFFE_PN0P_ -> miss_id[1] (output)
   func  FF hold  -0.0093 ns  g_slice[0].u_data_slice.response_data[46]$_DFF_P_ -> g_slice[0].u_data_slice.g_store[5].word[46]$_DFF_P_/D; 7 of 30,281 endpoints, 28.3 ps in all
   shift SS setup +4.2787 ns  apb_psel (input) -> u_apb_bridge.held_write_data[14]$_DFFE_PP_
   shift FF setup +4.4813 ns  apb_psel (input) -> u_apb_bridge.held_write_data[14]$_DFFE_PP_
   shift hold                 as func at each corner

Electrical:

.. code-block:: text

   slew/func/SS: 52 pins over; worst _84247_/A1 0.383 ns (at most 0.32), _84303_/A1 0.3633 ns
   slew/func/TT: 3 pins over; worst _84247_/A1 0.3703 ns
   slew/func/FF: 3 pins over; worst _84247_/A1 0.3641 ns
   slew/func/TT: 90.755 ps (at most 60), g_slice[6].u_data_slice.response_data[21]$_DFF_P_/CLK; 1 of 13271 pins over
   ir/VDD: worst drop 5.58 mV, 0.80 %
   ir/VSS: worst drop 20.5 mV, 2.92 %
   figures: cell_area_um2=10482 wire_length_um=7.525e+05 power_mw=221.28 setup_slack_ns=0.039837 hold_slack_ns=-0.009321

Own checks
----------

``bash scripts/own_checks.sh`` passed 8 of 8: ``scan_shift`` on all nine chains of the final
netlist (13,264 flops) and its cut-chain fault, the four-state checks on the RTL and the
synthesized netlist with their fault, the floorplan check (utilization 54.3%: 10,725 um2 of cells
and taps, 25,715 um2 of macros, 67,097 um2 of core; fill cells not counted), the SLVT share (137 of
65,675 cells, 0.2%) and the trace (5,938 transfers equal). The picture ``runs/layout.png`` was
drawn from this run's GDS.

Against the second whole run
----------------------------

The default rule on the flattened gates' nets took the router from 127 markers in 4.4 hours to
one in 53 minutes, and with it DRC from 4 markers beyond a stock block's to none on the windows
checked and LVS from 11 shorts to none. Hold repair on the global routes took the worst hold from
-48.2 ps at FF (91 endpoints) to -9.3 ps (7 endpoints), and met it at SS and TT. Slew misses at SS
fell from 92 pins to 52. The worst, ``_84247_/A1``, is the load of a one-load net driven by a
``BUFx12f`` repeater (``wire2819``) whose output slew is 17 ps, so the 0.38 ns come from the wire
(query of the second run's final database).
