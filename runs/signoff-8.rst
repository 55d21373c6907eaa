Sign-off, seventh whole run: clean rebuild
==========================================

The first whole sign-off of a layout built in one go from a clean clone, with an empty
``build/``, by ``make signoff``. The layout carries the three changes made after the sixth whole
run (sign-off record Sign-off, sixth whole run): the macro grids' halo one row shorter above and
below the memories (``flow/pdn.tcl``), hold repair in two passes with setup margins of 150 and
100 ps (``repair_hold`` in ``flow/setup.tcl``), and the post-route repair stage under its new
name. The RTL is that of the RTL freeze.

How it was run
--------------

A clone of commit ``afa4274`` in ``/var/cache/erc/rebuild-repo``, with ``build/`` a link to an
empty folder, at 06:00 UTC:

.. code-block:: text

   make signoff SHELL=$PWD/scripts/timed_shell.sh TIMED_SHELL_LOG=$PWD/build/stage_times.log \
       SIGNOFF_ARGS="-j 10 --record"

``scripts/timed_shell.sh`` runs each recipe line and logs its wall time and the peak resident
memory of its largest process. At 07:10 UTC, during the routing stage, the clone was brought to
commit ``4efac4e``; the commits between add the hand-off views' rules and scripts and the own
checks' views step, and change no stage's input, so no stage was redone (the stages' stamps hash
their inputs' content). The CI run of commit ``afa4274`` shared the machine from 06:00 to 06:40,
so synthesis, placement and the clock tree took about half as long again as alone.

``make signoff`` ran the stages, the GDS and the base's views, the sign-off and then the own
checks. Once the own checks had started, the recipe's shell was stopped, so that the ECO
revision's build could start beside the own checks instead of after them; the own checks ran to
their end. The ECO revision's build and sign-off have their own record (sign-off record Sign-off
of the ECO revision).

Stages
------

.. list-table:: Stage times and peak memory (``build/stage_times.log`` of the run)
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis (``flow/synth.tcl``)
     - 191 s
     - 0.6 GB
   * - Floorplan, scan swap, power grid
     - 146 s
     - 2.3 GB
   * - Placement and scan stitching
     - 740 s
     - 3.5 GB
   * - Clock tree
     - 751 s
     - 3.5 GB
   * - Routing stage (global and detailed routing, 12 threads)
     - 4,901 s
     - 39.3 GB
   * - Closing stage (extraction, repair, second routing, 12 threads)
     - 4,245 s
     - 40.5 GB
   * - Post-route repair stage: repair on the extraction
     - 213 s
     - 4.0 GB
   * - Post-route repair stage: routing on the guides (12 threads)
     - 3,925 s
     - 36.9 GB
   * - Post-route repair stage: threshold-voltage swaps
     - 144 s
     - 2.8 GB
   * - Final stage (database, netlist, abstract, extraction)
     - 268 s
     - 5.3 GB
   * - GDS
     - 18 s
     - 1.2 GB
   * - Views: Liberty at SS, FF and TT, constraints of two modes
     - 64, 67, 89, 82 and 60 s
     - 2.7 GB
   * - Sign-off (``-j 10``)
     - 2,206 s
     - 24.7 GB
   * - Stages to the GDS and views, in all
     - 15,677 s (4 h 21 min)
     - 40.5 GB

The routing stage's first detailed-routing iteration ended at 26,039 violations, the count of the
stage-by-stage build of the same inputs; the stage ended at 0. The closing stage's routing and
the post-route repair stage's routing each ended at 0. The post-route repair stage put in 40 hold
buffers (38 endpoints), no slew buffer and no threshold-voltage swap.

Result
------

.. code-block:: text

   SIGNOFF PASS erc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

The clone lies beside no locked limits, so the lock check had nothing to compare; ``signoff run
signoff/erc_slice.toml --only lock --out build/signoff/lock`` in the same clone, with the locked
limits beside it, passed (2 of 2). ``record`` wrote the run's 21 figures to ``runs/signoff.csv``.
``runs/signoff-8-report.txt`` is the excerpt of this run's ``report.json``, written by
``scripts/report_excerpt.py``. The layout picture ``runs/layout.png`` was drawn from this run's GDS
by ``scripts/layout_picture.py``.

Worst paths, each mode and corner (the ``slack`` check's items):

.. code-block:: text

   func  SS setup +26.6 ps   resp_ready (input) -> g_slice[7].u_data_slice.select$_SDFFE_PN0P_/D
   func  SS hold  +3.9 ps    lkp_valid (input) -> u_control.request_tag[4]$_DFFE_PP_/D
   func  TT setup +186.5 ps  miss_ready (input) -> miss_key[16]$_SDFFE_PN0P_/D
   func  TT hold  +8.0 ps    g_slice[1].u_data_slice.fill_buffer[33] -> g_slice[1].u_data_slice.response_data[33]/D
   func  FF setup +259.4 ps  miss_ready (input) -> miss_key[23]$_SDFFE_PN0P_/D
   func  FF hold  +3.6 ps    g_slice[2].u_data_slice.response_data[62] -> u_resp_queue.g_store[6].word[6]/SI
   shift SS setup +4.284 ns  apb_penable (input) -> u_apb_bridge.held_write_data[13]$_DFFE_PP_/D
   shift TT setup +4.413 ns, FF +4.483 ns, the same start
   shift hold                as func at each corner (the same paths and slacks)
   outputs: setup +72.6 ps at SS (miss_id[3]), hold +40.5 ps at FF (resp_data[188])

Clocks, electrical, drop and power:

.. code-block:: text

   port_skew/func/SS/clk: 58.7 ps (at most 62.5), g_slice[0].u_data_slice.g_output[0].word[39] at 0.4924 ns, mean 0.5511 ns
   port_skew/func/TT/clk: 32.4 ps; FF 24.5 ps; pclk 2.4 ps at SS
   slew/func/TT (clock): 54.3 ps (at most 60), u_miss_table.g_next[128].tag[5]$_DFF_P_/CLK
   slew/func/SS: 0 pins over; worst place3903/A 0.2995 ns (at most 0.32)
   capacitance: 0 pins over; worst _65639_/Y 14.49 fF at FF (at most 23.04)
   ir/VDD: 0.799 %, 5.59 mV at clkbuf_memory_9 (43.2, 33.75)
   ir/VSS: 0.854 %, 5.98 mV at clkbuf_memory_9 (43.2, 34.02)
   power: 221.4 mW on the run test=workload, mode func, corner TT (memories 203.8 mW)
   figures: placed_cells=66671 cell_area_um2=10603.2 utilisation_pct=54.49 wire_length_um=757249
            vias=843853 router_violations=0 setup_slack_ns=0.026574 hold_slack_ns=0.003639

Routing: 0 violations, 0 shorts, 0 of 69,396 signal nets open, 0 nets above M7. DRC: 0 markers
beyond the 18 rules that stock blocks break too (258 rules, 148 of 738 windows). LVS: 0 shorts,
0 of 69,398 nets open, 0 of 1,232 ports unlabelled; the kit has no LVS deck, so metal and vias were
traced to the cells' pins. Testbench 14 of 14 items; gatesim 20 of 20; coverage lines 664 of 664,
branches 266 of 267; mutants 29 of 30 caught (one proved equivalent, one set aside), survivor 23
as listed in the specification; control mutants 20 of 20; equivalence with the synthesized
netlist and the RTL proved for every output, register and macro input.

Against the sixth whole run
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth whole run
     - This run
   * - Setup at SS
     - +6.9 ps, ``read_index[0]`` to ``miss_key[16]``
     - +26.6 ps, ``resp_ready`` to ``g_slice[7]...select``
   * - Setup at TT, FF
     - +182.3, +257.7 ps
     - +186.5, +259.4 ps
   * - Hold at SS, TT, FF
     - +16.7, +18.7, +8.9 ps
     - +3.9, +8.0, +3.6 ps
   * - Output setup at SS, output hold at FF
     - +77.5, +42.8 ps
     - +72.6, +40.5 ps
   * - Port-register spread at SS, TT, FF (at most 62.5 ps)
     - 53.5, 36.9, 30.1 ps
     - 58.7, 32.4, 24.5 ps
   * - Clock slew at TT (at most 60 ps)
     - 52.8 ps
     - 54.3 ps
   * - Worst data slew at SS (at most 320 ps)
     - 274.4 ps
     - 299.5 ps
   * - ``VDD`` drop
     - 0.80%, 5.58 mV at ``clkbuf_memory_9`` (43.2, 33.75)
     - 0.80%, 5.59 mV at ``clkbuf_memory_9`` (43.2, 33.75)
   * - ``VSS`` drop
     - 2.99%, 21.0 mV at ``clkbuf_0_clk_regs`` (196.614, 66.96)
     - 0.85%, 5.98 mV at ``clkbuf_memory_9`` (43.2, 34.02)
   * - Power at TT on the workload
     - 221.4 mW
     - 221.4 mW
   * - Placed cells, cell area
     - 66,564, 10,592 um2
     - 66,671, 10,603 um2
   * - Wire length, vias
     - 754,824 um, 842,456
     - 757,249 um, 843,853

The ``VSS`` drop
~~~~~~~~~~~~~~~~

The cause is in the sixth run's record (section Cause of the VSS drop): the ``VSS`` rail at
y 66.96 um, on the edge of the bank row's halo, had 18 via stacks along the die and an 81 um span
without one around the root clock buffer. With the macro grids' halo one row shorter (commit
``20cdda1``) that rail has a via stack every 5.4 um, and the drop on ``VSS`` falls from 2.99% to
0.85%. The worst cell on both rails is now the memories' clock buffer ``clkbuf_memory_9`` at the
west end of the bank row, 0.80% and 0.85%, so the two rails read alike, as two rails drawn alike
should. Both lie against the 3% of the nominal 0.70 V (21 mV) that the specification states.

The hold cell on the worst setup path
-------------------------------------

In the sixth run the closing stage's delay cell ``hold12610`` (``HB4xp67``, 137 ps at SS) sat on
the worst setup path to ``miss_key[16]`` for a hold shortfall of 0.74 ps at ``miss_id[1]``, on a
branch that shares the path's first cells. The resizer weighs a delay cell against setup slack
with the cell's delay at the fast corner, about a third of that at SS, so with no setup margin it
took the shared branch. With the two passes at 150 and 100 ps of setup margin, no delay cell lies
on any path to ``miss_key[16]``: its worst path at SS is now from ``miss_ready``, +30.4 ps with
the flow's own port constraints (``scripts/worst_path_places.tcl``, ``PATH_TO``), and +186.5 ps at
TT in the sign-off.

The worst setup path at SS is now from the input ``resp_ready``, and it too starts with a delay
cell: ``hold11156`` (``HB4xp67``, 103 ps at SS) sits between the port and its input buffer
``input8409``, which drives two gates (``_76643_`` and ``_85177_``), so it delays both. The cell is
in the routing stage's database (``5_route.odb``), so the routing stage's hold repair put it there,
and its two passes admit a delay cell only where the path through it keeps 100 ps of setup slack
on that stage's global-route estimate. On the extracted final layout the path keeps +26.6 ps, so
the estimate and the two later routings differ from the extraction by more than 73 ps on this
path. Which of the two gates needed the delay for hold was not traced in this run. A hold fix
placed at the miss would sit after ``input8409`` on that gate's own input; the repair would put
it there if its estimate of this path were nearer the extraction, or with a wider first-pass
margin on paths from ports.

Path placement: ``resp_ready`` enters at x 21.2 um on the north edge, by the pin order of the
interface, and the path runs 311 um east along the north band to the select register of data
slice 7 at x 326.5 um, through three placement buffers of the routing stage (``place3612``,
``place3611``, ``place3610``). On this layout the path to ``miss_key[16]`` runs likewise 321 um,
from ``miss_ready`` at x 370.6 um on the north edge down to the miss table's logic in the
south-east at y 60 to 79 um, where the register itself sits at (323.9, 60.8): the placer keeps
the miss port's registers beside the miss table, 110 um below their pins, so the output's wire
and the ready input's wire both cross the core's height. In both paths the ports' places and
the registers' places set the length. What would shorten them: a register stage on the port, which the interface's latency
does not allow, or the ports moved nearer the middle of the north edge, which the frozen pin order
does not allow; the remaining lever is to place slice 7's select register and the miss key's last
gates nearer their ports.

The admission loop
------------------

``scripts/admission_loop.tcl`` on this run's final layout and its extraction, one corner a
session (``FLOW_BUILD=build/erc_slice CORNER=SS`` and ``FF``), from the L5 counter flops to the
tag memories' write enables:

.. code-block:: text

   SS  setup +255.0 ps at u_tags.g_way[0].u_ram.u_ram/wen_in; hold +341.1 ps at g_way[3]
   SS  the compare ends at _57915_/Y (OR4x1_ASAP7_75t_L): setup +116.6 ps there (input D),
       +255.0 ps from there to the write enables
   FF  setup +694.7 ps; hold +135.6 ps at g_way[3]; the compare's end +636.7 ps

The ECO's term joins at the compare's end, so it has 116.6 ps at SS to use there; the sixth run's
layout had 111.5 ps (and 143.7 ps on the whole loop).

Own checks
----------

``make own-checks`` (``bash scripts/own_checks.sh``) on this layout: 9 passed, 1 failed.

.. code-block:: text

   scan_shift        PASS  9 chains, 13,264 flops (eight clk chains of 1,649 and 1,650, pclk 68)
   scan_shift_cut    PASS  the copy with one link cut fails that chain
   xcheck_rtl        PASS  1,517 cycles, no control output unknown after the clearing pass
   xcheck_synth      PASS  the same on build/erc_slice/1_synth.v
   xcheck_reset_cut  PASS  the netlist without rst_n at its synchronizer fails
   floorplan         PASS  400.032 x 173.880 um, utilization 54.5%, north band 18.60 um
   vt_share          PASS  66,671 cells: RVT 20,496, LVT 46,031, SLVT 144 (0.2%)
   views             FAIL  see below
   views_fault       PASS  the wider abstract and the missing pin are both seen
   trace             PASS  5,938 transfers equal the reference

The views check (``scripts/check_views.tcl``, new in this run) reads the hand-off views back.
The LEF's size equals the die, and the LEF and the three Liberty views have the netlist's 1,230
signal pins with their directions. Each Liberty's port arcs differ from the block's own derated
timing by more than 2 ps or 0.5% (3,614 of 3,616 arcs at each corner): at SS the input setup arcs
lie 7.8 to 46.5 ps below the block's, the hold arcs 8.0 to 43.9 ps below, and the clock-to-output
arcs 39.4 ps below to 15.5 ps above. With the derates taken out of the block's timing, every
input arc at SS agrees, so ``write_timing_model`` leaves the constraints' derates out of the
input arcs. The views are therefore optimistic for a chip that times the block from them without
derates of its own; Integration notes, section Hand-off views, gives the margins. The check stays
in and fails; the fault test passes, but on a check that fails already it shows only that the two
faults are reported, not that they alone would fail it.

Thin margins, in order of closeness to their bounds
---------------------------------------------------

1. Hold at FF: +3.6 ps, on a scan link (``response_data[62]`` QN to ``g_store[6].word[6]`` SI,
   21 um, no cell between), timed in functional mode.
2. Hold at SS: +3.9 ps, from the input ``lkp_valid``.
3. Port-register spread at SS: 58.7 ps against 62.5 ps.
4. Data slew at SS: 299.5 ps against 320 ps.
5. Setup at SS: +26.6 ps.

Open: the Liberty views leave out the block's derates (own check ``views`` fails).
