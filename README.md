# Gulbarga-ERC embedding cache slice

`erc_slice` is a hot-row embedding cache slice with count-min admission. It
caches 64-byte rows keyed by a 32-bit ID in 256 sets of four ways, takes one
lookup per cycle from its gather-reduce tile, returns one row per cycle on
hits, merges repeat misses in a 16-entry miss table and admits a missing row
only when a four-row count-min sketch rates it above the line it would
replace. It is implemented flat in ASAP7 for 800 MHz, with 8 data banks
(`fakeram7_256x256`) and 12 two-port memories (`fakeregfile_128x64`) for
tags and sketch.

![Layout of erc_slice after placement and the clock tree](runs/layout.png)

The picture shows the frozen RTL after placement and the clock tree (the
clock tree record of the frozen RTL): the eight data banks in one row under
the north band, the twelve tag and sketch memories on the south edge, and the
power grid. It was drawn by `scripts/layout_picture.py` from a GDS streamed
out of that database.

The design is not signed off. Detailed routing has not converged: a bounded
pass ended at 4,862 router violations after two iterations, a third of them in
the crowded miss table (runs/route-4.rst), and no whole sign-off run on a
routed layout has been made; `signoff/pending` lists every open item with its
figure. The RTL is frozen at commit `9c53f55`. The testbench figures below
are from commit `2c8f56e`, whose RTL is that of `9c53f55`; the physical
figures are from the flow run on that RTL (runs/cts-3.rst to runs/route-4.rst)
unless the source says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | no violation at 1.25 ns | +37.2 ps after placement (ideal clocks), +11.6 ps after the clock tree (placement parasitics) | [clock tree on the frozen RTL](runs/cts-3.rst) |
| Hold at SS and FF, 8 ps uncertainty | no violation | +10.7 ps after the clock tree with 2,124 hold buffers (placement parasitics); -10.0 ps on the global routes; routed: not yet measured | [clock tree on the frozen RTL](runs/cts-3.rst), [bounded routing pass](runs/route-4.rst) |
| Port registers near the clock's mean arrival | within 62.5 ps at every corner | 100.9 ps at SS, 41.1 ps at FF after the tree; 37.0 ps at SS in a balancing trial on the tree database (fast corner not read) | [clock tree on the frozen RTL](runs/cts-3.rst), [balancing trial](runs/cts-4.rst) |
| Hit throughput | 1,000 lookups per 1,000 cycles | 1,000 | testbench, `test=workload` |
| Hit latency | at most 7 cycles | 6 | testbench, `test=workload` |
| Miss throughput | 16 entries over the 400-cycle round trip, about 38 per 1,000 cycles | 36 per 1,000 cycles | testbench, `test=workload` |
| Workload trace | equal to the trace recorded before restructuring | 5,938 transfers equal | trace comparison |
| Testbench | every run passes, coverage at least 90%, mutants caught at least 85% | 10 of 10 runs pass, lines 100%, branches 99.6%, 28 of 30 mutants and 20 of 20 control mutants caught | `signoff run --only bench,coverage,mutants` |
| SLVT share | at most 28% of cells | 138 of 64,048 cells (0.2%) after the clock tree | [clock tree on the frozen RTL](runs/cts-3.rst) |
| Starting utilization | 52% | 51.9% at the floorplan, 54.4% after the clock tree | [clock tree on the frozen RTL](runs/cts-3.rst) |
| Static IR drop | at most 3% per rail (18.9 mV) | not yet measured (sign-off of the routed database) | |
| DRC, LVS, antennas | no error class beyond a stock block's | not yet measured: 4,862 router violations after two detailed-routing iterations, mostly M2 end-of-line keep-outs | [bounded routing pass](runs/route-4.rst) |
| Cells | about 48,000 | 53,427 after synthesis, 64,048 after the clock tree | [clock tree on the frozen RTL](runs/cts-3.rst) |
| ECO revision | signed off with the base | not yet built | |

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
| `runs/` | records of the runs that decided something, and the table of runs |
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `fix`, `final`, `gds`, `views` | the flow, stage by stage, into `build/erc_slice/`; `fix` is the closing stage after routing (branch balancing, hold repair, incremental routing) |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off and the project's own checks |

`make test` runs `signoff run signoff/erc_slice.toml --only
lock,design,bench,coverage,mutants`, compares the workload's port trace with
`tests/cases/workload_trace.txt`, takes the flow through global placement
(which stops on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an open supply), holds the placed design to the floorplan
and scan targets, and runs `signoff run --early` on the placed database.

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed.
