Sign-off, sixth whole run
=========================

The whole sign-off of the layout of the post-route repair stage (routing record Post-route repair
stage: repair on the extraction of the closing stage's routing): the layout of the fifth whole sign-off with 12 slew
buffers put in on the extraction of its routing, and the block routed again on that routing's
guides (router: no violation after iteration 7; no threshold-voltage swap needed). The flow is
that of commit ``add5990``. Commands, from the repository's root:

.. code-block:: text

   make eco            # now make repair
   make final gds views
   signoff run signoff/erc_slice.toml --out build/signoff/erc_slice -j 10 --record
   bash scripts/own_checks.sh

These are the steps of ``make signoff`` (final stage, GDS and views from the post-route
repair stage's database, the sign-off and the project's own checks), with the sign-off run given ``-j 10`` and
``--record``, so that it also writes this layout's figures to ``runs/signoff.csv``.
``signoff/pending`` was emptied before the run, since both of its rows were expected to pass on
this layout. The sign-off took 31 minutes (the routing check ended at 1,809 s), beside the CI run
of the same commit. Its result line:

.. code-block:: text

   SIGNOFF PASS erc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - State in this run
   * - lock, size, structure, design, bench, equiv, coverage, crossings, gatesim, parasitics,
       corners, placement, grid, power, mutants, rtl, ir, drc, lvs, macros, clocks,
       constrained, exceptions, sdc, goals, slack, electrical, routing
     - pass (bench 14 of 14; gatesim 20 of 20; coverage: lines 100%, branches 99.6%; mutants
       29 of 30 caught, one other proved equivalent, one set aside (``rtl/erc_data_ram.sv:14``,
       ``!scan_en`` stuck at 1), survivor 23 (owed-count write address bit) as listed before;
       control mutants 20 of 20). DRC ran on 148 of the die's 738 windows.
   * - routing
     - pass: 0 violations, 0 shorts, 0 of 69,289 signal nets open, 0 nets above M7
   * - electrical
     - pass: 0 pins over the slew or capacitance limit in either mode at any corner
   * - record
     - not applicable: the run wrote its 21 figures to ``runs/signoff.csv`` and compared none
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable (the kit has no antenna rules; nothing frozen, listed or hardened)

Timing, worst path of each mode and corner (the check items; paths in ``timing/MODE/CORNER``):

.. code-block:: text

   func  SS setup +0.0069 ns  u_miss_table.u_issue.read_index[0]$_SDFFE_PN0P_ -> miss_key[16]$_SDFFE_PN0P_/D
   func  SS hold  +0.0167 ns  g_slice[1].u_data_slice.response_data[8]$_DFF_P_ -> g_slice[1].u_data_slice.response_data[38]$_DFF_P_/SI
   func  TT setup +0.1823 ns  miss_ready (input) -> miss_key[16]$_SDFFE_PN0P_/D
   func  TT hold  +0.0187 ns  g_slice[5].u_data_slice.response_data[32]$_DFF_P_ -> g_slice[5].u_data_slice.g_store[3].word[32]$_DFF_P_/D
   func  FF setup +0.2577 ns  fill_valid (input) -> fill_capture$_SDFF_PN0_/D
   func  FF hold  +0.0089 ns  g_slice[2].u_data_slice.fill_buffer[63]$_DFF_P_ -> g_slice[2].u_data_slice.response_data[63]$_DFF_P_/D
   shift SS setup +4.2793 ns  apb_penable (input) -> u_apb_bridge.held_write_data[14]$_DFFE_PP_/D
   shift TT setup +4.4094 ns  the same path
   shift FF setup +4.4793 ns  the same path
   shift hold                 as func at each corner (the same paths and slacks)
   outputs: setup +0.0775 ns at SS (miss_id[3]), hold +0.0428 ns at FF (resp_data[188])

The worst setup path at SS is the one of the fifth whole run, with the closing stage's
``HB4xp67`` delay cell ``hold12610`` on it; the post-route repair stage's hold repair, with a setup margin of
5 ps, added no delay cell.

Clocks, electrical and power:

.. code-block:: text

   port_skew/func/SS/clk: 53.5 ps (at most 62.5), u_sketch.candidate_word3[4] at 0.4982 ns, mean 0.5517 ns
   port_skew/func/TT/clk: 36.9 ps; port_skew/func/FF/clk: 30.1 ps; pclk: 2.5 ps at SS
   slew/func/TT (clock): 52.8 ps (at most 60), g_slice[3].u_data_slice.response_data[44]$_DFF_P_/CLK
   slew/func/SS: 0 pins over; worst output8454/A 0.2744 ns (at most 0.32)
   slew/func/TT: 0 pins over; worst output8454/A 0.2651 ns
   slew/func/FF: 0 pins over; worst output8454/A 0.2607 ns
   capacitance: 0 pins over; worst _64446_/Y 14.38 fF at SS (at most 23.04)
   ir/VDD: 0.79786 %, 5.58 mV at clkbuf_memory_9 (43.2, 33.75)
   ir/VSS: 2.9937 %, 21 mV at clkbuf_0_clk_regs (196.614, 66.96)
   power: 221.4 mW on the run test=workload, mode func, corner TT (memories 203.8 mW)
   figures: placed_cells=66564 cell_area_um2=10592.4 utilisation_pct=54.47 wire_length_um=754824.3
            vias=842456 router_violations=0 setup_slack_ns=0.006895 hold_slack_ns=0.008929

DRC: 0 markers in rules beyond the 18 that stock blocks break too (258 rules run, 148 windows).
LVS: 0 shorts, 0 of 69,291 nets open, 0 unlabelled ports of 1,232; the kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins and no device was extracted.

IR drop on ``VSS``, 2.9937% against 3%, is the figure nearest to its bound: 2.9924% in the fifth
whole run, with 12 cells fewer.

Own checks
----------

``bash scripts/own_checks.sh`` passed 8 of 8: ``scan_shift`` on all nine chains of the final
netlist (13,264 flops) and its cut-chain fault, the four-state checks on the RTL and the
synthesized netlist with their fault, the floorplan check (utilization 54.5%: 10,835 um2 of cells
and taps, 25,715 um2 of macros, 67,097 um2 of core; fill cells not counted), the SLVT share (145 of
66,564 cells, 0.2%) and the trace (5,938 transfers equal). The picture ``runs/layout.png`` was drawn from this run's GDS.

Against the fifth whole run
---------------------------

The post-route repair stage took the router's one marker to none and slew at SS from 4 pins (worst 0.4105 ns)
to none (worst 0.2744 ns); setup (+6.8 to +6.9 ps at SS), hold (+8.8 to +8.9 ps at FF), clocks,
IR drop, DRC and LVS stayed within their bounds, and 12 cells were added. No check fails, and
``signoff/pending`` has no row.

Thin margins left, in order of closeness to their bounds:

1. IR drop on ``VSS``: 2.9937% against 3%, at the root clock buffer ``clkbuf_0_clk_regs``.
2. Setup at SS: +6.9 ps, with a closing-stage hold delay cell on the worst path.
3. Hold at FF: +8.9 ps.
4. Port-register skew at SS: 53.5 ps against 62.5 ps.

Cause of the VSS drop
---------------------

The worst ``VSS`` drop lies at the root clock buffer ``clkbuf_0_clk_regs`` (196.614, 66.96) in
this run and in the fourth and fifth, and the figure rose with the cells that the routing and
closing stages added to the layouts on the grid of the power grid record Power grid over the
memories:

.. list-table::
   :header-rows: 1

   * - Run
     - ``VDD``
     - ``VSS``
   * - First whole run (grid before that record)
     - 11.9% (83.5 mV)
     - 11.6% (81.5 mV)
   * - Second whole run
     - 0.80% (5.6 mV)
     - 2.36% (16.5 mV)
   * - Third whole run
     - 0.80% (5.6 mV)
     - 2.92% (20.5 mV)
   * - Fourth whole run
     - 0.80% (5.6 mV)
     - 2.93% (20.5 mV), at ``clkbuf_0_clk_regs``
   * - Fifth whole run
     - 0.80% (5.6 mV)
     - 2.99% (20.9 mV), at ``clkbuf_0_clk_regs``
   * - This run
     - 0.80% (5.6 mV)
     - 2.99% (21.0 mV), at ``clkbuf_0_clk_regs``

The buffer sits on the ``VSS`` rail at y 66.96 um, the last row under the bank row. The rows stop
at the macros' halo (2.16 um), so that rail lies on the halo's edge. ``flow/pdn.tcl`` gave the
macro grids the same halo, and the core's M5 and M6 straps stop at a macro grid's halo, so under
the banks they stopped one rail short of it. The rail had via stacks only outside the spans from
x 72.6 to 153.6 um and from 159.0 to 240.0 um, 18 along the die, and the buffer at x 196.6 um lies
in the second span, 81 um long without a via.

The macro grids' halo is now one row (0.27 um) shorter above and below the memories, so that the
core straps reach the rail on the halo's edge (``flow/pdn.tcl``, commit ``20cdda1``):

.. list-table::
   :header-rows: 1

   * - Rail at y 66.96 um
     - This run
     - Grid with the shorter halo
   * - Via stacks along the die
     - 18
     - 74, one every 5.4 um
   * - Longest span without a via
     - 81 um
     - 5.4 um
   * - Worst ``VSS`` drop
     - 2.99% (21.0 mV) at ``clkbuf_0_clk_regs``
     - from the next whole sign-off (sign-off record Sign-off, seventh whole run)
