Specification of the embedding cache slice
==========================================

``erc_slice`` is a hot-row embedding cache with frequency-based admission.
The accelerator has 32 slices, one beside each gather-reduce tile. A slice
caches 64-byte embedding rows keyed by a 32-bit ID (table in bits 31:24, row
in bits 23:0), in 256 sets of four ways, 64 KB in all. It takes one lookup
per cycle from its tile and returns one row per cycle on hits. Misses go to
the fabric through a miss table, which merges repeat misses, and return as
fills about 400 cycles later. A count-min sketch counts every lookup, and a
miss replaces its victim only if the sketch estimates the missing key as
more frequent.

The slice is built for 800 MHz in ASAP7. It was planned at about 48,000
cells and 20 SRAM macros, has ``MISS_ENTRIES`` at 16, and is implemented
flat as one level. Its RTL is frozen at commit ``9c53f55``. A second
revision, which admits ties for some tables, is made from the routed base
design by a functional ECO (section ECO), and both revisions are delivered.

What is seen at the ports and registers is specified in Interface of the
embedding cache slice, and the cycle-level design of the core in
Microarchitecture of the slice core. This document gives the structure,
memories, floorplan, clocks, resets, the derivation of the main sizes and
margins, and the verification of the design, model checking included. Each
measured figure names the run that gave it. The runs themselves, with what
was tried and changed on the way, are kept as run records and are cited by
their titles.

Function
--------

Every lookup counts its key in the sketch and then hits, merges into an
outstanding miss, or takes a miss-table entry and sends a miss request. A
miss is admitted into the set when its victim way is invalid, or when the
candidate's estimate is strictly greater than the victim's. An admitted miss
makes the victim way pending, and its fill makes the line valid. Every fill
answers all the lookups that merged into its entry, whether or not the line
was admitted. The sketch is halved after a programmed number of lookups.
The rules are given in full in Interface of the embedding cache slice,
section Operations.

Units and data flow
-------------------

.. list-table:: Units
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Contents
     - Placed in
   * - Request register
     - ``lkp_key`` and ``lkp_tag`` of a transferred lookup until it enters
       L1
     - north band, west end
   * - Lookup pipeline
     - stages L1 to L5, key hashes, slot arbitration, credits, clearing
       pass, lookup count and events
     - south band, west and centre
   * - Tags
     - four tag memories, tag views, pseudo-LRU flops, victim choice
     - south band, memory cluster
   * - Sketch
     - eight sketch memories, owed-count flops, forwarding, victim counters
     - south band, memory cluster
   * - Admission
     - the admission compare
     - south band, beside the sketch
   * - Miss table
     - entries, next-tag table, issue FIFO, miss output register
     - south band, east
   * - Data slices (eight)
     - data bank, fill merge, way multiplexer, fill buffer bytes, response
       storage and output registers for eight bytes of the row
     - bank row and north band, under their pins
   * - APB bridge and register file
     - ``pclk`` side and core side of the bridge, registers, statistics
     - south band, by the south pins

A lookup enters at the request register under the lookup pins at the west
end of the north edge. Its key runs down the west gap of the bank row into
the lookup pipeline. In L1 the set and the four sketch indices are hashed,
the tag memories and the candidate copy of the sketch are read, and the miss
table compares the key with every entry. In L3 the tags are compared, the
victim is chosen and its sketch counters are read from the victim copy, the
lookup's own increment is written to both copies, and all eight data banks
are read at the set. In L4 each data slice selects the hit way of its bank.
In L5 the admission compare decides, the tags and miss table are updated,
and the response is pushed into the response path of the eight slices.

Each data slice owns bytes ``8b`` to ``8b+7`` of the row and sits under its
own pins, so the 512-bit response and fill buses never run along the block. The
bank of slice ``b`` is read and written in its channel, and the slice's
64 bits of response and fill data run through that channel to the north
band. Only the bank address, the way selects and a few controls reach the
slices from the pipeline.

A miss request leaves in allocation order from the miss output register,
which sits under the miss pins at the east end of the north edge. A fill is
captured in the fill buffer of the eight slices and takes two pipeline
slots. The first reads the set from the banks, the second writes the merged
words back, makes the line valid if it was admitted and sends the first
response. Each further requester takes one replay slot.

APB transfers are held on the ``pclk`` side of the bridge and performed by
the core side in the ``clk`` domain, so every register and counter is a
core-domain flop. The register file takes one-cycle event pulses from L5 and
gives ``HALVE_PERIOD`` to the pipeline.

The pipeline stages, hazards, credits and module ports are specified in
Microarchitecture of the slice core.

Memories
--------

.. list-table:: Memories
   :header-rows: 1
   :widths: 14 8 22 16 40

   * - Role
     - Count
     - Master
     - Size (um)
     - Organisation
   * - Data banks
     - 8
     - ``fakeram7_256x256``, single port, no write mask
     - 33.25 x 84.0
     - Bank ``b`` holds bytes ``8b`` to ``8b+7`` of all four ways. Address is
       the set, and way ``w`` is in bits ``64w+63:64w``.
   * - Tags
     - 4
     - ``fakeregfile_128x64``, two-port, bit mask
     - 8.36 x 33.6
     - One memory a way. Address is ``set[7:1]``, and ``set[0]`` selects the
       32-bit half (0 for bits 31:0). The way word holds ``key[31:8]`` in
       bits 31:8, the state in bits 7:6 (00 invalid, 01 pending, 10 valid)
       and the owning miss ID in bits 5:0.
   * - Sketch
     - 8
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - A candidate copy and a victim copy of each of the four rows. A row of
       2,048 counters is 128 words of sixteen 4-bit counters. Index ``h``
       addresses word ``h[10:4]``, bits ``4i+3:4i`` with ``i = h[3:0]``. Every
       increment writes both copies.

The twenty macros cover 25,715 um2. The data banks have no write mask, so a
fill reads the set's word, replaces one way's 64 bits and writes the whole
word back. A two-port read at the address written at the same edge returns
the old word. Memory contents are not reset, and the clearing pass after a
core reset writes every tag and sketch word to zero. Owed counts (three bits
for each sketch word, saturating at 7, and a count of 4 or more reads every
counter of the word as zero) and pseudo-LRU bits (three for each set) are
flops.
Each memory sits behind a wrapper (``erc_data_ram``, ``erc_pair_ram``) that
holds its enables off while ``scan_en`` is high.

The kit has only a typical view of either master. Memory timing is read from
that view with a 10% derate on its delays at every corner (clock to read
data 218 ps, 240 ps derated, with setup and hold of 50 ps), and macro power is
taken as 12 mW a data bank and 3 mW a two-port memory. Every figure in this
document that rests on the memory views is therefore an estimate. The tag
figure of 3 mW is used for the sketch memories as well, since they share
the master.

Floorplan
---------

The floorplan is computed by ``flow/floorplan.tcl`` from the synthesized
netlist, with every macro, band and pin found by query. The derivations in
this section use the flow run on the RTL of commit ``f3e2cf8``, from the run
record Placement after the RTL's victim and fill restructuring. The final
layout of the frozen RTL has the same outline, bands and macro places
(sign-off record Sign-off, sixth whole run).

Outline
~~~~~~~

The core area is the cell area after the scan flops are swapped in, plus the
macros, divided by the starting utilization of 52%. The die is a 2.3:1
rectangle, long side north, whose core lies 2.16 um inside each edge. Die
height is rounded to two placement rows (0.54 um) and die width to 0.432 um.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Plan
     - As built
   * - Cell area with scan flops
     - 8,300 um2
     - 9,104 um2
   * - Macro area
     - 25,715 um2
     - 25,715 um2
   * - Core area needed at 52%
     - 65,400 um2
     - 66,960 um2
   * - Die
     - about 397 x 173 um
     - 400.032 x 173.880 um (2.301:1)
   * - Core
     -
     - 395.712 x 169.560 um, 67,097 um2
   * - Utilization by cells and macros
     - 52%
     - 51.9%

The planned cell area came from 14,000 scan flops of 0.36 um2 and 34,000
other cells averaging 0.094 um2. The rounding of the die to the grid leaves
the built outline at 51.9% before tap cells, and the floorplan check
accepts 51.5% to 70%. The outline was fixed at RTL freeze. The frozen RTL
gives 9,107 um2 of cells with scan flops and the same die (run record Clock
tree on the frozen RTL), and the sign-off holds the die area between 69,500
and 69,600 um2.

Bands
~~~~~

.. list-table:: Bands, south to north, as built
   :header-rows: 1
   :widths: 18 22 60

   * - Band
     - Height (um)
     - Contents
   * - South band
     - 2.16 to 66.96
     - Tag and sketch memories, lookup pipeline, admission, miss table, APB
       bridge and register file
   * - Bank row
     - 69.12 to 153.12, with a 2.16 um halo on each side
     - The eight data banks in four face-to-face pairs, a gap at each end
   * - North band
     - 153.12 to 171.72 (18.60 um, the banks' north halo included)
     - Request register, fill buffer, response storage, output registers,
       miss output register, each cut into the eight byte slices under their
       own pins

The north band's depth is derived from its contents at no more than 45%
density, which leaves room for the cells to grow by up to a quarter between
the scan netlist and routing. Its contents are taken as the registers of the
data slices and of the response-queue control, with the cells that drive
their data inputs. The plan counted about 5,300 flops there (fill buffer
512, response storage 3,584, output registers 1,024, request register, miss
output register and response-queue control), about 2,400 um2 with their
multiplexers and clock gates. The netlist gives 2,270 um2. At 45% over the
395.712 um core width that is 12.7 um of rows, and with the 2.16 um halo of
the banks 14.9 um. The floorplan keeps at least 17 um, the depth that the
plan's estimate gave, and snaps the bank row down to the 2.16 um grid,
which gives 18.60 um. The south band takes the rest of the core.

Bank row
~~~~~~~~

Bank ``b`` lies under byte slice ``b`` of the north pins. The banks are
paired face to face. Bank ``2k`` is placed MY, with its pins facing east,
and bank ``2k+1`` is placed R0, with its pins facing west, so each pair's
pin edges share one channel. The channel is set at 14.256 um, and the snap
of each bank to the 0.432 um grid leaves it 13.838 um wide as placed. It
holds the fill merge, the way multiplexer and the response data register of
both banks (about 900 cells, 130 um2) in the 9.5 um of rows between the
halos. That keeps their density under 20% and leaves room for the hold
repair of the banks' 532 inputs and for the M4 pin access, while more than
200 vertical tracks on each of M3, M5 and M7 carry the 256 slice signals of
the pair to the north band. Back to back, two pairs stand 6.062 um apart
(two halos and a gap of at least 1.728 um).

The four pairs and their channels span 339.538 um, from 29.376 um to
368.914 um. The rest of the core width is split between a west gap of
27.216 um and an east gap of 28.958 um, the difference coming from the same
snapping.
The lookup request runs down the west gap to the pipeline, and the miss
request runs up the east gap from the miss table. Signals cross the macros
on M5 to M7, since the macros block M1 to M4.

South band
~~~~~~~~~~

The eight sketch and four tag memories stand in one row on the south edge of
the core, starting under the west end of the bank row. They form six
face-to-face pairs (MY west, R0 east), the candidate and victim copy of each
sketch row from west to east and then the tags. The faces of a pair are
8.488 um apart and the pairs 6.328 um (8.208 um and 6.048 um before the snap
to the grid). The row runs from 29.376 um to 212.264 um. The lookup, sketch
and admission logic sits north of the row and in its channels, facing the
memories' pins. The miss table takes the east part of the band, under the
miss pins. The APB bridge and register file sit by their pins on the south
edge east of the memory row.

Halos and blockages
~~~~~~~~~~~~~~~~~~~

Every macro has a halo of 2.16 um (eight rows) on each side. A soft
placement blockage covers the halo and the first 3.24 um of each bank
channel at both of its ends, so that cells stay out of the channel mouths
where the buses turn. The gap between two pairs of macros that stand
back to back has no rows, since its 1.7 um between the halos would hold no
register with its padding. Macros use orientations R0 and MY only. Tap
cells are placed every 25 um in each row, with the rows cut back round the
macros.

Placement keeps one free site on each side of every cell, which global
placement counts in its density and detailed placement enforces, to leave M1
and M2 pin access between abutting cells such as the miss table's registers.
Global placement reads the same layer derating as global routing (M2 0.5,
M3 0.4, M4 0.3, M5 to M7 0.25), so that its routability mode inflates the
cells where the router will be short of tracks. Both settings come from the
run record Placement with padding and the router's derating.

Pins
~~~~

Every signal pin is on M5, 0.024 by 0.240 um, centred on an M5 track at the
die edge. The pins of each group are spread evenly over their span.

.. list-table:: Pin groups, west to east
   :header-rows: 1
   :widths: 14 46 20 20

   * - Edge
     - Pins
     - Span (um)
     - Pitch (um)
   * - north
     - lookup request, then response and fill sideband (61 pins)
     - 3.16 to 28.38, over the west gap
     - about 0.41
   * - north
     - 128 data pins of each byte slice, ``resp_data`` and ``fill_data``
       interleaved byte by byte
     - over bank ``b`` and its half of the channel and pair gap
     - about 0.34
   * - north
     - miss request (40 pins)
     - 369.93 to 396.87, over the east gap
     - about 0.67
   * - south
     - clocks, resets, APB and scan (105 pins)
     - 218.70 to 393.87, east of the memory row
     - about 1.67

The exact order of both edges is given in Integration notes for the
embedding cache slice, section Pins. No pins are placed on the east and
west edges.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The block's supply pins ``VDD`` and ``VSS`` are
the M9 straps of the mesh.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 22 18 18 42

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - row
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps, down to the rails
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 4.32
     - straps joining the core straps and the memory grids to the mesh
   * - M8, M9
     - 1.6
     - 10.8
     - mesh, M9 straps being the supply pins
   * - macro rings, M5 and M6
     - 0.504, 0.544
     -
     - inside each macro's halo
   * - M5 over each macro
     - 0.12
     - 1.35
     - down to the macro's M4 supply pins
   * - M6 over each macro
     - 0.288
     - 2.7
     - across the macro to its ring, under the M7 straps

A macro's current rises from its M4 pin strips through the M5 and M6
straps over it to every M7 strap that crosses the macro or its ring, and
from there to the M8 straps, which are at most 5.4 um away. With the M7
pitch at 4.32 um, under the width of the narrowest macro (the two-port
memory's 8.36 um), each net has at least one M7 strap over every macro. The
straps over the macros and the M7 and mesh pitches are set by the static
drop at the memories (run record Power grid over the memories). The V6 and
V8 arrays use cut pitches of 0.078 and 0.114 um, because the default arrays
break the deck's cut spacing.

The core's M5 and M6 straps stop at the halo of each macro's grid. That halo
is the macros' placement halo (2.16 um) at the sides, and one row (0.27 um)
shorter above and below. The rows stop at the placement halo, so the last
row under the bank row has its ``VSS`` rail at y 66.96 um, on the halo's
edge. With the shorter grid halo the core's M5 straps cross that rail, which
has a via stack every 5.4 um, 74 along the die (``flow/pdn.tcl``). A grid
halo equal to the placement halo stops the straps one rail short and leaves
the rail without a via over two spans of 81 um under the banks (sign-off
record Sign-off, sixth whole run, section Cause of the VSS drop).

Clocks
------

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

``clk`` clocks the core and ``pclk`` the ``pclk`` side of the APB bridge.
The two are asynchronous. Every crossing between them goes through a
two-flop synchronizer (``erc_sync``) or is a held word qualified by one, and
is bounded by ``set_max_delay`` of one core period (1.25 ns). ``scan_mode``
is held by case analysis in both modes. The logic does not read it, because
the reset synchronizers need no test bypass (the resets stay under the
control of ``rst_n`` and ``presetn`` in test).

Clock gates are the kit's ICG behind ``erc_clock_gate``, with the test enable
on ``scan_en``, so every gate is open while shifting. They sit on each
response storage entry and output register, each fill buffer slice, each
miss-table entry, next-tag entry and issue FIFO slot, and the writable
registers. Their enables are decoded from flops, and no input port reaches a
gate enable.

Clock tree
~~~~~~~~~~

The tree is built by ``flow/cts.tcl`` with the procedures of
``flow/clock.tcl``, from a ``BUFx12f`` root and ``BUFx4``, ``BUFx6f`` and
``BUFx8`` buffers on M5 and above. The steps below follow the tree builder
in that order.

The memories need 50 ps of hold on about 3,900 inputs (266 on each data bank,
144 on each two-port memory). Their clock pins are therefore taken off the
register tree before the tree is built. Each memory then gets a ``BUFx12f``
of its own beside its clock pin, fed from the tree net that brings it 50 ps
ahead of the mean arrival at the registers that drive its inputs. That
covers most of the hold requirement without buffers, at a cost of 50 ps on
the paths that end at a memory input (about 1,000 ps of logic instead of
1,050 ps) and a gain of 50 ps on the paths that start at memory read data
(about 930 ps instead of 880 ps).

The tree builder gives each clock gate's output a tree of its own, a root
buffer and at least two branch buffers of the root's strength, however few
registers the gate has, and the median gate has 8 registers. Below each gate
with at most 32 registers the tree stage removes that tree and hangs the
registers on the gate's own net. The removed buffers crowded the miss table,
where most of the small gates lie (run record Clock tree of the frozen RTL
with small gated branches flattened). Each flattened gate is sized up, one
drive at a time from ``ICGx1`` to ``ICGx8DC``, until the clock slew at its
registers is at most 55 ps at the slow corner on placement parasitics. The
sign-off bounds clock slew at 60 ps at TT, and the 5 ps left cover the
difference between the estimate and the routed wires (same run record,
section Gate sizes by slew). A flattened gate loses its tree's delay, so its
clock input is aimed at the free tree net that brings its registers to the
median arrival of the others, with a ``BUFx4`` in front of a gate that still
lands more than 15 ps early.

A flattened gate's net was the root of the removed tree, and the builder
gives every root net its double-spacing rule. The tree stage gives each
flattened gate's net the default rule, because double-spaced nets among the
miss table's compare and select logic leave the router short of tracks (run
records Routing of the tree with delay buffers, and Routing with the default
rule on flattened gates and hold repair at global routing).

The builder balances each gated branch below its gate, but not the gates
against the free leaves. The port registers must arrive within the larger of
5% of the period and 30 ps (62.5 ps for ``clk``) of their mean, so the tree
stage then balances the heads of their branches (a branch's clock gate, or
the free leaf that drives it):

* A head whose port registers arrive on average more than 20 ps after the
  median port register of its clock is moved to an earlier net of the free
  tree, chosen by the model of the memory taps (a base and 0.65 ps for each
  um of wire), with a ``BUFx4`` in front of a head that lands more than 15 ps
  early. A tap below the moved cell itself is never taken, since that closes
  a loop (run record Balancing the port registers' branches, trial on the
  tree of the frozen RTL).
* A head whose port registers arrive on average more than 20 ps before the
  mean gets ``BUFx4`` delay buffers in front of it, one for each 20 ps beyond
  half the tolerance, and the arrivals are measured again after each of at
  most four rounds. Early heads are not aimed at later taps, because such
  moves change the load on their taps and did not converge (run records
  Clock tree of the frozen RTL with small gated branches flattened, and
  Delay buffers for early port branches).

Hold is then repaired at both corners with a 12 ps margin, with the ``HB``
delay cells allowed, and setup is repaired before and after it.
``scripts/port_skew.tcl`` reports the port registers' arrivals on the tree's
placement parasitics, as an aid to closing the tree. The sign-off's clocks
check judges them on the extracted final layout.

.. list-table:: Clock tree on the final layout
   :header-rows: 1

   * - Figure
     - Bound
     - Final layout
   * - Port registers of ``clk``, worst from the mean arrival, at SS, TT and FF
     - 62.5 ps
     - 44.4, 37.5 and 32.7 ps, at ``u_control.request_tag[4]``
   * - Clock slew at a register clock pin, worst at TT
     - 60 ps
     - 57.0 ps, at ``u_miss_table.g_next[27].tag[0]``

The final figures are from the sign-off record Sign-off of the current tree:
base revision, after the final stage's clock trim (below); before it the
spread at SS was 63.3 ps.

Routing and timing repair
-------------------------

The routed layout is made in two stages. The routing stage routes on the
estimates of placement and global routing, and the post-route repair stage
repairs on the extraction of that routing and routes again. The final stage
and the views are taken from the second (``5_4_repair``).

.. list-table:: Stages after the clock tree
   :header-rows: 1
   :widths: 22 24 54

   * - Stage
     - Command and database
     - Work
   * - Routing
     - ``make route``, ``5_route``
     - Global routing, slew, setup and hold repair on the global routes,
       detailed routing bounded at iteration 8
   * - Post-route repair stage
     - ``make repair``, ``5_4_repair``
     - Repair on the extraction of the routing stage's layout, detailed
       routing of every net again on the database's guides,
       threshold-voltage swaps

A closing stage (``make fix``, ``5_3_fix``) can run between the two with
``FLOW_FIX=1``. It repairs on the extraction and routes every net again
from fresh guides, and the post-route repair stage then repairs what that
second routing leaves with small margins. Release 1.1 was built that way.
The closing stage's routing took as long as the routing stage's (9,736 s on
the machine of the run record Routing stage of the current tree), so the
default flow leaves it out.

Hold repair
~~~~~~~~~~~

Every stage repairs hold with the ``HB`` delay cells in two passes
(``repair_hold`` in ``flow/setup.tcl``). The first pass may put a delay cell
only where the path through it keeps 150 ps of setup slack, and the second
takes what the first leaves with a margin of 100 ps. The margins are wide
because the resizer weighs a delay cell against the setup slack with the
cell's delay at the fast corner, which is about a third of its delay at SS.
With a small margin the closing stage put an ``HB4xp67`` (137 ps at SS) on
the worst setup path (to ``miss_key[16]``) for a hold shortfall of 0.74 ps
at ``miss_id[1]``, on another branch (run record Closing
stage: repair on the extracted layout and a second routing, section Hold
repair in two passes).

Routing stage
~~~~~~~~~~~~~

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with the
layer derating of placement. Slew and capacitance are repaired with 10%
margins, with ``scan_en`` and ``scan_mode`` free of their case values, and
setup on the global routes inside incremental mode, so that the placer's
moves are routed. Hold is repaired on the global routes with a 10 ps margin,
outside incremental mode, where the resizer routes each net that it changes,
so that the buffers are routed with the rest. The router runs to iteration 8
(``FLOW_ROUTE_ITERATIONS``), where its count stops falling (run record
Routing of the padded placement).

Post-route repair stage
~~~~~~~~~~~~~~~~~~~~~~~

The post-route repair stage (``flow/repair.tcl``) extracts the routed
layout in a session of its own, since extraction drops the router's patches
from the database that it reads. Nets that share their name with an
instance are renamed first (``flow/names.tcl``), so that their parasitics
are read. The stage estimates the placement parasitics and then reads the
SPEF for both corners, so that the resizer can estimate the nets that it
makes while every extracted net keeps its extracted figures. It then:

1. gives each register clock pin on an upper tree net (a net that also
   drives tree buffers) that sees more than 70 ps at SS a ``BUFx4`` clock
   buffer of its own at the register, 70 ps at SS being about 59.5 ps at TT
   against the sign-off's 60 ps;
2. repairs slew with a 30% margin and capacitance with 20%, with the scan
   enables free;
3. repairs hold with a 20 ps margin, in the two passes and then in a last
   pass with a 5 ps setup margin, since no later stage repairs hold;
4. legalizes only the new and resized cells, every other cell locked;
5. gives the changed nets guides by incremental global routing, unroutes
   every signal net and routes them again on the guides that the database
   holds, so that every net that the edits do not change keeps the topology
   that was extracted;
6. extracts the new routing and gives the driver of any net still over its
   slew limit the SLVT flavor of its cell (``flow/repair_swap.tcl``), which
   has the same layout and needs no routing.

The margins cover the routing of the new nets, which are estimated on
placement parasitics until then, and the small changes that routing again
makes to every other net. The router (``flow/repair_route.sh``) runs to
iteration 10 (``FLOW_REPAIR_ROUTE_ITERATIONS``), two more than the routing
stage's, because a late marker can stand through iterations 7 and 8 and
such late iterations take under a minute. Should it stop on a pin without
access point (``DRT-1231``), the pin's net loses its wires and the router
runs again, at most five times. A routing that kept the untouched wires, or
keep-outs at the memories' pin edges, did not serve (run record Post-route
repair stage: repair on the extraction of the closing stage's routing).

With ``FLOW_FIX=1`` the stage reads the closing stage's database instead,
and repairs with margins of 10%, 10% and 5 ps and without the clock-pin
step, for what that stage's second routing leaves. The closing stage
(``flow/fix.tcl``) makes the same edits with the margins above, gives the
default rule to each leaf clock net at one of the routing stage's markers,
and runs global and detailed routing of every net again as the routing
stage does.

Final stage
~~~~~~~~~~~

The final stage (``flow/final.tcl``) renames nets apart from instances,
and in the base revision trims the port registers' clock arrivals on the
extraction of the post-route repair stage's layout
(``flow/clock_trim.tcl``): the leaf clock buffer or clock gate of each port
register more than 57 ps after its clock's mean takes the next faster
flavor (R to L to SL), in at most three rounds. The flavors share one
layout, so no wire moves. The bound is 57 ps because the flow times the
clock path without the sign-off's 5% derate. The ECO revision changes no
cell and has no trim. The stage then writes the database, the netlist, the
abstract and the extraction.

.. list-table:: Timing of the final layout, ``func`` mode
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
   * - SS
     - +16.0 ps, ``l5_victim_way[1]`` to the read address of
       ``u_sketch.g_row[2].u_victim.u_ram``
     - +29.8 ps
   * - TT
     - +204.4 ps
     - +22.7 ps
   * - FF
     - +268.9 ps
     - +11.8 ps, the scan input of
       ``g_slice[1].u_data_slice.g_store[0].word[60]``

The router leaves
no violation on the final layout
and the ``shift`` mode has
+4.31 ns
of setup slack at SS (sign-off record Sign-off of the current tree: base
revision).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the ``pclk`` side of the
APB bridge. Both are active low. Each is asserted asynchronously and
released through its own synchronizer (``erc_reset_sync``, two flops with
asynchronous clear). Every other flop uses the synchronized reset
synchronously, so every other flop can be a scan flop. The four handshake
outputs (``lkp_ready``, ``fill_ready``, ``resp_valid``, ``miss_valid``) are
also ANDed with the synchronized core reset, which falls with ``rst_n``, so
that no transfer takes place at an edge at which the reset acts.

After ``rst_n`` is released, a clearing pass of 128 cycles writes address 0
to 127 of all twelve two-port memories with zeros, which makes every line
invalid and every counter zero. ``lkp_ready`` and ``fill_ready`` stay low
until it ends and ``STATUS.CLEARING`` is high meanwhile. The data banks are
not cleared, because no line is valid until a fill writes it.

The minimum reset lengths are stated in Interface of the embedding cache
slice, section Resets. They are derived as follows.

``rst_n``, 1,024 ``clk`` cycles
  The fabric's miss and fill channel is in the core reset domain and drops
  every outstanding request while ``rst_n`` is low. Its longest round trip
  is 1,000 cycles, so a reset at least that long also outlasts every fill
  that was already on its way back, and no fill for a request made before
  the reset can reach the slice after it. The figure is rounded up to
  1,024. The same length covers five ``pclk`` periods (50 ns, 40 ``clk``
  cycles). The ``pclk`` side sees the core reset through a two-flop
  synchronizer within three ``pclk`` edges, drops its request at the next
  edge and refuses the transfer at the one after. Five periods let that
  happen while the core is still in reset.

``presetn``, 3 ``pclk`` cycles
  At least one ``pclk`` edge falls inside the reset and clears the bridge's
  request. The request then stays low for at least two more ``pclk``
  periods, through the release, which is longer than the core side's
  synchronizer needs to see it fall and drop its acknowledge.

The core side of the bridge acts on a request only after it has seen the
request low since its own reset. A request that was already high when the
core left reset, and that the ``pclk`` side answers with ``apb_pslverr``, is
therefore never performed.

Sizes and margins
-----------------

Cell count and miss entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice was planned at 48,000 cells with 32 miss entries. The hand count
in Microarchitecture of the slice core, section Size, gave 45,300 cells with
14,560 flops at 32 entries. ``MISS_ENTRIES`` is the parameter that moves the
size most and is accepted from 16 to 48, so it was left open until the first
synthesis and then set to the accepted value that brings the count nearest
48,000.

.. list-table:: First synthesis by miss-table size (commit ``6645560``)
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
   * - 16
     - 52,172
     - 8,007
     - 13,188
     - 404
   * - 24
     - 53,889
     - 8,296
     - 13,748
     - 428
   * - 32
     - 54,476
     - 8,502
     - 14,284
     - 452

The counts are from ``flow/synth.tcl`` (run records First synthesis and the
miss-table size, and Sizing of the miss table), with the macros excluded.
Every accepted setting lies above the planned 48,000, so the smallest comes
nearest, and ``MISS_ENTRIES`` is 16, the RTL's default. An entry costs about
144 cells rather than the planned 250. The excess over the plan is mostly in
the sketch (about 18,200 cells against 10,500, from its eight owed-count read
ports and the update logic of its 512 owed counts) and in the data slices
(about 16,700 against 13,900, from the F2 merge). The frozen RTL's port
trace of the sustained workload was recorded after the setting and before
any restructuring for timing (section Trace comparison).

.. list-table:: Size, planned and measured
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Plan
     - Frozen RTL (commit ``9c53f55``)
   * - Cells after synthesis
     - 48,000
     - 53,407
   * - Cells on the final layout
     -
     - 66,671
   * - Cell area with scan flops
     - 8,300 um2
     - 9,107 um2
   * - Scan flops on ``clk``
     - about 14,400
     - 13,195, and the eight spare flops
   * - Scan flops on ``pclk``
     - about 80
     - 66
   * - Macros
     - 20, 25,715 um2
     - 20, 25,715 um2
   * - Die
     - about 397 x 173 um
     - 400.032 x 173.880 um
   * - North band
     - about 17.5 um
     - 18.60 um
   * - Utilization
     - 52% at the start
     - 51.9% at the start, 54.5% on the final layout (fill cells not counted)
   * - SLVT cells
     - at most 28%
     - section Vt mix

The cell area with scan flops is that of the floorplan of the frozen RTL
(run record Clock tree on the frozen RTL), the scan flop counts are from
the placement in run record Synchronizer flops off the scan chains, and the
other figures of the last column are from the sign-off record Sign-off of
the current tree: base revision.

Miss throughput
~~~~~~~~~~~~~~~

An entry is held from the moment that ``lkp_ready`` reserves it for a lookup
until its fill has committed and the free count shows it again. With every
lookup missing, the fabric taking each request at once and returning the
fill ``R`` cycles after the request's transfer, an entry is estimated to be
reused every ``R + 16`` cycles. The 16 cycles are the lookup's way to L5 (six
cycles from the reserving edge to the allocating commit), the miss request's
way out (two), and the fill's two slots from its transfer to its commit and
the next reservation (eight). The sustained rate is therefore about
``MISS_ENTRIES / (R + 16)`` misses a cycle.

.. list-table:: Sustained all-miss rate at R = 400 cycles
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Estimate, misses per 1,000 cycles
     - Measured
   * - 16
     - 38
     - 36
   * - 32
     - 77
     -
   * - 48
     - 115
     -

The measured figure is ``miss_lookups_per_kcycle`` of the workload run
(``test=workload``, commit ``2c8f56e``), which counts the lookups of a
2,000-cycle window with a 400-cycle fabric. Its port trace shows each entry
reused every 419 cycles (ID 0 is requested at cycles 1,221, 1,640 and
2,059), three more than the estimate. The fabric's fill is transferred 401
cycles after its request, and the lookup that takes a freed entry waits two
cycles in the request register while the next fill's two slots enter,
because the fills of one round arrive eight cycles apart. The entries are
reused in rounds of 16 lookups, so the window holds 73 lookups rather than
the 76 of an even rate, and the run reports 36.

``fill_ready`` rises again only when the previous fill's last slot
commits, so the slice takes at most one fill every eight cycles (125 per
1,000 cycles). With the two-cycle wait behind the next fill, the entries
are reused every ``R`` + 18 cycles on average. A single entry's next miss
request may come sooner or later after its fill, since a lookup takes the
lowest free entry. At 48
entries and ``R`` = 400 that allows at most 48 misses every 418 cycles (115 per 1,000 cycles), with the fill port busy 92% of the time, and
every cycle that a fill waits for the port adds to ``R`` and lowers the rate
further.

Response path and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The response path holds nine responses, seven in storage and two in output
registers, and the credit counter starts at nine. A lookup's credit is taken
when ``lkp_ready`` is loaded, one edge before the transfer, and comes back in
the cycle after its response leaves, so one credit serves one lookup every
eight cycles. Eight credits keep ``lkp_ready`` high at every edge with every
lookup hitting, and the ninth is held by ``fill_ready`` while it is high.
Because the live ``resp_ready`` only toggles the select flops that choose
between the two output registers, a response can leave at every edge and no
credit is spent on a registered ready. The credit rules are in
Microarchitecture of the slice core, section Slot arbitration.

Hit latency is six cycles from the transferring edge to the first edge at
which ``resp_valid`` is high, within the seven allowed. The workload run
measures 1,000 lookups in a 1,000-cycle all-hit window and a longest
uncontended hit latency of 6 cycles. After a full stall, the first lookup is
transferred at the second edge after the first edge at which ``resp_ready`` is
high. The back-pressure run measures 500 lookups in the 500 cycles that start
30 cycles after ``resp_ready`` returns high, and 500 responses per 1,000
cycles with ``resp_ready`` high at every other edge, so every edge with ready
high transfers a response. All three are from commit ``2c8f56e``.

Port budgets
~~~~~~~~~~~~

Each interface's budget applies to both directions of its handshake, and
counts from the mean clock arrival at the port registers. A core cycle
leaves about 1,150 ps after the 40 ps setup uncertainty and about 60 ps for
the 5% derate. Every port is registered at the boundary, and the register
sits under its pin.

.. list-table:: Port budgets in ``func`` (SS, 0.63 V)
   :header-rows: 1
   :widths: 14 12 16 58

   * - Interface
     - Outside
     - Left inside
     - Inside path
   * - lookup
     - 500 ps
     - 650 ps
     - Pin to the request register. ``lkp_ready`` flop through the reset
       AND to the pin.
   * - fill
     - 680 ps
     - 470 ps
     - Pin to the fill buffer and fill ID register, captured while the
       ``fill_ready`` flop is high. ``fill_ready`` flop through the reset
       AND to the pin.
   * - response
     - 560 ps
     - 590 ps
     - ``resp_ready`` to the eight slice select flops and the 2-bit read
       count along the north band, about 240 ps with 150 ps of wire. Output
       register through the select multiplexer to ``resp_data``, about
       180 ps.
   * - miss
     - 625 ps
     - 525 ps
     - ``miss_ready`` to the 45 flops of the miss output register, FIFO
       read pointer and ``sent``, about 145 ps. Output register to the pins.
   * - APB
     - 5 ns
     - 4.2 ns
     - On ``pclk`` (10 ns, 300 ps uncertainty). Pins to the bridge's held
       words and back.

The inside estimates are those of Microarchitecture of the slice core,
section Timing summary. The tightest margin is the fill input, where the
fill buffer must lie within reach of its pins, which the byte slicing of
the north band provides. The scan ports and the ``shift`` mode have budgets
of their own, derived in section Scan.

The sign-off times every port against these budgets on the extracted final
layout. There the worst output path has +95.2 ps of setup slack at SS, at
``fill_ready``, and the worst input path, from ``resp_ready`` to
``g_slice[7].u_data_slice.select``, has +53.7 ps (sign-off record Sign-off
of the current tree: base revision).

IR drop
~~~~~~~

The static drop on each rail (``VDD`` and ``VSS``) is limited to 3% of the
nominal supply of 0.70 V, which is 21 mV a rail. The nominal voltage is the
basis because the sign-off's IR check solves the drop with the rails at
0.70 V, the supply of the typical corner at which it takes the power, and
states the percentage against it. The slow corner's 0.63 V is the nominal
less the supply's 10% tolerance, and the block's drop is part of that
tolerance, so it is not a second basis for the limit. The 3% covers the
drop from the block's M9 supply pins to every cell and macro pin. The chip's
own drop to those pins is outside it and must be budgeted at the chip level
within the same tolerance.

.. list-table:: Macro load (estimates)
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - Data bank
     - 8
     - 12 mW
     - 96 mW
   * - Two-port memory
     - 12
     - 3 mW
     - 36 mW

The macros draw 132 mW by these estimates. The sign-off takes the memories'
power from their Liberty at the sustained workload instead, which is
higher: 14.3 mW a data bank and 7.4 mW a two-port memory at the typical
corner (sign-off record Sign-off, first whole run). The grid over the macros
(section Routing and power grid) is sized for those figures. The cells'
share of the load comes from the power of the same workload on the final
netlist.

.. list-table:: Static drop on the final layout
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
     - Place
   * - ``VDD``
     - 21 mV (3%)
     - 5.45 mV (0.78%)
     - ``clkbuf_memory_9`` at (43.2, 33.75)
   * - ``VSS``
     - 21 mV (3%)
     - 5.53 mV (0.79%)
     - ``clkbuf_memory_9`` at (43.2, 33.48)

The block draws
221.5 mW, of which the memories 203.8 mW
on the sustained workload. The figures are from the sign-off record
Sign-off of the current tree: base revision.

Vt mix
~~~~~~

At most 28% of the cells may be SLVT, which is 13,440 cells at 48,000. The
flops alone are about a quarter of the cells, so flops and clock buffers
are not SLVT, except the leaf clock buffers that the final stage's clock
trim swaps (two on the current layout), and SLVT is kept for the logic of the paths that need it
(the admission loop, the L3 victim guess and the port paths). Synthesis
chooses no SLVT cell, and the SLVT cells of the layout are those that the
repair stages choose, among them the post-route repair stage's swaps, and
the final stage's trim. The
final layout holds 251 SLVT cells of 66,844 (0.4%), two of them the
final stage's trimmed leaf clock buffers
(``scripts/vt_share.tcl``, sign-off record Sign-off of the current tree:
base revision).

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Target
   * - ``clk``
     - 1.25 ns (800 MHz) in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - 10 ns (100 MHz) in both modes, asynchronous to ``clk``
   * - Setup corner
     - SS, 0.63 V, 100 C, maximum RC, 5% on-chip variation, memories 10%
   * - Hold corners
     - SS and FF (0.77 V, 0 C)
   * - Setup uncertainty
     - 40 ps on ``clk``, 300 ps on ``pclk``
   * - Hold uncertainty
     - 8 ps
   * - Input delay
     - lookup 500 ps, fill 680 ps, ``resp_ready`` 560 ps, ``miss_ready``
       625 ps, APB 5 ns
   * - Output delay
     - response 560 ps, miss 625 ps, ``lkp_ready`` 500 ps, ``fill_ready``
       680 ps, APB 5 ns
   * - Clock crossings
     - ``set_max_delay`` 1.25 ns each way between ``clk`` and ``pclk``
   * - Vt mix
     - SLVT at most 28% of cells
   * - Starting utilization
     - 52%
   * - Static IR drop
     - 3% a rail, 21 mV of the nominal 0.70 V
   * - Hit latency
     - at most 7 cycles, port to port, without contention
   * - Hit throughput
     - one lookup and one response per cycle (1,000 per 1,000 cycles)

Restructuring for timing
------------------------

The second placement of the complete RTL, with fan-out trees and
timing-driven placement, ended at -168.9 ps, and all 21 failing endpoints lay
on one path. It ran from the fill entry through the tag commit and the hash
of the victim key to the victim read address and the owed-count select, and
ended at ``u_sketch.victim_owed4`` (run record Placement with fan-out trees
and timing-driven placement). The RTL was then restructured in the steps
below. Each moves work one stage earlier so that the long paths start from
flops, and none changes what is seen at the ports.

.. list-table:: RTL changes for timing
   :header-rows: 1
   :widths: 34 10 38 18

   * - Change
     - Commit
     - Effect
     - Cells
   * - The fill entry's key, way, head, length and admitted bit are
       registered at every edge instead of selected from ``fill_entry`` in
       the cycle of use.
     - ``66c1d64``
     - Worst ``fill_entry`` path to the victim owed counts from -1,107 to
       -796 ps, bank write data from -407 to -305 ps.
     - 52,172 to 51,491
   * - The sketch indices of every way's rebuilt key are hashed in L2 and
       registered with the L3 view, so the L3 guess only selects them. The
       victim owed counts are read in L4 from registered indices, with the
       lookup's own halving taken back, so owed counts saturate at 7.
     - ``68d19ba``
     - Worst path from -796 to -336 ps, victim copy address from -541 to
       -204 ps, ``victim_owed4`` off the list.
     - 51,491 to 54,443
   * - Every set and tag compare between stages is registered one stage
       ahead of its use, and the way tag compares are made once on the L2
       view and carried with it.
     - ``f3e2cf8``
     - Victim copy address from -204 to +153 ps, ``victim_index4`` from
       -189 to +169 ps.
     - 54,443 to 53,308
   * - The response data register takes the fill buffer in L4 for F2 and
       replays, the storage head is one-hot, and the empty flag that selects
       the output registers' input is registered.
     - ``d80eeff``
     - Storage head to output registers from +436 to +570 ps, the L5 stage
       flop's paths to the storage and output words removed.
     - 53,308 to 53,474
   * - The tags register their own L5 qualifiers in L4 from their own
       outcome instead of reading the control unit's stage flops.
     - ``9c53f55``
     - Placed at SS, stage flops to the victim copy address from +19 to
       +193 ps, worst register-to-register path in the core +118 ps.
     - not recorded

The figures are those recorded with each commit. The first four are from
unsized static timing of the synthesized netlist at SS, and their cell
counts from the same synthesis, which differs slightly from the flow's
(53,376 cells at ``f3e2cf8``). The full flow on the RTL of ``f3e2cf8``
placed with no setup violation, at +14.6 ps and then +46.2 ps once the scan
chains were run back to their south pins (run record Placement after the
RTL's victim and fill restructuring). The rules that these changes follow
are part of Microarchitecture of the slice core.

Every step kept the workload exact: each change matched the port trace
recorded on the frozen RTL in every transfer (section Trace comparison).

Scan
----

Every flop except the reset synchronizers and the data synchronizers is
replaced by a scan flop (``SDFHx1``, which has only an inverted output, so
every link of a chain inverts). The synchronizer flops stay plain flops off
the chains, so no chain can end on a synchronizer's first stage. They are
found by hierarchy. Before the design is flattened, synthesis names every
flop of each ``erc_sync`` and ``erc_reset_sync`` copy after its instance
path and register (``u_apb_bridge.u_request_sync.q_reg``) and lists the ten
flops that it maps. The floorplan step keeps exactly those flops plain, and
stops if a listed flop is missing or is not a flop. Chains are stitched by
placement. Chains 0 to 7 take eight strips of the core from west to east,
and each runs north up the west half of its strip and back south down the
east half, with the flops of one clock leaf kept together. Both ends then
lie near the scan pins on the south edge, and few links cross between the
gated and free branches of the clock tree.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops, planned
     - Flops at placement
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - about 1,800 each
     - 1,650 or 1,651 each, 13,203 in all with the eight spare flops
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - about 80
     - 66, the ``pclk`` side of the APB bridge without its synchronizers

The counts are those of the placement in run record Synchronizer flops off
the scan chains. The clock tree stage links each chain again leaf by leaf
and keeps its flops, so the counts hold on the final layout.

``scan_en`` selects shift, opens every clock gate and holds every memory
enable off. In the RTL ``scan_out`` is tied low, and the chains are added
in the flow after synthesis.

Scan port budgets
~~~~~~~~~~~~~~~~~

In ``shift`` both clocks run at 10 ns. Shift data changes once a period, so
``scan_in`` and ``scan_out`` take half of the shift period each (5 ns), and
the tester has the other half. The tile's interfaces keep their functional
budgets in ``shift``, which are tighter in absolute terms, so that no port
is held to a looser budget in one mode than in the other. In ``func`` the
chains carry no data and their ports only have to be timed, so each takes
half the period of its chain's clock. Every minimum delay is 0, and every
output in ``shift`` drives the tester's 10 fF.

.. list-table:: Port budgets of the scan ports and the shift mode
   :header-rows: 1
   :widths: 30 22 22 26

   * - Ports
     - ``func``
     - ``shift``
     - Reason
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 625 ps
     - 5 ns
     - half of the ``clk`` period in each mode
   * - ``scan_in[8]``, ``scan_out[8]``
     - 5 ns
     - 5 ns
     - half of the ``pclk`` period
   * - lookup, fill, response, miss
     - 500, 680, 560, 625 ps
     - as in ``func``
     - no budget is loosened in ``shift``
   * - APB
     - 5 ns
     - 5 ns
     - half of the ``pclk`` period

The budgets count from the mean clock arrival at the port registers, as in
``func``. Each chain runs up one half of its strip and back down the other,
so that both of its ends lie by the scan pins and the chain's port paths
stay short (run record Placement after the RTL's victim and fill
restructuring, section Chain order).

ECO
---

The base revision admits a miss on a strictly greater estimate. The ECO
revision also admits a tie when the candidate's table (``key[31:24]``) is at
or below a limit held in a new register:

.. list-table:: Register added by the ECO
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x014
     - ``TIE_LIMIT``
     - RW
     - 0
     - Bits 7:0: highest table ID whose ties are admitted.

The limit resets to zero, so in the ECO revision ties in table 0 are
admitted from reset. ``SLICE_ID`` reads 0x4552_4302 in the ECO revision. A
write to ``TIE_LIMIT`` applies to every lookup transferred after the write's
APB transfer has ended, and the old or the new value may apply to a lookup
transferred while it is in progress.

The new logic is an 8-bit compare of the L5 key's table with the limit, an
equality compare of the two estimates, and an AND of the two ORed into the
last stage of the admission compare, where ``erc_admit`` already ends on the
greater-than term. All operands are L5 registers, so the new terms run
beside the counter path and add no pipeline flops. With the register's
decode, write enable and read path this is about 60 gates and eight flops.
The base RTL holds no logic for it.

The ECO is applied after netlist freeze, as a script on the routed database
of the base revision, with its RTL change kept as a patch that is applied to
a copy of the RTL. From release 1.1 it connects spare cells that the base
revision carries, and changes only metal and vias: every cell of the base
keeps its place and master, and the macros, pins, clock tree, scan chains
and power grid stay as they are. In release 1.0 it added 100 cells and
resized 16, within a budget of 150 added or resized cells and 400 moved. The
ECO revision has its own sign-off configuration with the same limits, a list
of what must stay frozen and its own targets.

Spare cells
~~~~~~~~~~~

From release 1.1 the two revisions share every base layer, and the ECO
revision is a change of metal and vias alone. The base revision carries
the tie rule's spare cells for it, and they serve the ECO revision and
nothing else. The list starts from the cells of the ECO revision of release
1.0 (eight flops and 89 gates, in the flavors that its repaired layout ended
with) and adds one more of each gate type in each group, four buffers that
keep the compares off the estimate registers, and buffers and hold cells for
repair. The flops are exactly the register's eight, since every further
flop would be a clock sink and a chain link beside the thinnest hold and
port-register margins.

.. list-table:: Spare cells of the base revision (``flow/tie_rule.tcl``)
   :header-rows: 1

   * - Group
     - Placed at the centre of
     - Cells
     - Use in the ECO revision
   * - ``limit``
     - ``reg_write_data[7:0]``
     - SDFHx1 (SLVT) x8, INVx3 (SLVT) x9, OAI22x1 x9, AND5x1 x3, AND4x1 x3,
       NOR2x1 x2, INVx1 x3, AND2x2 x4, NAND2x1 x4, OR2x2 x3, HB1xp67 x4,
       BUFx2 x2 (LVT)
     - ``TIE_LIMIT`` flops, their hold gates, the limit's inverters and the
       address decode
   * - ``readback``
     - ``u_apb_bridge.read_hold[7:0]``
     - AO22x1 x2, AO211x2 x2, AO21x1 x7, AND2x2 x2, HB1xp67 x2 (LVT)
     - read-back of word 5 and its error term
   * - ``table``
     - ``l5_key[31:24]``
     - NOR2x1 x9, XOR2x1 x8, AO21x1 x7, AND2x2 x5, AOI21x1 x2, BUFx4f x2,
       BUFx2 x1 (SLVT)
     - compare of the table with the limit, and the buffer to the join
   * - ``estimate``
     - ``l5_candidate_estimate[3:0]``
     - BUFx2 (SLVT) x5
     - the estimate's bits for the equal compares
   * - ``row0`` to ``row3``
     - that row's four bits of ``l5_victim_counts``
     - XNOR2x1 (SLVT) x5 each
     - bit compares of the estimate with the row's counter
   * - ``equal``
     - the estimate and counter registers
     - AND4x1 x5, OR4x1 x2, BUFx2 x1 (SLVT)
     - the equal term
   * - ``join``
     - the gate that ends the admission compare
     - AO21x1 x2, BUFx2 x1 (SLVT)
     - the join with the compare's end

There are 139 spares, 87 of them SLVT. Each has a ``TIELOx1`` of its own
that holds every input it has left free, and every output is open. The
placement stage puts them in after global placement, at places found by
query from the registers' synthesized names and from the structure of the
admission compare, and the detailed placer legalizes them. The gates are
``dont_touch``, so that no repair sizes or removes them. The flops are left
free, because the tree builder stops on a ``dont_touch`` sink, and they go
in before the scan chains are stitched, so that the clock tree is built
with them and each is a link of a chain, with its data input tied.

The floorplan counts the spares with their tie cells (23.6 um2) beside the
synthesized cells, 9,131 um2 in all. The die height is rounded to a whole
number of 0.54 um rows, which takes up to about 167 um2 of further cells
before it moves, so the die stays 400.032 by 173.880 um.

In release 1.0 the tie term took the path through the admission compare's
end from +116.6 ps to -33.0 ps at SS, and only threshold-voltage swaps of
base cells mended it. The ECO revision can now swap nothing, so the base
flow repairs paths through the compare's end to a setup margin of 150 ps
(``admission_margin``, a ``set_max_delay`` through that net read by the
repair steps of the placement, tree, routing, post-route repair and (when it
runs) closing stages; sign-off's constraints are unchanged). A trial of the ECO on the
tree stage's database with unbuffered estimate compares showed where the
cost lies: the four compares on each estimate bit, 9.4 fF on the register's
output with their wire, took 65.8 ps at the register and 26.9 ps at the
inverter after it, and the join 27.4 ps, so the path fell from +139.3 to
+22.8 ps on the placement estimate. The estimate's buffers and the row
groups keep that load off the loop's start registers.

The trace comparison of the two revisions (``scripts/eco_trace_compare.sh``)
runs the base and the ECO testbenches on the same workload, with
``TIE_LIMIT`` at its reset value and at 255. On the current tree the traces
are equal at the reset value (5,914 transfers, since the workload has no
tie in table 0), and at 255 every difference up to where the lookup streams
part is traced to a set that had an earlier tie admitted (run record
Sign-off of the current tree: ECO revision, section Own checks).

The ECO stage (``make eco-layout``, ``eco/eco.tcl``, ``eco/eco_route.sh``,
``eco/eco_route.tcl``, ``eco/eco_splice.py``, ``eco/eco_merge.tcl``,
``eco/eco_check.tcl``, ``eco/eco_markers.py``, ``eco/eco_repair.tcl`` and
``eco/eco_util.tcl``)
starts from the base revision's final database and its SPEF. It finds the
registers by their synthesized names and the end of the admission compare
by structure, as the placement stage does, and connects the spares group by
group, each type in index order: the ``TIE_LIMIT`` flops take their data
from the ``limit`` group's OAI22 gates, the read hold registers of the
bridge take theirs from the ``readback`` gates, and the join takes the
compare's end, in front of any repair buffer on it, and drives every load
that the end had; the stage stops if the end drives anything but the join
afterwards. An input that is
connected leaves its tie net. The stage then checks that no cell of the
base was added, removed, moved, flipped or given another master, times each
new net on a wire load of 0.21 fF per micron of its bounding box, and
unroutes only the nets whose pins changed. Those nets are routed in a
session of their own read from the edited DEF, in which every other signal
net is made a special net with its own wires as special wires, so that the
router keeps them and routes around them. Changed nets whose pins span
more than 100 um (``ECO_UPPER_NET_UM``: the eight ``TIE_LIMIT`` nets and the
within-limit buffer's net) take the clock nets' layers, M4 to M7 at 12 to
20 ohm/um, in global routing, since on M2 and M3 (46 and 36 ohm/um) the
far pins of a limit bit missed the slew limit by 0.2 ps at SS and a
metal-only ECO can size no cell. Should the router stop on a pin
without access point (DRT-1231), that pin's net is routed with the changed
nets in the next attempt. The routed nets are spliced into the edited DEF,
which is read into the stage's database. The router keeps only plain
spacing to special wires. Twice the default spacing for the routed nets on
M3 to M7 (``ECO_SPACING_LAYERS``, a non-default rule of the routing session
alone) is an option and off by default: on the current tree's final
database it left 2,280 router violations after the first iteration and 151
after two hours (sign-off record Sign-off of the current tree: ECO
revision). The
router's checker then runs on the stage's database with every net regular,
over one box around the routed nets, and reports the markers that touch a
routed net. Repair rounds follow, up to six (``ECO_REPAIR_ROUNDS``): each
marker at a routed net becomes a routing obstruction on its layer, which
the router keeps its plain spacing from, the obstructions of earlier rounds
stay, and the routed nets that the markers name are routed again, alone,
around every other net held on its wires. A round is kept only if the
checker then finds fewer markers at routed nets. A round can leave a short
that a later round clears, so the stage ends on the last database whose
markers at routed nets hold no short, since a short fails LVS where a
spacing marker fails only its rule. The markers that remain stay for
sign-off's routing and DRC checks to judge. The base revision's
final stage and stream then run on the ECO's build folder.

On the final database of the base of release 1.1 the stage connected 101
spares, changed 263 nets and routed them around 69,388 held nets; the
first attempt left four violations against held nets, and the second,
with those four nets routed too, ended at 0 (267 nets in all, 22 minutes
at 10.7 GB). Sign-off found no cell added, removed, resized or moved, no
change on the base layers, and setup at +41.8 ps at SS, but the router had
kept only plain spacing against the held wires, and 54 corner and
end-of-line spacing markers on M2 to M5 remain (sign-off record Sign-off
of the ECO revision, release 1.1). The checker's pass was added for them.
On the routing stage's database of the current tree it found 57 markers at
the routed nets after the first attempt, of the same rules and layers, and
named 40 held nets beside them. With those routed too, the second attempt
left 47 markers beside 40 other held nets, so the pass moves the markers
more than it clears them, and DR-21 stays open (routing record ECO trial
on the routing stage of the current tree).

On the current tree's final database the stage connected 101 spares,
changed 263 nets and routed them, the nine long ones on M4 to M7, around
69,245 held nets at 0 router violations; the checker found 69 markers at
routed nets, and the six repair rounds took them to 35, 21, 12, 4, 2 and
1, routing 41, 21, 18, 8, 4 and 3 nets again. Routing the held nets beside
the 12 markers left after round 3 as well, in a trial, took them to 27.
Sign-off found no cell added, resized or moved, no change on the base
layers and 263 nets rerouted, and passed equivalence, the gate-level
benches, timing (setup +16.0 ps at SS, hold +10.5 ps at FF) and slew
(312.3 ps at SS, on a pin of the base); it failed routing on the one
corner-spacing marker on M2 that the rounds left (sign-off record Sign-off
of the current tree: ECO revision with repair rounds). The stage's
routing once, without the rounds and on M2 and M3 for the long nets, had
left 51 corner-spacing markers and 17 DRC markers on M3, and two pins of
``eco_tie_limit_2_net`` at 320.2 ps (sign-off record Sign-off of the
current tree: ECO revision). An earlier layout of that run had joined the
tie term behind a repair buffer on the compare's end and failed
equivalence, which the join's check above now stops.

In release 1.0 the stage added its cells by the register file, the key
registers and the compare's end, legalized them, repaired what the new nets
missed and routed every signal net again. That changed the wires of 35,608
of 69,496 nets, and the join and the compare's loads took the path through
the compare's end from +116.6 to -33.0 ps at SS, which 16 threshold-voltage
swaps of base cells mended (+32.0 ps at sign-off, sign-off record Second
sign-off of the ECO revision).

The ECO revision's own checks (``ECO=1 scripts/own_checks.sh``) run the
base's on the ECO's layout and add a check of the supply wiring, macro
places, new flops' clock leaves and scan links against the base's final
database, with its faults, and the trace comparison of the two revisions
with its faults. From release 1.1 the ECO checks hold the clock network and
every chain equal to the base's, with no new sink and no new link. All 13
pass on the layout of the ECO revision of release 1.1, with 13,272 scan
flops on the nine chains and SLVT at 0.4% of 66,965 cells (sign-off record
Sign-off of the ECO revision, release 1.1). Three of those flops are the
data synchronizers' second stages, which the current flow keeps off the
chains, so its chains hold 13,269 (section Scan).

Verification
------------

The reference model is written in SystemVerilog from Interface of the
embedding cache slice, and the top-level testbench compares every response
and miss request with it. The message protocol and the pipeline are
model-checked in Murphi (section Model checking). The sign-off command runs
the testbench, coverage and mutants, and the project's own scripts cover
what it does not measure.

Testbench runs
~~~~~~~~~~~~~~

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``test=workload``
     - Sustained workload with a fixed seed and timing. An all-miss window
       with a 400-cycle fabric (``miss_lookups_per_kcycle``), an all-hit
       window (``hit_lookups_per_kcycle``, at least 1,000), isolated hits
       (``hit_latency_cycles``, at most 7), one hot key refused admission
       (``hot_key_lookups_per_kcycle``), and mixed traffic with halving and
       random back-pressure. Every transfer is written to the port trace,
       and its activity gives the power.
   * - ``test=random``
     - Random traffic against the reference model in eight segments of
       random mix, back-pressure, fabric delay and ``HALVE_PERIOD``, with
       stray fills and one core reset. Run with seeds 1 and 2.
   * - ``test=backpressure``
     - Long stretches of ``resp_ready`` low while hits and fills arrive,
       fills with 1, 4 and 16 requesters while every credit is taken, the
       miss table full behind a stalled fabric, then a full-rate window after
       ``resp_ready`` returns (``recovered_hit_lookups_per_kcycle``) and a
       window with ``resp_ready`` high at every other edge
       (``alternating_resp_per_kcycle``).
   * - ``test=hazards``
     - Back-to-back lookups to one set with every victim case of the
       pipeline: the DR-1 cases and hits on a line being replaced, shared
       sketch counters in each row (DR-2), ``HALVE_PERIOD`` lowered below
       the count (DR-14), halving between two sets, counter saturation, a
       pending victim, random same-set bursts, counted victims in each row
       after an admission and a refusal, a sweep of the pseudo-LRU
       replacement over every set, a sweep of the owed halvings over
       every sketch word, and halvings owed by one word of every row across
       a core reset.
   * - ``test=fills``
     - Fills with free, unsent and out-of-range IDs, a fill at the edge of
       its own miss request, a fill with the ID that a lookup at the same
       edge allocates, merges in each cycle before a fill for admitted and
       refused entries, fills into sets that lookups are reading, and long
       replays back to back.
   * - ``test=core_reset``
     - ``rst_n`` alone with lines pending and merges outstanding, an APB
       write and reads while ``rst_n`` is low, ``rst_n`` at random phases
       with ``lkp_valid`` and ``fill_valid`` high and an access in the first
       cycle after the clearing pass, and a fill of the longest round trip
       (1,000 cycles) requested just before a reset of 1,024 cycles.
   * - ``test=apb_reset``
     - ``presetn`` alone between transfers and in each cycle of a read and
       a write, and a transfer in the first cycle after it.
   * - ``test=reset_lengths``
     - Both resets at their minimum lengths, alone and together, in each
       cycle of an APB write during traffic.
   * - ``test=registers``
     - Every register field, unmapped and unaligned addresses, the status
       clear, each statistics counter cleared alone, and clearing writes
       that meet a stream of hits.
   * - ``test=ordering``
     - Register accesses against a lookup that waits behind a fill's
       replays. A fill with 100 requesters is followed by a hit at the
       seventh edge after it, and then by a ``HALVE_PERIOD`` write from 0
       to 1 and from 1 to 0, a clearing write to ``LOOKUPS`` and to
       ``HITS``, or a read of ``LOOKUPS``, each started after the hit's
       transfer and ended while the replays run. A write and a read with
       ``resp_ready`` held low must end with no response taken. The ECO
       revision adds a tie in table 5 transferred before a ``TIE_LIMIT``
       write from 0 to 255, which must be refused.

All eleven runs pass on both revisions (run record Register accesses behind
a fill's replays). At commit ``3ed48bc``
``signoff run signoff/erc_slice.toml --only lock,design,bench,coverage,mutants``
passes all eleven runs, covers 666 of 666 lines and 266 of 267 branches, the
one left being the saturation of the lookup count at 65,535, and catches 29
of 30 mutants, against a bar of 85%, and 20 of 20 control mutants. Of the
30 mutants one is proved equivalent, and the check sets aside a memory
enable held on under ``scan_en``, which no run checks. The one survivor is
an owed-count write address bit.

The owed-count survivor inverts the row bit of the reset write of one owed
count (row 3, word 43), so that this count keeps its value through a core
reset. The ``test=hazards`` run therefore leaves two halvings owed by word 43
of every row when ``rst_n`` falls, and decides admissions on that word before
and after the reset. Before the reset a candidate at 2 is admitted only over
a victim whose counter there was halved from 4 to 1, so halvings raised in
another row fail the run, as a copy of the sketch with that fault showed. No
run can catch the survivor itself. The clearing pass writes every counter of
the word to zero, a zero counter reads as zero whatever halvings it owes, and
the first lookup that reads the word writes it back with its owed count
cleared, so the stale count never reaches a port.

.. list-table:: Figures of the testbench at commit ``2c8f56e``
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - ``hit_lookups_per_kcycle``
     - at least 1,000
     - 1,000
   * - ``hit_latency_cycles``
     - at most 7
     - 6
   * - ``miss_lookups_per_kcycle``
     - about 38 at 16 entries (section Miss throughput)
     - 36
   * - ``hot_key_lookups_per_kcycle``
     -
     - 621
   * - ``recovered_hit_lookups_per_kcycle``
     - 1,000
     - 1,000
   * - ``alternating_resp_per_kcycle``
     - 500
     - 500

Trace comparison
~~~~~~~~~~~~~~~~

The workload run's port trace has one line per transfer, wide data as a
CRC. The reference trace in ``tests/cases/workload_trace.txt`` was recorded
at commit ``5c46bb6``, after lookups went ahead of replays, and holds 5,914
transfers. Its first 3,487 transfers equal the recording of the frozen RTL
(commit ``5733749``, after ``MISS_ENTRIES`` was set and before any
restructuring for timing), which the restructuring for timing matched in
all 5,938 transfers. ``scripts/trace_compare.sh`` compares every later run
with the reference, and a single differing transfer fails.

Own checks
~~~~~~~~~~

``make signoff`` runs these after the full sign-off, on the final layout
(``scripts/own_checks.sh``). Each one is seen to fail on a bad input.

.. list-table:: The project's own checks
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - What it holds
     - Result on the final layout
   * - scan shift (``scripts/scan_shift``)
     - Traces every chain in the final netlist and shifts a pattern through
       it in Icarus with the kit's cell models. A copy with one link cut
       fails that chain alone.
     - pass: 9 chains, 13,264 flops
   * - four-state reset (``scripts/xcheck``)
     - From an all-unknown start, both resets at their minimum lengths, then
       traffic and APB accesses with every control output sampled each
       cycle. A netlist without ``rst_n`` at its synchronizer fails.
     - pass on both: 1,517 cycles, no control output unknown after the clearing pass
   * - floorplan (``scripts/check_floorplan.tcl``)
     - Outline, utilization with fill cells left out, halos, pin sides and
       order, bank pairing, supply pins, scan chains, synchronizer flops
       (plain and on no chain, as synthesis lists them) and routing layers.
       A faulty database fails on each of its faults, among them a
       synchronizer flop made a scan flop at the head of chain 0.
     - pass (utilization 54.5%), at the utilization of section Sizes and margins
   * - SLVT share (``scripts/vt_share.tcl``)
     - SLVT share of the standard cells, fill cells left out.
     - The share of section Vt mix
   * - trace comparison
     - The workload trace, as above.
     - pass: 5,914 transfers equal

The results are from the sign-off record Sign-off of the current tree:
base revision (10 of 10 passed), whose layout places 13,269 chain flops,
the eight spare flops among them, and no synchronizer flop on a chain
(section Scan).

The sign-off's clocks check holds the port registers' arrivals to the
larger of 5% of the period and 30 ps of the mean on the extracted final
layout, so the project has no check of its own for that bound.
``scripts/port_skew.tcl`` reports the same figures for the clock tree stage,
where only placement parasitics exist, as an aid to closing the tree.

Model checking
--------------

The message protocol of the slice and its pipeline are model-checked in
Murphi with Rumur (Debian package ``rumur``). ``make model`` runs
``model/run_models.sh``, which translates each model, compiles the verifier
with ``cc -std=c11 -O2 -mcx16 -lpthread``, runs it on four threads under a
limit of five minutes, and then runs every seeded fault of both models, each
of which must stop on its own check. A run that errs, leaves a cover point
unreached or runs past the limit fails. The models are not run in CI, and
their output goes to ``build/model/``.

Each model has a constant ``FAULT``. At 0 it is the design. Any other value
leaves out one rule of the design, and the script requires the check listed
below to stop that variant, so every check is seen to fail on a bad design.
Cases named DR-1 and so on are rows of the Design review.

Message model
~~~~~~~~~~~~~

``model/protocol.m`` models the tile, the slice and the fabric as message
exchanges. The tile sends lookups with tags, never reusing a tag before its
response, and checks each response. The slice holds the tags, the miss
table with its requester lists through the next-tag table, the miss queue
in allocation order, the credits, the replay walk and the response queue.
Its pipeline is a first-in first-out window of operations between transfer
and L5, so lookups can merge after a fill has been taken and before its
second slot commits. The fabric takes miss requests and returns fills in any
order. It may also send a fill for a free, unsent or out-of-range ID at any
time. A core reset may happen once in a run. It empties the slice, drops the
fabric's outstanding requests (the channel is in the core reset domain) and
the pending responses, and the tile forgets its outstanding lookups.

The victim way and the admission are free choices of the checker, the
lowest invalid way being forced when there is one. The sketch and the
pseudo-LRU state are left to the pipeline model.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - keys, all in one set (symmetric)
     - 3
   * - ways
     - 2
   * - miss entries, IDs 0 to 2 with 2 out of range
     - 2
   * - lookup tags (symmetric)
     - 4
   * - operations between transfer and L5
     - 4
   * - response credits
     - 3
   * - core resets
     - 1

An unexpected message is an error: a response for a tag with no lookup, a
response with another key's row or the wrong hit flag, a hit response that
overtakes an older hit, a miss request for an entry that is not waiting, a
miss ID already outstanding at the fabric, a pending line without its
entry, a miss with no free entry, and a push into a full response queue.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Kind
   * - A key never holds two entries, nor two lines.
     - invariant
   * - A pending line's owner exists, has its key, is admitted and names the
       line's way, and an admitted entry owns its pending line.
     - invariant
   * - A valid line holds its own key's row.
     - invariant
   * - Every outstanding miss ID belongs to an issued entry of the same key.
     - invariant
   * - Every outstanding lookup is held in exactly one place (window,
       requester list, replay walk or response queue).
     - invariant
   * - Every lookup is answered (from every state, a state with no
       outstanding lookup can be reached without a reset).
     - liveness

The state after the reset equals the power-up state, so the liveness check
covers every reachable state without resets.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` models L1 to L5 cycle by cycle as Microarchitecture of
the slice core specifies them (sections Pipeline and Forwarding and
hazards). One rule is one clock edge, and each stage does its work for the
edge that ends it:

* L1: candidate sketch words read at edge 1, the lookup count advanced and
  the halving flag decided;
* L2: owed counts read from the flops, the last-write word and the live L3
  write forwarded, or the owed count raised when the L3 lookup halves;
* L3: increment, written word with the owed count cleared (or set to 1 when
  halving), halving of every other owed count, victim guess with the L5
  lookup's pseudo-LRU update and invalid-way replacement, F2's change to
  valid, the L4 lookup's possible update and invalid-way replacement, the
  own read with the own written word forwarded on a word match, the
  fall-back register, and the bank read through the match way of the L3
  view;
* L4: final victim way with the L5 lookup's known effects and the source of
  the victim counters (the L5 lookup's D path, the fall-back register or the
  own read);
* L5: admission compare and commit of tags, pseudo-LRU and miss table, and
  F2's valid write, free and replay count.

F2 writes the bank at its edge 3 with the admitted bit that the entry holds
in F2's L3. A sequential reference inside the model keeps the counters and
the lookup count in operation order. At L5 the candidate counters, the
halving flag, the final victim way, the victim counters and the admission
of every lookup are compared with it, a hit compares the row that it read
from the bank, and F2 compares its replay count with the entry's length.
Any difference is an error. Cover points require every forwarding path and
every victim source to be used.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets and ways
     - 1 by 4
     - 256 by 4
   * - keys
     - 6
     - 2^32
   * - sketch rows, words a row, counters a word
     - 2, 2, 2
     - 4, 128, 16
   * - counter width, owed count that reads as zero
     - 2 bits, 2
     - 4 bits, 4
   * - miss entries
     - 3
     - 16
   * - ``HALVE_PERIOD``
     - 0, 1 or 2, fixed in a run
     - 16 bits
   * - operations
     - up to 2 spaced, then 4 at any spacing
     - unbounded

.. list-table:: Key hash of the model (word, counter)
   :header-rows: 1

   * - Key
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - row 0
     - 0, 0
     - 0, 1
     - 1, 0
     - 1, 1
     - 0, 0
     - 1, 1
   * - row 1
     - 1, 1
     - 0, 0
     - 0, 1
     - 1, 0
     - 0, 1
     - 0, 0

Every pair relation occurs: a shared counter, a shared word with another
counter, and another word. Runs start from an empty set with the counters at
0, from keys 0 to 2 valid in ways 0 to 2 with the counters at 0 or 3, or
from keys 0 to 3 valid in ways 0 to 3 with the counters at any one level,
with the pseudo-LRU bits at zero and the miss table empty.

The model leaves these out:

* Tag-view and miss-table-match forwarding are taken as exact. Hit, merge
  and miss are decided at L5 from the tables as every older operation left
  them, which is what the L5 results of the microarchitecture are. The
  victim guess and the final victim way are modelled from the tables before
  the commits that they must anticipate.
* Replays change no state and are idle slots. Credits, the request
  register and the ready timing are in the message model. The stall rule is
  that a lookup enters only while the free entries outnumber the lookups in
  L1 to L5, which allows every spacing that the registered rule allows.
* The clearing pass and the resets, and a write of ``HALVE_PERIOD`` during
  traffic.
* Both sketch copies are one array, since every increment writes both at
  the same edge.
* Sequences longer than the window. Every hazard of the design is between
  operations at most four slots apart, and the window holds four of them
  back to back after any two spaced ones.
* The restructuring for timing, which came after the models. The model
  reads the victim owed counts at L3, and the RTL reads them in L4 after
  the lookup's own halving and takes that halving back. The model also
  computes the victim key's indices, the tag compares and the L5
  qualifiers where they are used, and the RTL registers them a stage
  earlier. These changes are covered by the testbench and the trace
  comparison, not by the model.

Results
~~~~~~~

The results are from one run of ``make model`` at commit ``f956304`` (Rumur
2025.02.02, four threads, on the shared 15-core machine under load). Run
times vary with the load. The models have not changed since.

.. list-table:: Model checking results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 128,000
     - 437,904
     - 3 s
     - no error, every cover point reached, liveness proved
   * - pipeline
     - 17,918,740
     - 27,944,809
     - 157 s
     - no error, every cover point reached

Neither model found a fault in the protocol or the pipeline as the
microarchitecture specifies them. The seeded faults below each stop on
their check, and their traces are the counterexamples of the rules they
remove.

.. list-table:: Seeded faults
   :header-rows: 1
   :widths: 10 36 12 42

   * - Fault
     - Rule left out
     - Case
     - Stopped by
   * - message 1
     - replay count read at L5 (taken when the fill is accepted)
     - DR-15
     - every outstanding lookup is held exactly once
   * - message 2
     - fabric channel reset with the core
     - DR-5
     - outstanding miss IDs belong to issued entries of the same key
   * - message 3
     - tags cleared after a core reset
     - DR-4
     - a pending line's owner exists and matches
   * - message 4
     - credit held by ``fill_ready``
     - DR-3
     - response queue overflow
   * - message 5
     - issued check at the fill's transfer (made at L5 instead)
     - found by this model
     - a valid line holds its own key's row
   * - pipeline 1
     - own written word forwarded into the victim read
     - DR-2
     - victim counter differs from the reference
   * - pipeline 2
     - possible update of the L4 lookup in the victim guess
     - DR-1
     - victim counters were never read
   * - pipeline 3
     - replay count read at F2's L5 (read at F2's L1)
     - DR-15
     - replay count misses a merged lookup
   * - pipeline 4
     - owed count raised when the L3 lookup halves
     - halving edge
     - candidate counter differs from the reference
   * - pipeline 5
     - victim counters from the L5 lookup's D path
     - second fall-back
     - victim counter differs from the reference
   * - pipeline 6
     - pseudo-LRU update of the L5 lookup in the victim guess
     - DR-1
     - victim counters were never read
   * - pipeline 7
     - invalid-way replacement of the L5 lookup in the victim guess
     - victim guess
     - victim counters were never read
   * - pipeline 8
     - invalid-way replacement of the L4 lookup in the victim guess
     - victim guess
     - victim counters were never read

Counterexamples and testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace is the sequence of a testbench case. Cycle offsets count edges at
which an operation enters L1, and "back to back" means consecutive edges.
The full set is keys A0 to A3 valid in ways 0 to 3 of one set S with victim
way 0, K and J are two more keys of S, and "three lines" is A0 to A2 valid
with way 3 invalid.

.. list-table::
   :header-rows: 1
   :widths: 10 54 36

   * - Trace
     - Sequence and expected outcome
     - Testbench case
   * - message 1
     - K misses and takes ID 0, K is looked up again, and the fill for ID 0
       is taken before the second lookup reaches L5. Both tags are
       answered.
     - ``test=fills``, merges in each cycle before the fill, 0 to 6 cycles
       ahead, for admitted and refused entries
   * - message 2
     - K misses, its miss request for ID 0 is taken, and ``rst_n`` is
       asserted. The fabric model drops the request, so no fill for it
       arrives after the reset, and a later miss that takes ID 0 gets its
       own row.
     - ``test=core_reset``, the 1,000-cycle fill before a 1,024-cycle
       reset, then K twice
   * - message 3
     - K misses and is admitted (pending), and ``rst_n`` is asserted. After
       the clearing pass K misses again, takes a new ID and is answered.
     - ``test=core_reset``, lines pending and merges outstanding at the
       reset, then the same keys again
   * - message 4
     - ``resp_ready`` is held low until every credit is taken, with an entry
       of two requesters outstanding. ``fill_ready`` stays low until a
       credit is free and no response is lost.
     - ``test=backpressure``, fills with 1, 4 and 16 requesters while every
       credit is taken
   * - message 5
     - In an empty slice K misses at edge k and will take ID 0. A fill with
       ID 0 is transferred at an edge from k+1 to k+4, before the miss
       request for ID 0, which the fabric takes at once. The early fill is
       discarded and counted (``FILL_ERRORS``, ``STATUS.FILL_ERROR``), and K
       is answered only by the later fill for ID 0.
     - ``test=fills``, a fill for an entry whose request has not been sent,
       and a fill with the ID that a lookup at the same edge allocates
   * - pipeline 1
     - Full set. K shares A0's counter in one row and misses with victim
       A0. The victim counters include K's increment, and the tie is
       refused.
     - ``test=hazards``, the DR-2 cases in each row, spaced and back to
       back, and the own-count victim cases
   * - pipeline 2
     - Full set. A0 hits, and K misses back to back behind it. K's victim
       is way 2.
     - ``test=hazards``, the DR-1 cases with A0 as the middle lookup
   * - pipeline 3
     - Three lines, counters at 3. A3 misses and is admitted into way 3.
       Four idle cycles later A3 is looked up again, and the fill for its ID
       enters in the next slot. The fill answers both lookups.
     - ``test=fills``, merges in each cycle before the fill
   * - pipeline 4
     - ``HALVE_PERIOD`` = 1, full set, every counter 1. A0 and A1 back to
       back. A1 counts after A0's halving, so its row-1 counter, in a word
       that A0 does not write, reads 1 and not 2.
     - ``test=hazards``, the halving pair (the second lookup is admitted
       only on halved counters) and the DR-14 case
   * - pipeline 5
     - Full set, every counter 0. K and J miss back to back, and K is
       admitted into way 0. J's victim is way 0 holding K, with K's
       counters after K's increment.
     - ``test=hazards``, the pending-victim cases
   * - pipeline 6
     - Full set. A0 hits, one idle cycle, then K misses. K's victim is way 2.
     - None yet. Only the same-set bursts of ``test=hazards`` and
       ``test=random`` can reach it, by chance.
   * - pipeline 7
     - Three lines, counters at 3. A3 misses (taking way 3), one idle cycle,
       then K misses. K's victim is the pseudo-LRU way 0, not way 3.
     - None yet. Only ``test=random`` can reach it, by chance.
   * - pipeline 8
     - Three lines, counters at 3. A3 and K miss back to back. K's victim
       is way 0.
     - None yet. Only ``test=random`` can reach it, by chance.

Decisions made in writing the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Decision and reason
   * - issued check
     - Made at the fill's transfer and carried with the fill. Made at L5, a
       fill for a free ID can be served with another row once that ID is
       allocated and sent while the fill is in flight (message 5). The
       microarchitecture makes the same choice.
   * - victim guess
     - Takes the L5 lookup's final pseudo-LRU update as well as the L4
       lookup's possible one. The plan named only the latter, and without
       the former the victim of a miss one idle cycle behind a hit is never
       read (pipeline 6).
   * - replay data
     - Taken from the fill buffer, because the line can be replaced by a
       younger admission while replays are produced.
   * - credits in the message model
     - Fewer than the tags (3 against 4). With as many credits as tags the
       tags alone bound the queue and the credit rule is never exercised.
   * - victim and admission in the message model
     - Free choices of the checker, so that the message model holds for
       every sketch state and pseudo-LRU state.
   * - one core reset a run
     - The reset returns the power-up state, so one reset reaches every
       state that more resets reach, and the liveness check is made on the
       states after it.
   * - miss entries in the pipeline model
     - Three. With two, the stall rule keeps at most two lookups in L1 to
       L5 and the three-lookup cases of DR-1 cannot occur.
   * - keys in the pipeline model
     - Six. With five, a refused miss into a full set leaves no second key
       to miss behind it, so the L5 lookup's victim way is never the
       fall-back.
   * - start states
     - Empty, three lines and a full set at uniform counter levels. Level 3
       saturates, which gives the ties and refusals that the fall-backs
       need, and three lines reach the invalid-way terms of the guess.
   * - stall rule
     - Free entries must outnumber the lookups in L1 to L5, which allows
       every spacing that the registered ``lkp_ready`` rule allows.
