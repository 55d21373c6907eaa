Sign-off of the ECO revision
============================

The first whole sign-off of the ECO revision, built by the ECO stage on the base revision's final
database. The base revision's database was itself rebuilt from a clean clone in the same run. The
ECO adds ``TIE_LIMIT`` and the tie term of the admission compare (specification, section ECO).

How it was run
--------------

A clone of commit ``7538e0b`` in ``/var/cache/erc/rebuild-repo``, with ``build/`` a link to an
empty folder, at 12:00 UTC:

.. code-block:: text

   make final gds SHELL=$PWD/scripts/timed_shell.sh TIMED_SHELL_LOG=$PWD/build/stage_times.log
   make eco-source eco-synth eco-layout SHELL=...   # after the base's GDS
   make base-views; make eco-views
   signoff run signoff/erc_slice_eco.toml --record -j 10 --out build/signoff/erc_slice_eco
   bash scripts/own_checks.sh; ECO=1 bash scripts/own_checks.sh

The clone was brought to later commits during the base's stages (``1d838fa`` to ``f100ea4``:
the ECO stage's scripts, the ECO bench, the views' derates); none of them changes an input of a
base stage. The first ``make eco-layout`` stopped at once because a second make, for the base's
views, rewrote the base's stage stamps at the same moment (``mv: cannot stat
build/erc_slice/stamps/5_4_repair.new``); it was started again alone. ``make signoff`` runs these
steps one after the other, so it does not meet this.

The ECO's threshold-voltage stage (``eco/eco_swap.tcl``) first stopped with a segmentation fault
in ``repair_timing -sequence vt_swap`` (in the global router's callback of ``swapMaster``). Its
setup repair was rewritten as its own swaps (commit ``1a0b507``) and the stage's last session run
again by hand on the routed database of the same stage, with the stage's command line; the stage
stamp was then written from the stage's inputs, so that make took the stage as done and ran the
final stage and the GDS. ``make eco-layout`` from a clean build runs the same three sessions.

Stages
------

.. list-table:: Stage times and peak memory (``build/stage_times.log`` and
   ``stage_times_eco.log`` of the run)
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Base: synthesis
     - 159 s
     - 0.6 GB
   * - Base: floorplan, scan swap, power grid
     - 137 s
     - 2.3 GB
   * - Base: placement and scan stitching
     - 611 s
     - 3.5 GB
   * - Base: clock tree
     - 673 s
     - 3.5 GB
   * - Base: routing stage (12 threads)
     - 5,180 s
     - 38.8 GB
   * - Base: closing stage (12 threads)
     - 4,938 s
     - 38.8 GB
   * - Base: post-route repair stage (repair, routing, swaps)
     - 251 + 4,544 + 150 s
     - 37.1 GB
   * - Base: final stage and GDS
     - 262 + 16 s
     - 5.3 GB
   * - ECO: synthesis of the patched RTL
     - 164 s
     - 0.6 GB
   * - ECO stage: edits, placement, repair, global routing
     - 216 s
     - 4.7 GB
   * - ECO stage: detailed routing of every signal net (12 threads)
     - 4,630 s
     - 37.2 GB
   * - ECO stage: extraction and threshold-voltage swaps
     - 311 s
     - 3.6 GB
   * - ECO: final stage and GDS
     - 278 + 20 s
     - 5.3 GB
   * - Views of each revision (three corners, two modes)
     - about 460 s each
     - 2.7 GB

The base's final database has the design area of the seventh whole sign-off's build (36,560 um2,
54% utilization), and its flow slacks after the post-route repair stage are the same (setup
+18.8 ps, hold +3.6 ps on the stage's extraction).

The ECO stage
-------------

From ``build/erc_slice_eco/logs/5_eco.log``:

.. code-block:: text

   eco: the admission compare ends in net _23899_, driven by _57915_ (OR4x1_ASAP7_75t_L)
   eco: reset taken from net net7533, 7.344 um from the write data
   eco: 96 cells added, 96 nets added
   eco: 0 slew or capacitance misses, setup 18.8 ps, hold 3.6 ps
   eco: after repair: setup 18.8 ps, hold 5.1 ps
   eco: 99 cells added, 0 resized, 0 moved
   eco: 165 nets changed, 69337 signal nets unrouted

The 96 cells are the eight ``TIE_LIMIT`` flops, their hold gates, the register file's decode and
read-back terms, the table compare and the join into the admission compare; the repair added
three hold buffers. The router's first iteration ended at 25,325 violations and its last at 0,
after 71 minutes.

On the extraction of that routing, setup at the slow corner was -146.3 ps at 149 endpoints, every
one a register of the tag write (``u_tags.index_view3``) behind the new compare, while the
placement estimate had given +22.0 ps through the join. The worst path:

.. code-block:: text

   tie_limit[6]/CLK            633.3 ps   clock arrival (the capture register's: 514.2 ps)
   tie_limit[6]/QN    +183.7   slew 194.6
   eco_tie_limit_6    +142.3   INVx1, 14.7 fF, slew 216.1
   eco_table_greater  +115.7   three gates
   eco_within_limit   +132.5   AOI21x1, 27.9 fF, slew 352.5
   eco_admit_compare   +96.1
   ... eleven cells of the base's tag-write logic
   slack -146.3 ps

The table compare was placed at the mean of the cells that it shares nets with, between the
``TIE_LIMIT`` flops beside the register file and the candidate's key registers, so its output
crosses to the admission compare on a 27.9 fF wire that an ``AOI21x1`` drives; the placement
estimate of that wire was far below its extraction. The ``TIE_LIMIT`` flops also sit on a leaf
that the clock reaches 119 ps later than the tag registers.

The swap stage then gave the driver of that wire SLVT for its slew, and 36 cells of the three
worst paths SLVT for setup (15 of them new cells, 21 of the base's tag-write logic), which took
setup to +9.3 ps and left hold at +4.2 ps. No hold swap was needed. 37 cells changed flavor in
all, 21 of them the base's, within the 51 that the budget left. The wire itself was not changed:
``eco_within_limit/Y`` stays at 28.1 fF against the cell's limit of 23.04 fF.

Result
------

.. code-block:: text

   SIGNOFF FAIL erc_slice_eco (not signed off): 28 passed; failed: electrical; not applicable:
   antenna, rebuilt, levels, faults, record

   fail capacitance/func/SS: 1 pins over; worst eco_within_limit/Y 27.95 fF (at most 23.04)
   fail capacitance/func/FF: 1 pins over; worst eco_within_limit/Y 28.07 fF (at most 23.04)
        (the same pin at TT, and in the shift mode at each corner)

The run was ``signoff run signoff/erc_slice_eco.toml --record -j 10``, in 2,610 s. ``--release``
refuses ``--record`` in the same run, and no second run was made. ``record`` wrote the run's 22
figures to ``runs/signoff.csv``. The one failing check is now a row of ``signoff/pending``, so a
run of this layout would read SIGNOFF OPEN; the ECO revision is not signed off.
``runs/signoff-eco-1-report.txt`` is the excerpt of the run's ``report.json``, written by
``scripts/report_excerpt.py``.

Worst paths, each corner (the ``slack`` check's items; the shift mode as in the seventh whole
sign-off, +4.283 ns at SS):

.. code-block:: text

   func SS setup +9.3 ps   tie_limit[3]/QN -> u_regfile.g_counter[4].u_gate.u_icg/ENA
   func SS hold  +2.8 ps   lkp_valid (input) -> u_control.request_tag[4]/D
   func TT setup +187.8 ps miss_ready (input) -> miss_key[16]/D
   func TT hold  +7.0 ps   g_slice[1].u_data_slice.fill_buffer[33] -> response_data[33]/D
   func FF setup +262.1 ps miss_ready (input) -> miss_key[29]/D
   func FF hold  +5.0 ps   u_miss_table.g_next[229].tag[6] -> g_next[53].tag[2]/SI
   outputs: setup +74.1 ps at SS (miss_id[3]), hold +38.4 ps at FF (resp_data[188])

.. code-block:: text

   frozen: 6 of 6 (ports, pins, pin order, outline, clock tree with tie_limit* excepted)
   goals: eco_cells_changed 120 (at most 150): cells_added 99, cells_resized 21; cells_moved 0 (at most 400)
   port_skew/func/SS/clk: 60.3 ps (at most 62.5); TT 31.8 ps; FF 24.1 ps
   slew/func/TT (clock): 54.4 ps (at most 60); data slew at SS 315.7 ps at eco_admit_compare/A2 (at most 320)
   ir/VDD: 0.799 %, 5.59 mV at clkbuf_memory_9 (43.2, 33.75)
   ir/VSS: 0.854 %, 5.98 mV at clkbuf_memory_9 (43.2, 34.02)
   power: 221.4 mW on test=workload, mode func, corner TT
   figures: placed_cells=66770 vias=845119 wire_length_um=759440 router_violations=0

Equivalence with the resynthesized patched RTL and with the RTL, gate-level simulation, the
testbench (14 of 14), coverage and mutants, routing, DRC and LVS passed. Against the base's
seventh whole sign-off, setup at SS falls from +26.6 to +9.3 ps (now on a ``TIE_LIMIT`` path),
hold at SS from +3.9 to +2.8 ps and the port-register spread at SS rises from 58.7 to 60.3 ps;
the drop and the power are unchanged to the figure given.

Own checks
----------

``bash scripts/own_checks.sh`` on the rebuilt base: 10 passed, 0 failed. ``ECO=1 bash
scripts/own_checks.sh`` on the ECO revision: 13 passed, 0 failed.

.. code-block:: text

   base scan_shift: PASS, 13264 flops on 9 chains
   ECO  scan_shift: PASS, 13272 flops on 9 chains
   ECO  eco_checks: supply PASS, macros PASS, clocks PASS, chains PASS
   ECO  eco_check_faults: PASS, every fault was caught
   xcheck on the RTL and the synthesized netlist: PASS in both revisions (SLICE_ID 0x45524302 in the ECO)
   floorplan, vt_share: PASS in both revisions
   views: PASS in both revisions, 3616 arcs on 1206 ports, largest difference
          base 0.64 / 0.55 / 0.50 ps, ECO 0.63 / 0.54 / 0.49 ps at SS / TT / FF
   base trace: TRACE PASS, 5938 transfers equal the reference

Each check's own fault (``scan_shift_cut``, ``xcheck_reset_cut``, ``eco_check_faults``,
``views_fault``, ``eco_trace_cut``) was caught in both runs. The views now pass because the
Liberty models carry the derates and no output load (commit ``f100ea4``); the seventh whole
sign-off's views failed the same check by up to 46.5 ps.

Trace comparison
----------------

``scripts/eco_trace_compare.sh`` ran the base and the ECO testbenches on the workload, with
``TIE_LIMIT`` at its reset value and at 255 (``build/eco_trace/report.txt``):

.. code-block:: text

   TIE_LIMIT   0: transfers base 5938, ECO 5938; differences 0; tie admissions 0, ties refused above the limit 18
   TIE_LIMIT 255: transfers base 5938, ECO 6141; differences 3108: 585 by a tie-admitted set,
                  102 renamed, 220 moved, 2201 after the lookup streams part; tie admissions 24
   ECO TRACE PASS

At the reset limit the traces are equal, since the workload has no tie in table 0. At 255 every
difference follows from an admitted tie: in a set that took a tie, renamed or moved by one, or
after the two lookup streams part. ``eco_trace_cut`` fed the comparison three changed traces
(a changed hit, a changed response at the reset limit, a changed base lookup) and it refused all
three.

What failed or was not checked
------------------------------

* ``electrical``: ``eco_within_limit/Y`` at 28.07 fF against 23.04 fF, in ``signoff/pending``.
  The fix is in the ECO stage's placement: put the table compare beside the join at the
  admission compare, where the candidate's key registers are, and let the static ``TIE_LIMIT``
  nets carry the distance, or buffer the net; either needs the ECO stage's routing again
  (about 80 minutes) and a new sign-off. Not tried in this run.
* No ``--release`` run was made of either revision, so release 1.0 is not made.
* The margins that the ECO leaves are thin: setup +9.3 ps at SS on a ``TIE_LIMIT`` path, hold
  +2.8 ps at SS, port-register spread 60.3 of 62.5 ps, data slew 315.7 of 320 ps at the join.
* The admission loop's slack after the ECO was not measured on its own; the worst setup path at
  SS starts at a ``TIE_LIMIT`` flop and ends at a register-file clock gate.
* The hand-built rerun of the swap session (section How it was run) is the only deviation from
  ``make eco-layout``; a clean ``make eco-layout`` at commit ``1a0b507`` or later was not run.
