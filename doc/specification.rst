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

The slice runs at 800 MHz in ASAP7. It holds about 48,000 cells and 20 SRAM
macros, and is implemented flat as one level. A second revision, which
admits ties for some tables, is made from the routed base design by a
functional ECO, and both revisions are delivered.

What is seen at the ports and registers is specified in Interface of the
embedding cache slice, and the cycle-level design of the core in
Microarchitecture of the slice core. This document gives the structure,
memories, floorplan, clocks, resets and the derivation of the main sizes and
margins.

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
for each sketch word) and pseudo-LRU bits (three for each set) are flops.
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

Outline
~~~~~~~

The core area is the synthesized cell area plus the 25,715 um2 of macros,
divided by the starting utilization of 52%. The die is a 2.3:1 rectangle,
long side north, whose core lies 2.16 um inside each edge. Die height and
width are rounded up to the placement grid. The planned cell area of
8,300 um2 (14,000 scan flops of 0.36 um2 and 34,000 other cells averaging
0.094 um2) gives a core of 65,400 um2 and a die of about 397 by 173 um. The
outline is computed from the first synthesized netlist and then fixed.

Bands
~~~~~

.. list-table:: Bands, south to north (planned outline)
   :header-rows: 1
   :widths: 18 16 66

   * - Band
     - Depth
     - Contents
   * - South band
     - about 65 um
     - Tag and sketch memories, lookup pipeline, admission, miss table, APB
       bridge and register file
   * - Bank row
     - 84 um, and the 2.16 um halo below it
     - The eight data banks in four face-to-face pairs, a gap at each end
   * - North band
     - about 17.5 um
     - Request register, fill buffer, response storage, output registers,
       miss output register, each cut into the eight byte slices under their
       own pins; the banks' north halo

The north band's depth is derived from its contents at no more than 45%
density, which leaves room for the cells to grow by up to a quarter between
the scan netlist and routing. It holds about 5,300 flops (fill buffer 512,
response storage 3,584, output registers 1,024, request register, miss
output register and response-queue control), about 1,930 um2 as scan flops,
and with their multiplexers and clock gates about 2,400 um2 in all. At 45%
over the 393 um core width that is 13.6 um of rows, and with the 2.16 um
halo of the banks about 16 um. The floorplan keeps at least 17 um and snaps
the bank row to the grid, which gives 17.5 um. The south band takes the rest
of the core.

Bank row
~~~~~~~~

Bank ``b`` lies under byte slice ``b`` of the north pins. The banks are
paired face to face. Bank ``2k`` is placed MY, with its pins facing east,
and bank ``2k+1`` is placed R0, with its pins facing west, so each pair's
pin edges share one channel of 14.26 um. The channel holds the fill merge,
the way multiplexer and the response data register of both banks (about
900 cells, 130 um2) in the 9.9 um of rows between the halos. That keeps
their density under 20% and leaves room for the hold repair of the banks'
532 inputs and for the M4 pin access, while more than 200 vertical tracks on
each of M3, M5 and M7 carry the 256 slice signals of the pair to the north
band. Back to back, two pairs stand 6.05 um apart (two halos and a gap).

The four pairs and their channels are 341 um wide. The rest of the core
width is split evenly between a west gap and an east gap of about 26 um
each. The lookup request runs down the west gap to the pipeline, and the
miss request runs up the east gap from the miss table. Signals cross the
macros on M5 to M7, since the macros block M1 to M4.

South band
~~~~~~~~~~

The four tag and eight sketch memories stand in one row along the south
edge, starting under the west end of the bank row, in six face-to-face pairs
(MY west, R0 east) with a channel of 8.21 um between the faces and 6.05 um
between pairs. The row ends about 211 um from the west edge of the die. The
lookup, sketch and admission logic sits north of the row and in its channels,
facing the memories' pins. The miss table takes the east part of the band,
under the miss pins. The APB bridge and register file sit by their pins on
the south edge east of the memory row.

Halos and blockages
~~~~~~~~~~~~~~~~~~~

Every macro has a halo of 2.16 um (eight rows) on each side. A soft
placement blockage covers the halo and the first 3.24 um of each bank
channel at both of its ends, so that cells stay out of the channel mouths
where the buses turn. Macros use orientations R0 and MY only. Tap cells are
placed every 25 um in each row, with the rows cut back round the macros.

Pins
~~~~

All north and south pins are on M5. The north edge follows the tile's port
order, west to east: the lookup request and the response and fill sideband
over the west gap, the interleaved response and fill bytes of slice ``b``
over bank ``b`` and its half of the channel, and the miss request over the
east gap. The south pins are spread from the east end of the memory row to
the east end of the core. The exact order of both edges is given in
Integration notes for the embedding cache slice, section Pins. No pins are
placed on the east and west edges.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The power grid has M1 and M2 rails along the
rows, M5 and M6 straps, M7 straps that join them to a coarse M8 and M9
mesh, and rings on M5 and M6 inside the halo of every macro, with M5 straps
over each macro that reach its M4 supply pins. The block's supply pins
``VDD`` and ``VSS`` are the M9 straps of the mesh.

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
miss-table entry and next-tag entry, and the writable registers. Their
enables are decoded from flops, and no input port reaches a gate enable.

The memories need 50 ps of hold on about 3,900 inputs (266 on each data bank,
144 on each two-port memory). Their clock pins are therefore taken off the
register tree before clock tree synthesis and connected after it to a tap
about 50 ps ahead of the leaf registers that drive them. That covers most of
the hold requirement without buffers, at a cost of 50 ps on the paths that
end at a memory input (about 1,000 ps of logic instead of 1,050 ps) and a
gain of 50 ps on the paths that start at memory read data (about 930 ps
instead of 880 ps). The hold buffers that remain are counted in the run
records.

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

The slice is planned at 48,000 cells. The count in Microarchitecture of the
slice core, section Size, is 45,300 cells with 14,560 flops at 32 miss
entries, within the error of a hand count. Each miss entry adds about
250 cells (its key, state and list pointers, compare and clock gate), so
``MISS_ENTRIES`` is the parameter that moves the size most. It is accepted
from 16 to 48. The first synthesis is counted at 32 entries, and
``MISS_ENTRIES`` is then set within 16 to 48 to bring the count nearest
48,000, and fixed. The port trace of the sustained workload is recorded
after that.

Miss throughput
~~~~~~~~~~~~~~~

An entry is held from the moment that ``lkp_ready`` reserves it for a lookup
until its fill has committed and the free count shows it again. With every
lookup missing, the fabric taking each request at once and returning the
fill ``R`` cycles after the request's transfer, an entry is reused every
``R + 16`` cycles. The 16 cycles are the lookup's way to L5 (six cycles
from the reserving edge to the allocating commit), the miss request's way
out (two), and the fill's two slots from its transfer to its commit and the
next reservation (eight). The sustained rate is therefore about
``MISS_ENTRIES / (R + 16)`` misses a cycle.

.. list-table:: Sustained all-miss rate at R = 400 cycles
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Misses per 1,000 cycles
   * - 16
     - 38
   * - 32
     - 77
   * - 48
     - 115

``fill_ready`` rises again only when the previous fill's last slot
commits, so the slice takes at most one fill every eight cycles (125 per
1,000 cycles). At 48 entries the fill port is therefore busy 92% of the
time, and fills that wait lengthen ``R`` and bring the rate a little below
the table's.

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
which ``resp_valid`` is high, within the seven allowed.

Port budgets
~~~~~~~~~~~~

Each interface's budget applies to both directions of its handshake, and
counts from the mean clock arrival at the port registers. A core cycle
leaves about 1,150 ps after the 40 ps setup uncertainty and about 60 ps for
the 5% derate. Every port is registered at the boundary, and the register
sits under its pin.

.. list-table:: Port budgets (SS, 0.63 V)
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
     - ``resp_ready`` to the select flops along the north band, about
       240 ps with 150 ps of wire. Output register through the select
       multiplexer to ``resp_data``, about 180 ps.
   * - miss
     - 625 ps
     - 525 ps
     - ``miss_ready`` to the 45 flops of the miss output register and FIFO
       read pointer, about 145 ps. Output register to the pins.
   * - APB
     - 5 ns
     - 4.2 ns
     - On ``pclk`` (10 ns, 300 ps uncertainty). Pins to the bridge's held
       words and back.

The inside estimates are those of Microarchitecture of the slice core,
section Timing summary. The tightest margin is the fill input, where the
fill buffer must lie within reach of its pins, which the byte slicing of
the north band provides.

IR drop
~~~~~~~

The static drop on each rail (``VDD`` and ``VSS``) is limited to 3%. The
budget is taken against the slow corner's supply of 0.63 V, which is the
nominal voltage of the kit's SS Liberty, so it is 18.9 mV a rail. Against
the typical corner's 0.70 V the same 3% would be 21 mV, so a grid that meets
18.9 mV meets both. The budget covers the drop from the block's M9 supply
pins to every cell and macro pin. The chip's own drop to those pins is
outside it and must be budgeted at the chip level.

.. list-table:: Macro load (estimates)
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Current each at 0.63 V
     - Total
   * - Data bank
     - 8
     - 12 mW
     - 19 mA
     - 96 mW
   * - Two-port memory
     - 12
     - 3 mW
     - 4.8 mA
     - 36 mW

The macros draw 132 mW, about 210 mA at 0.63 V. Each data bank's 19 mA
enters through its ring and the M5 straps over it, so every macro has a ring
on M5 and M6 joined to the mesh at each M7 strap that crosses it. The
cells' share of the load comes from the power of the sustained workload on
the final netlist.

Vt mix
~~~~~~

At most 28% of the cells may be SLVT, which is 13,440 cells at 48,000. The
flops alone are about 30% of the cells, so flops and clock buffers are
never SLVT, and SLVT is kept for the logic of the paths that need it (the
admission loop, the L3 victim guess and the port paths).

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
     - 3% a rail
   * - Hit latency
     - at most 7 cycles, port to port, without contention
   * - Hit throughput
     - one lookup and one response per cycle (1,000 per 1,000 cycles)

Scan
----

Every flop except the reset synchronizers and the data synchronizers is
replaced by a scan flop (``SDFHx1``, which has only an inverted output, so
every link of a chain inverts). The synchronizer flops stay plain flops off
the chains, so no chain can end on a synchronizer's first stage. Chains are
stitched by placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - about 1,800 each
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - the ``pclk`` side of the APB bridge, about 80

``scan_en`` selects shift, opens every clock gate and holds every memory
enable off. In the RTL ``scan_out`` is tied low, and the chains are added
in the flow after synthesis. A shift simulation through every chain is run
on the final netlist.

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
a copy of the RTL. It keeps the macros, pins, clock tree and power grid as
they are, and adds or resizes at most 150 cells and moves at most 400. The
eight new flops are placed on existing clock leaves near the register file
and joined to existing scan chains. Because no clock gate may be added,
their write enable is a multiplexer in front of each flop. Placement of the
base leaves room beside the admission compare and the register file for the
new cells. The ECO revision has its own sign-off configuration with the same
limits, a list of what must stay frozen and its own targets. The trace
comparison of the two revisions shows where they differ.

Verification
------------

The reference model is written in SystemVerilog from Interface of the
embedding cache slice, and the top-level testbench compares every response
and miss request with it. The message protocol and the pipeline are
model-checked in Murphi. The runs and the figures they give are these.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``test=workload``
     - Sustained workload. Prints ``hit_lookups_per_kcycle`` over an all-hit
       window (at least 1,000), ``hit_latency_cycles`` (at most 7),
       ``miss_lookups_per_kcycle`` over an all-miss window with a 400-cycle
       fabric, and the rate of a hot key that is refused admission. Its
       activity gives the power.
   * - ``test=random``
     - Random traffic against the reference model.
   * - ``test=backpressure``
     - Long stretches of ``resp_ready`` low while hits and fills arrive, a
       fill with several requesters while every credit is taken, the miss
       table full behind a stalled fabric, and the return to one lookup a
       cycle.
   * - ``test=hazards``
     - Back-to-back lookups to one set with every victim case of the
       pipeline, shared sketch words in each row, and ``HALVE_PERIOD``
       lowered below the count.
   * - ``test=fills``
     - Fills with free, unsent and out-of-range IDs, a fill at the edge of
       its own miss request, merges in each cycle before a fill, fills into
       sets that lookups are reading, and long replays back to back.
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic with lines pending, at random phases
       with ``lkp_valid`` and ``fill_valid`` high, with a fill of the
       longest round trip outstanding, and an access in the first cycle
       after the clearing pass.
   * - ``test=apb_reset``
     - ``presetn`` alone between transfers and in each cycle of a transfer,
       and a transfer in the first cycle after it.
   * - ``test=reset_lengths``
     - Both resets at their minimum lengths, alone and together, in each
       cycle of an APB write during traffic.
   * - ``test=registers``
     - Every register field, unmapped and unaligned addresses, the status
       clear, each statistics counter cleared alone, and clearing writes
       that meet a stream of hits.
