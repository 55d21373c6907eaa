# Gulbarga-ERC embedding cache slice

`erc_slice` is a hot-row embedding cache slice with count-min admission. It
caches 64-byte rows keyed by a 32-bit ID in 256 sets of four ways, takes one
lookup per cycle from its gather-reduce tile, returns one row per cycle on
hits, merges repeat misses in a 16-entry miss table and admits a missing row
only when a four-row count-min sketch rates it above the line it would
replace. It is implemented flat in ASAP7 for 800 MHz, with 8 data banks
(`fakeram7_256x256`) and 12 two-port memories (`fakeregfile_128x64`) for
tags and sketch.

There are two revisions. The base revision is the frozen RTL. The ECO
revision adds one register, `TIE_LIMIT` at 0x014, and admits a candidate
that ties its victim's estimate when the candidate's table (`key[31:24]`) is
at or below the limit; its `SLICE_ID` reads 0x4552_4302. The ECO is applied
as a script on the base's routed database (`eco/`), with its RTL, bench and
reference-model changes kept as patches that make applies to a copy of the
sources. From release 1.1 the base carries the ECO's spare cells and the ECO
connects them in metal alone, so the two revisions share every base layer.

![Layout of erc_slice, base revision of the current tree](runs/layout.png)

The picture shows the final layout of the base revision of the current tree
(sign-off record Sign-off of the current tree: base revision): the eight
data banks in one row under the north band of port registers, the twelve
tag and sketch memories on the south edge, the standard cells as a density
shade and the pins as marks on the north and south edges. It was drawn by
`make layout-picture` (`scripts/layout_picture.py`) from the GDS of that
run.

## Current tree

The RTL and flow have changed since release 1.1:

- a lookup that waits in the request register goes ahead of the next
  replay, so it is in L1 at most two cycles after its transfer and every
  register access meets lookups in transfer order (microarchitecture,
  section Slot arbitration; commit `5c46bb6`). The workload's port trace is
  equal up to cycle 7,073 and was recorded again (run record Lookups ahead
  of replays: the workload's port trace), and the bench run `test=ordering`
  fails on the RTL before the change and passes on it in both revisions
  (run record Register accesses behind a fill's replays);
- the admission compare's end is a kept net (`u_admit.compare`), where the
  ECO's tie term joins it (commit `846dc4c`);
- synthesis names the ten synchronizer flops by hierarchy, the scan swap
  keeps exactly those plain and off the chains, and the floorplan check
  fails on one that is a scan flop or on a chain; chain 8 now has 66 flops
  (run record Synchronizer flops off the scan chains);
- the flow has two routed stages: the post-route repair stage repairs on
  the routing stage's extraction and routes every net again on the held
  guides (commit `a1be4c4`); the closing stage, a second full routing from
  fresh guides, is an option (`FLOW_FIX=1`). The flow to GDS took about
  6.3 hours on the machine of the run below, against about ten with the
  closing stage;
- the final stage swaps the leaf clock buffers of port registers that are
  more than 57 ps after their clock's mean to a faster flavor, on the
  routed layout's extraction (commit `8378340`; specification, section
  Final stage);
- the ECO stage's routing runs the router's checker on its merged
  database. After the checker's pass, up to `ECO_REPAIR_ROUNDS` (6) repair
  rounds make each marker at a routed net an obstruction and route the
  nets that it names again, and a round is kept only if the markers at
  routed nets fall. The stage ends on the last database whose markers hold
  no short (commit `676ca8c`). ECO nets whose pins span more than
  `ECO_UPPER_NET_UM` (100 um) are routed on M4 to M7 (commit `dd6ff3c`);
- the ECO stage joins the tie term in front of any repair buffer on the
  compare's end and stops unless the join drives every load of the
  compare (commit `0e08a34`).

The base revision of the current tree is signed off: SIGNOFF PASS, 28
checks passed, and its own checks passed 10 of 10 (sign-off record Sign-off
of the current tree: base revision, [runs/signoff-10.rst](runs/signoff-10.rst);
`signoff run --record` at commit `8378340`). Its layout was made in steps,
not by one `make signoff`: synthesis to the
routing stage at commit `846dc4c`, the post-route repair stage with the
scripts of `a1be4c4`, and `make final gds base-views` at `8378340`; the run
record lists how each stage's stamp was kept. Its first sign-off, before the
clock trim, failed the port-register spread at 63.3 ps against 62.5 ps.

The ECO revision of the current tree is not signed off. Its layout was
made by the ECO stage of commit `dd6ff3c` on the base's final database:
101 spares connected, no cell added, resized or moved, every base layer
kept, 263 nets rerouted, and six repair rounds that took the checker's
markers at routed nets from 69 to 1. `signoff run --record` on it gave
SIGNOFF FAIL, 26 checks passed, and its own checks passed 13 of 13, the
workload trace comparison among them (sign-off record Sign-off of the
current tree: ECO revision with repair rounds,
[runs/signoff-eco-5.rst](runs/signoff-eco-5.rst)). Its one failing item
is a corner-spacing marker on M2 between a routed net and a held wire
(DR-21), listed in `signoff/pending`; the run also failed the earlier
layout's pending rows for slew and DRC, under which nothing failed, and
those rows were removed. The layout was not made by one uninterrupted
`make eco-layout`: rounds 1 to 3 ran with the stage's scripts before they
were committed and rounds 4 to 6 were resumed from a shell loop, and the
stage's stamp was then written for `dd6ff3c` (the run record gives the
steps). Its last round left no short, so the stage's later rule on shorts
(below) keeps the same database there. The ECO layout before it, of commit `0e08a34`, failed slew on two
pins at 320.2 ps, routing on 51 markers and DRC on 17 (sign-off record
Sign-off of the current tree: ECO revision,
[runs/signoff-eco-4.rst](runs/signoff-eco-4.rst)).

The signed-off base does not rebuild exactly: the same steps from an empty
`build/` on a second machine gave another layout from placement on (final
flow setup +36.9 ps for +16.0), and the ECO stage on it, run in one go, ended
its sixth round on a short at a routed net, which sign-off's routing and LVS
failed. The stage now ends on the last database whose markers hold no short
(run record Rebuild of the current tree, [runs/rebuild-1.rst](runs/rebuild-1.rst)).
The rebuilt base itself signed off (SIGNOFF PASS, 28 passed, setup +36.9 ps
at SS, hold +7.8 ps at FF). Its ECO database after round 5, the one that the
rule keeps there, failed sign-off on routing alone, on five spacing markers
at one routed net, with LVS and DRC clean (SIGNOFF FAIL, 27 passed).

| Target | Required | Base, current tree | ECO, current tree |
|---|---|---|---|
| Setup at SS (TT, FF) | no violation at 1.25 ns | +16.0 ps (+204.4, +268.9) | +16.0 ps (+203.3, +270.2) |
| Hold at SS (TT, FF) | no violation | +29.8 ps (+22.7, +11.8) | +25.1 ps (+21.2, +10.5) |
| Port-register spread at SS (TT, FF) | within 62.5 ps | 44.4 ps (37.5, 32.7) | 43.6 ps (36.9, 31.9) |
| Clock slew at TT | at most 60 ps | 57.0 ps | 57.0 ps |
| Data slew, capacitance at SS | Liberty's limits, 320 ps | 312.3 ps, 14.94 fF of 23.04 | 312.3 ps, 14.94 fF of 23.04 |
| Static IR drop, VDD and VSS | at most 3% | 0.78%, 0.79% | 0.78%, 0.79% |
| Cells on the final layout, SLVT | at most 28% SLVT | 66,844, 251 (0.4%) | 66,844, 251 (0.4%) |
| Utilization, final | | 54.5% | 54.5% |
| Cells added, resized, moved | ECO: none | | 0, 0, 0 |
| Nets rerouted | ECO: at most 400 | | 263 |
| Base layers kept | ECO: all | | all (frozen `base_layers`: 0 changes) |
| Routing, DRC | no violation | 0, 0 | routing 1 corner-spacing marker (fails), DRC 0 |
| Power, workload at TT | | 221.5 mW | 221.5 mW |
| Workload bench: hit, miss, hot key per 1,000 cycles | 1,000 hits | 1,000, 36, 602 | 1,000, 36, 602 |
| Workload trace | equal to `tests/cases/workload_trace.txt` | 5,914 transfers equal | equal at `TIE_LIMIT` 0; at 255, 3,230 differences, each traced to a tie admission (RTL benches, own checks of the `0e08a34` layout's run) |
| Own checks | all pass | 10 of 10 | 13 of 13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 26 passed; routing failed, and DRC and electrical on stale pending rows |

Not run on the current tree: the committed ECO stage in one run on the
signed-off base, whose final database does not rebuild exactly, with its
sign-off; one `make signoff` from a clean clone; a release commit and
`signoff run --release`.

## Release 1.1

Release 1.1 makes the ECO revision a change of metal alone. The base
revision carries the tie rule's 139 spare cells, placed by query beside the
registers that the rule reads (specification, section Spare cells), and the
ECO revision connects 101 of them and routes only the nets that it changes,
so the two revisions share every base layer and differ on M1 to M7 and V1
to V6 alone (integration notes, section Spare cells and the layers that
differ). The RTL, outline, pins, macros, power grid, clock plan and locked
limits are those of release 1.0. Release 1.1 has no release commit yet.
The base revision of release 1.1 is signed off. The ECO revision is not:
its sign-off passed 27 checks and failed routing and DRC on 54 router
markers and 19 deck markers of corner-to-corner and end-of-line spacing,
where the nets that it routed pass the wires that it held (listed in
`signoff/pending`). One `make signoff` from a clean clone at a release
commit, and `signoff run --release` after it, have not been run. Release
1.0 (commit `7cccf2c`) stays the current release.

The base was built from an empty `build/` with the flow of commit `2f961ab`
and signed off by `signoff run --record` at `1fb6e9f` (sign-off record
Sign-off, eighth whole run, [runs/signoff-9.rst](runs/signoff-9.rst)). The
ECO revision was made by `make eco-layout` on that base's final database
with the ECO stage of commit `12d4f02` and run through `signoff run
--record` at `ef81271` (sign-off record Sign-off of the ECO revision,
release 1.1, [runs/signoff-eco-3.rst](runs/signoff-eco-3.rst)). The ECO's
routing was tried first on the base's routing-stage database (routing
record ECO trial on the routed base of release 1.1,
[runs/eco-trial-1.rst](runs/eco-trial-1.rst)).

| Target | Required | Base 1.0 | Base 1.1 | ECO 1.0 | ECO 1.1 |
|---|---|---|---|---|---|
| Setup at SS (FF) | no violation at 1.25 ns | +26.6 ps (+259.4) | +46.6 ps (+267.2) | +32.0 ps (+261.4) | +41.8 ps (+268.6) |
| Hold at SS (FF) | no violation | +3.9 ps (+3.6) | +25.9 ps (+2.6) | +5.2 ps (+4.6) | +22.9 ps (+3.1) |
| Port-register spread at SS | within 62.5 ps | 58.7 ps | 59.0 ps | 59.8 ps | 59.0 ps |
| Static IR drop, VDD and VSS | at most 3% | 0.80%, 0.85% | 0.86%, 0.60% | 0.80%, 0.85% | 0.86%, 0.60% |
| Admission compare's end at SS | | +116.6 ps | +208.9 ps | -33.0 ps before swaps, repaired by 16 | +195.3 ps through the join, on the base's extraction |
| Cells on the final layout, SLVT | at most 28% SLVT | 66,671, 0.2% | 66,965, 0.4% | 66,771, 0.3% | 66,965, 0.4% |
| Utilization, floorplan and final | 52% at the floorplan | 51.9%, 54.5% | 51.9%, 54.5% | | |
| Cells added, resized, moved | ECO 1.1: none | | | 100, 16, 0 | 0, 0, 0 |
| Nets rerouted | ECO 1.1: at most 400 | | | 35,608 of 69,496 | 267 |
| Base layers kept | ECO 1.1: all | | | none | all (frozen `base_layers`: 0 changes) |
| Power, workload at TT | | 221.4 mW | 221.5 mW | 221.4 mW | 221.5 mW |
| Sign-off | SIGNOFF PASS | 27 passed | 28 passed | 29 passed | not signed off: 27 passed; routing and DRC failed |

Closed in release 1.1: the spare stage and its floorplan count, the
admission compare's margin in the base (DR-20: +208.9 ps at SS through the
compare's end, +195.3 ps with the ECO's join), the spares limited to the
tie rule's own with their cells counted (DR-22), the base's sign-off and
own checks (10 of 10), the ECO revision's own checks (13 of 13), an ECO that adds, removes, moves and resizes no cell and keeps
every base layer, the views of both revisions, the shared sign-off file,
the layout picture and CI in about 20 minutes (1,164 s and 1,227 s on
three cores, against 2,622 s for the old sequence).

Open in release 1.1:

- DR-21 is met only in part: the ECO routes 267 nets and keeps every
  other wire, in two attempts with no router violation, but the router
  keeps only plain spacing against the held wires, so 54 corner and
  end-of-line markers stay on M2 to M5 (sign-off record Sign-off of the ECO
  revision, release 1.1, and `signoff/pending`);
- the release itself: one `make signoff` from a clean clone at the release
  commit, started at the beginning of a session, then `signoff run
  --release` on both revisions;
- hold at FF is +2.6 ps on the base (an input port path of the north band)
  and the port-register spread at SS is 59.0 ps against 62.5 ps;
- mutant 23 of the base testbench survives, as in release 1.0;
- the memory paths rest on the kit's typical-only memory models with a 10%
  derate.


## Release 1.0

The base revision is signed off: `make signoff` from a clean clone with an
empty `build/` built every stage and gave SIGNOFF PASS, 27 checks passed, with
no pending row (sign-off record Sign-off, seventh whole run: clean rebuild,
[runs/signoff-8.rst](runs/signoff-8.rst)). The clone was at commit `afa4274`
at the start and at `4efac4e` from the routing stage on; no stage input differs
between the two. The margins nearest their bounds are hold at FF (+3.6 ps) and
at SS (+3.9 ps) and the port-register spread at SS (58.7 ps against 62.5 ps).
The RTL is frozen at commit `9c53f55`. The throughput, latency and trace
figures below are from the same run's testbench. The base's stage inputs,
RTL, testbench and sign-off configuration are unchanged since `4efac4e`, and
a second clean rebuild of the base, made for the ECO revision's run,
reproduced its final database (the same design area and flow slacks), on
which the base's own checks passed 10 of 10 (sign-off record Sign-off of
the ECO revision).

| Target | Required | Base revision, seventh whole sign-off | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | no violation at 1.25 ns | +26.6 ps at SS (TT +186.5 ps, FF +259.4 ps, shift mode +4.28 ns) | [seventh whole sign-off](runs/signoff-8.rst) |
| Hold at SS and FF, 8 ps uncertainty | no violation | +3.6 ps at FF, +3.9 ps at SS, +8.0 ps at TT | [seventh whole sign-off](runs/signoff-8.rst) |
| Port registers near the clock's mean arrival | within 62.5 ps at every corner | 58.7 ps at SS, 32.4 ps at TT, 24.5 ps at FF; clock slew 54.3 ps at TT against 60 ps | [seventh whole sign-off](runs/signoff-8.rst) |
| Hit throughput | 1,000 lookups per 1,000 cycles | 1,000 | testbench, `test=workload` |
| Hit latency | at most 7 cycles | 6 | testbench, `test=workload` |
| Miss throughput | 16 entries over the 400-cycle round trip, about 38 per 1,000 cycles | 36 per 1,000 cycles | testbench, `test=workload` |
| Workload trace | equal to the trace recorded before restructuring | 5,938 transfers equal | own checks of the seventh whole sign-off |
| Testbench | every run passes, coverage at least 90%, mutants caught at least 85% | 14 of 14 bench items, lines 100%, branches 99.6%, 29 of 30 mutants (one other proved equivalent, one set aside) and 20 of 20 control mutants caught | [seventh whole sign-off](runs/signoff-8.rst) |
| SLVT share | at most 28% of cells | 144 of 66,671 cells (0.2%) on the final layout | own checks of the [seventh whole sign-off](runs/signoff-8.rst) |
| Starting utilization | 52% | 51.9% at the floorplan, 54.5% on the final layout (fill cells not counted) | [seventh whole sign-off](runs/signoff-8.rst) |
| Static IR drop | at most 3% per rail | 0.80% on VDD (5.59 mV), 0.85% on VSS (5.98 mV), both at `clkbuf_memory_9` | [seventh whole sign-off](runs/signoff-8.rst) |
| DRC, LVS, antennas | no error class beyond a stock block's | router: no violation; DRC none beyond a stock block's (148 of 738 windows); LVS clean; antennas: the kit has no rules | [seventh whole sign-off](runs/signoff-8.rst) |
| Cells | about 48,000 | 53,407 after synthesis, 66,671 on the final layout | [seventh whole sign-off](runs/signoff-8.rst) |
| Power, workload at TT | | 221.4 mW, of which the memories 203.8 mW | [seventh whole sign-off](runs/signoff-8.rst) |

The ECO revision is signed off: the ECO stage on the rebuilt base's final
database (`make eco-layout` at commit `0de6ae9`) gave a layout on which
`signoff run signoff/erc_slice_eco.toml --record` at commit `1f7f944` gave
SIGNOFF PASS, 29 checks passed, with no pending row (sign-off record Second
sign-off of the ECO revision, [runs/signoff-eco-2.rst](runs/signoff-eco-2.rst)).
Its first sign-off had failed on the capacitance of the table compare's
output, which the stage now buffers ([runs/signoff-eco-1.rst](runs/signoff-eco-1.rst)).

| Target | Required | ECO revision, second sign-off | Source |
|---|---|---|---|
| Setup at SS | no violation at 1.25 ns | +32.0 ps at SS (TT +187.0 ps, FF +261.4 ps, shift mode +4.28 ns) | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Hold at SS and FF | no violation | +5.2 ps at SS, +4.6 ps at FF, +6.7 ps at TT | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Port registers near the clock's mean arrival | within 62.5 ps | 59.8 ps at SS, 32.5 ps at TT, 24.7 ps at FF; clock slew 54.5 ps at TT against 60 ps | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Slew and capacitance | within Liberty's limits and 320 ps | data slew 299.8 ps at SS; capacitance 14.75 fF against 23.04 fF | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Cells added plus resized, cells moved | at most 150, at most 400 | 100 added and 16 resized (116), 0 moved | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Frozen ports, pins, pin order, outline, clock tree | unchanged | 6 of 6, the eight `TIE_LIMIT` flops excepted as new sinks | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Static IR drop | at most 3% per rail | 0.80% on VDD (5.59 mV), 0.85% on VSS (5.98 mV) | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Power, workload at TT | | 221.4 mW | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Testbench | as the base | 14 of 14 bench items, lines 100%, branches 99.6%, mutants 29 of 30 and 20 of 20 control | [second ECO sign-off](runs/signoff-eco-2.rst) |
| Workload trace against the base | equal at the reset limit, every difference from a tie at 255 | equal (5,938 transfers); 3,108 differences at 255, each from an admitted tie | own checks of the [second ECO sign-off](runs/signoff-eco-2.rst) |
| SLVT share | at most 28% of cells | 225 of 66,771 cells (0.3%) | own checks of the [second ECO sign-off](runs/signoff-eco-2.rst) |

Release 1.0 is commit `7cccf2c`. At that commit `signoff run --release`
passed on both revisions in the clone that built them: SIGNOFF PASS
`erc_slice`, 29 checks passed, and SIGNOFF PASS `erc_slice_eco`, 30 checks
passed, each with its figures equal to `runs/signoff.csv` (sign-off record
Release 1.0, [runs/release-1.0.rst](runs/release-1.0.rst)). The own checks
passed on both databases, 10 of 10 on the base and 13 of 13 on the ECO
revision. Later commits change only the README, the documents in `doc/` and
the records in `runs/`. The base was built from an empty `build/` at commit
`7538e0b` and the ECO revision by `make eco-layout` at `0de6ae9`; no input
of their layout stages differs from `7cccf2c`, and the base's views were
written again at `f100ea4`, whose view scripts are those of `7cccf2c`. `make signoff` from a clean clone
at the release commit was not run as one command: the builds, sign-offs
and release runs above were its steps, run one by one.

Open items:

- hold is thin in both revisions (+3.6 ps at FF on the base, +4.6 ps at FF
  on the ECO revision), on base paths, and the port-register spread at SS is
  close to its bound (58.7 and 59.8 ps against 62.5 ps);
- mutant 23 of the base testbench survives, as the specification,
  section Verification, explains.

Release 1.0 stays buildable from its commit, in a clone or worktree of its
own, since its flow, ECO and configuration differ from later commits:

```
git worktree add ../erc-1.0 7cccf2c
cd ../erc-1.0 && ln -s /var/cache/erc-1.0 build && mkdir -p /var/cache/erc-1.0
make signoff SIGNOFF_ARGS="-j 10"
```

The hand-off views of both revisions (`make views`) pass their own check:
the Liberty models now carry the derates and agree with the block's own
timing within 0.64 ps at every corner (integration notes, section Hand-off
views).

Specification of the embedding cache slice, in `doc/`, derives each figure
and names the run behind it.

## RTL freeze

The RTL is frozen at commit `9c53f55` (`MISS_ENTRIES` 16). From here an RTL
change needs a reason from a report, a review or a failing test. Synthesis
of the frozen RTL gives 9,107 um2 of cells, and with the 25,715 um2 of
macros at 52% starting utilization and 2.3:1 the floorplan script makes the
die 400.032 by 173.880 um (69,558 um2); the derivation is in the
specification, section Floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `models/` | simulation models of the two memory macros |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the message protocol and the pipeline |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, integration notes and design review |
| `runs/` | records of the runs that decided something, the table of runs, and `signoff.csv`, the figures that `signoff run --record` writes |
| `eco/` | the ECO revision: RTL and bench patches, its make rules and the script stage on the base's routed database |
| `tests/cases/` | inputs the project's checks use, among them the reference port trace |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and the machine's EDA tools on the PATH: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. The ASAP7 platform
of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`. `make model`
also needs Rumur (Debian package `rumur`) and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the checks of every change, run by CI (`.ci/run`) |
| `make bench` | the lock, design and testbench checks of the sign-off |
| `make model` | the Murphi models and their seeded faults, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `fix`, `repair`, `final`, `gds`, `views` | the flow, stage by stage, into `build/erc_slice/`; `repair` is the post-route repair stage on the routing stage's database (clock-pin, slew and hold repair on its extraction, detailed routing again on the database's guides, then threshold-voltage swaps for the slew that the new routing leaves); `fix` is the optional closing stage between them (`FLOW_FIX=1`: the same repair, then global and detailed routing again from fresh guides) |
| `make signoff` | both revisions from a clean checkout: the base's stages to GDS and views, then the base's sign-off beside the ECO revision's layout and views on the base's final database, then the ECO revision's sign-off beside the own checks of both |
| `make eco-source`, `eco-synth`, `eco-layout`, `eco-views` | the ECO revision into `build/erc_slice_eco/`: the patched copy of the sources, its synthesis (for the equivalence check), the ECO stage on the base's final database (spares connected, changed nets routed around the held wires), final stage and GDS, and its views |
| `make views` | the hand-off views of both revisions in `build/erc_slice/views/` and `build/erc_slice_eco/views/`; `make base-views` those of the base alone |

`make test` runs `signoff run signoff/erc_slice.toml --only
lock,design,bench,coverage,mutants`, compares the workload's port trace with
`tests/cases/workload_trace.txt`, takes the flow through global placement
(which stops on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an open supply), holds the placed design to the floorplan
and scan targets, runs `signoff run --early` on the placed database, and
checks that the ECO's patches apply and its bench passes. The steps run in
two lanes on three cores, and each writes its log to `build/ci/logs/`. A
clean clone of commit `af039eb` with an empty HOME passed `.ci/run`, 9 of 9
steps, in 1,379 s; later commits change only documents and run records.

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed.
