Sign-off, fourth whole run
==========================

The whole sign-off of the layout in the routing record Closing stage: repair on the extracted
layout and a second routing: the third whole run's layout with one clock pin buffered, 29 slew
and 122 hold buffers put in on its extracted parasitics, and the block routed again (no router
violation). The flow is that of commit ``58a4aaf``. Commands, from the repository's root:

.. code-block:: text

   make fix
   make signoff

``make signoff`` ran the final stage, the GDS and the views from the closing stage's database,
then ``signoff run signoff/erc_slice.toml --out build/signoff/erc_slice`` and
``bash scripts/own_checks.sh``. The sign-off took 31 minutes (the routing check ended at 1,864 s).
Its result line:

.. code-block:: text

   SIGNOFF FAIL erc_slice (not signed off): 25 passed; failed: routing, clocks; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``routing`` and ``clocks`` failed only on their pending rows, written for the third run's layout
(``nothing fails under the pending row``): both pass on this layout, and the rows are removed. The
open checks are real misses, each with its row in ``signoff/pending``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - State in this run
   * - lock, size, structure, design, bench, equiv, coverage, crossings, gatesim, parasitics,
       corners, placement, grid, power, mutants, rtl, ir, drc, lvs, macros,
       constrained, exceptions, sdc, goals, record
     - pass (bench 14 of 14; gatesim 20 of 20; mutants: survivor 23 as listed before). DRC ran on
       148 of the die's 738 windows.
   * - routing
     - pass on the layout (0 rule violations, 0 shorts, 0 of 68,552 signal nets open); failed
       only on its pending row, now removed
   * - clocks
     - pass on the layout (clock slew 53.5 ps at TT against 60 ps, at
       ``g_slice[3].u_data_slice.response_data[44]``; port-register skew 54.0 ps at SS, 30.4 ps at
       TT, 23.8 ps at FF against 62.5 ps); failed only on its pending row, now removed
   * - slack
     - open: hold missed at FF only, at 2 endpoints (below); setup met everywhere
   * - electrical
     - open: slew at 30 pins at SS, 7 at TT, 8 at FF (below)
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable (the kit has no antenna rules; nothing frozen, listed or hardened)

Timing, worst path of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func  SS setup +0.0292 ns  resp_ready (input) -> g_slice[7].u_data_slice.select$_SDFFE_PN0P_/D
   func  SS hold  +0.0057 ns  g_slice[1].u_data_slice.response_data[8]$_DFF_P_ -> g_slice[1].u_data_slice.response_data[38]$_DFF_P_/SI
   func  TT setup +0.1669 ns  g_slice[0].u_data_slice.rst_n$_DFF_PN0_ -> fill_ready (output)
   func  TT hold  +0.0075 ns  g_slice[4].u_data_slice.fill_buffer[28]$_DFF_P_ -> g_slice[4].u_data_slice.response_data[28]$_DFF_P_/D
   func  FF setup +0.2291 ns  g_slice[0].u_data_slice.rst_n$_DFF_PN0_ -> fill_ready (output)
   func  FF hold  -0.0025 ns  g_slice[4].u_data_slice.fill_buffer[28]$_DFF_P_ -> g_slice[4].u_data_slice.response_data[28]$_DFF_P_/D; 2 of 30,281 endpoints, 2.9 ps in all
   shift SS setup +4.2785 ns  apb_psel (input) -> u_apb_bridge.held_write_data[14]$_DFFE_PP_/D
   shift FF setup +4.4794 ns  apb_psel (input) -> u_apb_bridge.held_write_data[14]$_DFFE_PP_/D
   shift hold                 as func at each corner

Electrical and power:

.. code-block:: text

   slew/func/SS: 30 pins over; worst _84291_/A1 0.4603 ns (at most 0.32), _84303_/A1 0.4247 ns
   slew/func/TT: 7 pins over; worst _84291_/A1 0.4169 ns
   slew/func/FF: 8 pins over; worst _84291_/A1 0.3934 ns
   capacitance: 0 pins over at every corner
   ir/VDD: 0.798 %, 5.59 mV at clkbuf_memory_9 (43.2, 33.75)
   ir/VSS: 2.9284 %, 20.5 mV at clkbuf_0_clk_regs (196.614, 66.96)
   power: 221.3 mW on the run test=workload, mode func, corner TT
   figures: placed_cells=65827 cell_area_um2=10498.7 utilisation_pct=54.33 wire_length_um=752660.8
            vias=836632 router_violations=0 setup_slack_ns=0.029242 hold_slack_ns=-0.002497

The slew misses were read in a query of this run's final database with its SPEF (slow corner):

* The worst five (``_84291_/A1`` and its neighbours, 0.32 to 0.46 ns) are the loads of one-load
  nets driven by ``BUFx2`` repeaters (``wire11815`` to ``wire11820``) that the closing stage's
  slew repair put at x 37 to 45 um on the north edge, 158 um from their loads. The extracted net
  ``net11804`` has 5.15 kOhm and 33.2 fF. The stage had warned ``EST-0027`` (no estimated
  parasitics), so the resizer took each new net as bare pins. The same net read 259 ps on the
  placement estimate and 460 ps extracted.
* Three more are one-load nets from input buffers (``input8388`` to ``input8398``, ``BUFx2`` at
  x 4 to 8 um) to loads near x 163 um, 0.31 to 0.39 ns.
* The rest, 0.30 to 0.34 ns, are the miss table's tag registers behind ``BUFx6f`` and ``BUFx5``
  buffers with 52 and 63 loads, whose own inputs see 194 and 246 ps, and a few scan and logic
  nets; each was within the 10% margin on the third run's extracted layout or had no
  violation there.

Own checks
----------

``bash scripts/own_checks.sh`` passed 8 of 8: ``scan_shift`` on all nine chains of the final
netlist (13,264 flops) and its cut-chain fault, the four-state checks on the RTL and the
synthesized netlist with their fault, the floorplan check (utilization 54.3%: 10,741 um2 of cells
and taps, 25,715 um2 of macros, 67,097 um2 of core; fill cells not counted), the SLVT share (144 of
65,827 cells, 0.2%) and the trace (5,938 transfers equal).

Against the third whole run
---------------------------

The closing stage and its second routing took the router's one marker to none, the routing check
from one marker to a pass, the clock slew at ``g_slice[6].u_data_slice.response_data[21]`` from
90.8 ps to within the limit (53.5 ps worst now), hold at FF from -9.3 ps at 7 endpoints to -2.5 ps
at 2, and slew misses at SS from 52 pins to 30, the worst from 0.383 to 0.460 ns. Setup at SS fell
from +39.8 to +29.2 ps. IR drop, DRC and LVS stayed met.

Fix in the flow
---------------

The closing stage now estimates the placement parasitics before it reads the SPEF, so that the
resizer can estimate the nets that it makes. It repairs slew with margins of 30% and capacitance
with 20%, and hold with a margin of 20 ps. A test session on this run's final database with its
SPEF read after the placement estimate gave no ``EST-0027``. ``repair_design`` with those margins
found 172 slew violations, inserted 196 buffers in 140 nets and resized 38 cells. The estimate
after it put ``_84291_/A1`` at 49.0 ps. The next closing run of the flow is the sign-off record
Fifth whole sign-off.
