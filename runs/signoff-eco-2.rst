Second sign-off of the ECO revision
===================================

The second whole sign-off of the ECO revision, on a new run of the ECO stage whose table compare
stands by the candidate's key registers and drives the join through a buffer. The first sign-off
of the ECO revision failed on the capacitance of the compare's output (``eco_within_limit/Y``,
28.07 fF against 23.04 fF). This run's layout passes every check, and both revisions then passed
``signoff run --release`` (section Release runs).

How it was run
--------------

The clone ``/var/cache/erc/rebuild-repo`` of the first ECO sign-off, whose base revision was
rebuilt from a clean ``build/`` at commit ``7538e0b`` (sign-off record Sign-off of the ECO
revision). No input of a base stage has changed since, so the base's final database is that
rebuild's. The clone was brought to commit ``0de6ae9`` (the ECO stage of this record), and make
redid the ECO's stages from the ECO stage on, because ``eco/eco.tcl`` had changed:

.. code-block:: text

   make eco-layout SHELL=$PWD/scripts/timed_shell.sh TIMED_SHELL_LOG=$PWD/build/stage_times_eco2.log
   make eco-views
   signoff run signoff/erc_slice_eco.toml --record -j 10 --out build/signoff/erc_slice_eco   # at 1f7f944
   ECO=1 bash scripts/own_checks.sh
   BENCH_LOG=build/signoff/release_base/bench/run.test=workload.log bash scripts/own_checks.sh

Commit ``1f7f944`` differs from ``0de6ae9`` only in ``signoff/pending``, whose capacitance row
was taken out before the run. The ECO stage ran as make runs it, with no step by hand.

Stages
------

.. list-table:: Stage times and peak memory (``build/stage_times_eco2.log`` of the run)
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - ECO stage: edits, placement, repair, global routing
     - 208 s
     - 5.2 GB
   * - ECO stage: detailed routing of every signal net (12 threads, one attempt)
     - 4,299 s
     - 37.0 GB
   * - ECO stage: extraction and threshold-voltage swaps
     - 207 s
     - 3.5 GB
   * - ECO: final stage and GDS
     - 295 + 18 s
     - 5.3 GB

The router's iterations went from 25,139 violations after the first to 0 after the seventh, in
66 minutes.

The changes to the ECO stage
----------------------------

The first ECO sign-off traced the failure to the places of the table compare: at the mean of the
cells it shares nets with, it stood midway between the ``TIE_LIMIT`` flops (beside the register
file, at about x 258, y 5 um) and the candidate's key registers (x 209 to 224, y 48 to 57 um),
130 um from the join at the end of the admission compare (x 97, y 39 um), and an ``AOI21x1``
drove that distance. The stage's timing had also missed the new wires: the extraction was read
after the placement estimate and dropped the estimate of every net that it does not hold, so each
new net had its pins' load alone (0.5 fF on the compare's output, against 27.9 fF extracted).

Commit ``0de6ae9`` changes the stage so:

* The table compare (``eco_table_*``, ``eco_within_limit``) is placed at the centre of the key
  registers ``l5_key[31:24]``, whose outputs already drive seven to nine loads each, and a
  ``BUFx4f`` (``eco_within_limit_buffer``), 15% of the way to the join, drives the compare's
  result to the join.
* Each limit bit leaves its flop through an ``INVx3`` placed by the flop, which drives the
  100 um to the compare; the same-bit terms take that inverted limit (``XOR2``) in place of the
  flop's own output, so the flops' outputs stay beside them.
* The tie term's cells, from the ``TIE_LIMIT`` flops to the join, are SLVT: the flops hang on the
  register file's clock leaf, about 110 ps later than the tag registers that the term reaches.
* Each new net gets a wire load of 0.21 fF per micron of its bounding box (that of the compare's
  result in the first routing: 27.4 fF over 133 um), so that the stage's slew, capacitance and
  timing report sees the new wires.

Trials of the stage alone on the rebuilt base (edits, placement and global routing, about four
minutes each, in a scratch build folder):

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst ``TIE_LIMIT`` path at the join, on the stage's wire loads
     - Cells added
   * - Compare by the key registers and buffered, LVT
     - arrives at 1,089.6 ps; compare output 10.9 fF with the buffer 35% of the way
     - 100
   * - The same in SLVT, buffer at 15%
     - arrives at 953.1 ps; compare output 5.3 fF, buffer 24.2 fF
     - 100

The stage's log of this run (``build/erc_slice_eco/logs/5_eco.log``):

.. code-block:: text

   eco: the admission compare ends in net _23899_, driven by _57915_ (OR4x1_ASAP7_75t_L)
   eco: reset taken from net net7533, 7.344 um from the write data
   eco: 97 cells added, 97 nets added
   eco: new nets over 40 um: eco_tie_limit_0_net 96 um, ... eco_tie_limit_7_net 99 um,
        eco_within_limit_buffer_net 113 um
   eco: 0 slew or capacitance misses, setup 18.8 ps, hold 3.6 ps
   eco: after repair: setup 18.8 ps, hold 5.1 ps
   eco: 100 cells added, 0 resized, 0 moved
   eco: 166 nets changed, 69337 signal nets unrouted

The repair added three hold buffers, as in the first run.

On the extraction of the routing, setup at the slow corner was -33.0 ps (total -95.6 ps), at
``u_tags.equal3[2]`` on a path of the base's own admission compare from
``l5_candidate_estimate[0]`` through the join, whose AO21 now stands in that path. The
``TIE_LIMIT`` paths had +208.4 ps (first ECO run: -146.3 ps). The swap stage gave the 16 cells of
that one path SLVT (15 of the base's logic and the estimate register), which took setup to
+15.1 ps and left hold at +4.6 ps, with no slew swap needed. On the final database the compare's
output carries 4.6 fF and the buffer's 24.2 fF (``BUFx4f``), and the limit nets 15.5 to 18.2 fF
(``INVx3``).

Result
------

.. code-block:: text

   SIGNOFF PASS erc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run was ``signoff run signoff/erc_slice_eco.toml --record -j 10`` at commit ``1f7f944``;
``record`` wrote its 22 figures to ``runs/signoff.csv``. ``runs/signoff-eco-2-report.txt`` is
the excerpt of its ``report.json``, written by ``scripts/report_excerpt.py``.

.. code-block:: text

   func SS setup +32.0 ps   resp_ready (input) -> g_slice[7].u_data_slice.select/D
   func SS hold  +5.2 ps    g_slice[1].u_data_slice.fill_buffer[33] -> response_data[33]/D
   func TT setup +187.0 ps  miss_ready (input) -> miss_key[16]/D
   func TT hold  +6.7 ps    lkp_valid (input) -> u_control.request_tag[4]/D
   func FF setup +261.4 ps  miss_ready (input) -> miss_key[29]/D
   func FF hold  +4.6 ps    u_miss_table.g_next[229].tag[6] -> g_next[53].tag[2]/SI
   shift mode: setup +4.283 ns at SS; hold as in func
   outputs: setup +66.7 ps at SS (miss_id[3]), hold +38.8 ps at FF (resp_data[188])

.. code-block:: text

   electrical: capacitance worst 14.75 fF (_65639_/Y, FF) against 23.04 fF; data slew worst
               299.8 ps at SS (place3903/A) against 320 ps
   frozen: 6 of 6 (ports, pins, pin order, outline, clock tree with tie_limit* excepted)
   goals: eco_cells_changed 116 (at most 150): cells_added 100, cells_resized 16;
          cells_moved 0 (at most 400)
   port_skew/func/SS/clk: 59.8 ps (at most 62.5); TT 32.5 ps; FF 24.7 ps
   slew/func/TT (clock): 54.5 ps (at most 60)
   ir/VDD: 0.799 %, 5.59 mV at clkbuf_memory_9; ir/VSS: 0.854 %, 5.98 mV at clkbuf_memory_9
   power: 221.4 mW on test=workload, mode func, corner TT (memories 203.8 mW)
   routing: 0 opens of 69,496 signal nets, 0 shorts, 0 violations
   figures: placed_cells=66771 vias=845936 router_violations=0

Equivalence with the resynthesized patched RTL and with the RTL, gate-level simulation, the
testbench (14 of 14), coverage, mutants, DRC and LVS passed.

The admission loop
------------------

``scripts/admission_loop.tcl`` on this run's final layout and extraction, one corner a session
(``FLOW_BUILD=build/erc_slice_eco CORNER=SS``, then ``FF``):

.. code-block:: text

   SS: worst setup +227.9 ps at u_tags.g_way[0].u_ram.u_ram/wen_in; compare end _57915_/Y +108.3 ps
   FF: worst setup +676.4 ps, hold +143.5 ps at u_tags.g_way[3].u_ram.u_ram/wen_in

On the base revision (seventh whole sign-off's layout) the same script gave +255.0 ps at SS with
the compare's end at +116.6 ps, and +694.7 ps setup and +135.6 ps hold at FF. The loop keeps
27 ps less at SS than on the base, with the join in it and every signal net routed again.

Own checks
----------

``ECO=1 bash scripts/own_checks.sh``: 13 passed, 0 failed. ``bash scripts/own_checks.sh`` on the
base, with the bench log of the base's release run: 10 passed, 0 failed.

.. code-block:: text

   ECO  scan_shift: PASS, 13272 flops on 9 chains
   ECO  eco_checks: supply PASS, macros PASS, clocks PASS, chains PASS
   ECO  eco_check_faults: PASS, every fault was caught
   ECO  vt_share: 66771 cells, SLVT 225 (0.3%); utilization 54.5%
   ECO  views: PASS, 3616 arcs on 1206 ports, largest difference 0.63 / 0.54 / 0.49 ps at SS / TT / FF
   ECO  eco_trace: ECO TRACE PASS
   base scan_shift, xcheck, floorplan, vt_share, views, trace: PASS

Each check's own fault (``scan_shift_cut``, ``xcheck_reset_cut``, ``eco_check_faults``,
``views_fault``, ``eco_trace_cut``) was caught.

Trace comparison
----------------

``scripts/eco_trace_compare.sh`` (``build/eco_trace/report.txt``):

.. code-block:: text

   TIE_LIMIT   0: transfers base 5938, ECO 5938; differences 0; tie admissions 0, ties refused above the limit 18
   TIE_LIMIT 255: transfers base 5938, ECO 6141; differences 3108: 585 by a tie-admitted set,
                  102 renamed, 220 moved, 2201 after the lookup streams part; tie admissions 24
   ECO TRACE PASS

The figures equal the first ECO sign-off's, as the RTL and benches are the same.

Release runs
------------

See the sign-off record Release 1.0.

What is not checked or is thin
------------------------------

* Hold stays thin in both revisions: +4.6 ps at FF and +5.2 ps at SS here, on base paths that the
  ECO does not touch.
* The port-register spread at SS is 59.8 ps against 62.5 ps.
* The wire load per micron of the stage's own report is taken from one net of the first routing;
  it has no resistance, so the stage's setup figure on new nets is optimistic (the extraction
  moved the worst path from +18.8 to -33.0 ps, on a base path through the new join).
