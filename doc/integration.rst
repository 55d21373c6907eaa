Integration notes for the embedding cache slice
===============================================

``erc_slice`` is a hard block of 400.032 by 173.880 um in ASAP7. It is
placed with its north edge against the gather-reduce tile that it serves,
and it talks to the fabric through the tile's miss and fill channel. The
ports and their behaviour are specified in Interface of the embedding cache
slice, and the block's design in Specification of the embedding cache
slice. These notes give what the chip around the block must provide, and
what it receives.

Revisions
---------

The block ships in two revisions. The base revision admits a miss into the
cache only when the candidate's estimate is strictly greater than the
victim's. The ECO revision also admits a tie when the candidate's table is
at or below the limit in the register ``TIE_LIMIT``. The ECO revision is made
from the routed base layout by a functional ECO that connects spare cells
of the base in metal, so the two revisions have the same cells in the same
places, fill included, and share every base layer, with the same pins,
outline, macros and macro places, power grid, clock tree and scan chains.
They differ only in the wires and vias of the nets that the ECO changes
(section Spare cells and the layers that differ). Release 1.0, in which the
ECO added and resized cells, is described in the sign-off record Release
1.0.

.. list-table:: What differs between the revisions
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base revision
     - ECO revision
   * - ``SLICE_ID`` (0x000)
     - 0x4552_4301
     - 0x4552_4302
   * - Address 0x014
     - Unmapped: an access ends with ``apb_pslverr``, has no effect and
       reads zero
     - ``TIE_LIMIT``, read and write
   * - Admission of a tie
     - Never
     - When the candidate's table (``key[31:24]``) is at or below
       ``TIE_LIMIT``
   * - Build folder and view names
     - ``build/erc_slice``
     - ``build/erc_slice_eco``
   * - Sign-off configuration
     - ``signoff/erc_slice.toml``
     - ``signoff/erc_slice_eco.toml``, with the same limits

Software tells the revisions apart by ``SLICE_ID``.

Spare cells and the layers that differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision carries 139 spare cells, each with a ``TIELOx1`` of its
own that holds its free inputs, and with open outputs. The ECO revision
connects 101 of them (the eight flops among them, which are scan-chain
links and clock-tree leaves in both revisions) and leaves the others as
they are. The table gives the cells of each group, the area that they are
placed within, and how many drive a load in the ECO revision. SL and L are
the SLVT and LVT flavors.

.. list-table:: Spare cells on the ECO revision's final layout (written by ``scripts/spare_list.tcl``)
   :header-rows: 1

   * - Group
     - Cells
     - Placed within x, y (um)
     - Driving a load
   * - ``equal``
     - AND4x1 SL x5, BUFx2 SL x1, OR4x1 SL x2
     - 104.8 to 106.5, 42.9 to 44.5
     - 5 of 8
   * - ``estimate``
     - BUFx2 SL x5
     - 97.0 to 98.1, 41.9 to 43.2
     - 4 of 5
   * - ``join``
     - AO21x1 SL x2, BUFx2 SL x1
     - 99.2 to 100.1, 45.9 to 46.4
     - 1 of 3
   * - ``limit``
     - AND2x2 L x4, AND4x1 L x3, AND5x1 L x3, BUFx2 L x2, HB1xp67 L x4, INVx1 L x3, INVx3 SL x9, NAND2x1 L x4, NOR2x1 L x2, OAI22x1 L x9, OR2x2 L x3, SDFHx1 SL x8
     - 296.1 to 309.1, 3.0 to 6.2
     - 39 of 54
   * - ``readback``
     - AND2x2 L x2, AO211x2 L x2, AO21x1 L x7, AO22x1 L x2, HB1xp67 L x2
     - 310.3 to 313.6, 4.3 to 6.8
     - 9 of 15
   * - ``row0``
     - XNOR2x1 SL x5
     - 63.9 to 63.9, 44.8 to 45.9
     - 4 of 5
   * - ``row1``
     - XNOR2x1 SL x5
     - 95.5 to 95.5, 43.7 to 44.8
     - 4 of 5
   * - ``row2``
     - XNOR2x1 SL x5
     - 118.6 to 118.7, 44.5 to 45.6
     - 4 of 5
   * - ``row3``
     - XNOR2x1 SL x5
     - 157.0 to 157.0, 41.0 to 42.1
     - 4 of 5
   * - ``table``
     - AND2x2 SL x5, AO21x1 SL x7, AOI21x1 SL x2, BUFx2 SL x1, BUFx4f SL x2, NOR2x1 SL x9, XOR2x1 SL x8
     - 206.4 to 214.4, 53.7 to 56.4
     - 27 of 34

The spare table is from the ECO layout of the sign-off record Sign-off of
the current tree: ECO revision with repair rounds. The two revisions' GDS
files were compared layer by layer, flattened, on the ECO layout before it
(``scripts/layer_diff.py`` on the layouts of the sign-off records Sign-off
of the current tree: base revision and Sign-off of the current tree: ECO
revision), which routed the same 263 nets without the repair rounds; the
later layout was not compared, and its sign-off found no change on the base
layers. Every layer of the cells, wells, implants and fill, M8, M9 and the
pin and label layers is the same in both (28 of 41 layers). The ECO
revision differs on the 13 routing layers M1 to M7 and vias V1 to V6, in
the wires of the nets that it routes again:

.. list-table:: Layers that differ between the revisions
   :header-rows: 1

   * - Layer (GDS)
     - Shapes that differ
     - Area that differs (um2)
   * - M1 (19/0), V1 (21/0)
     - 219, 620
     - 0.04, 0.20
   * - M2 (20/0), V2 (25/0)
     - 1,684, 2,780
     - 16.2, 0.90
   * - M3 (30/0), V3 (35/0)
     - 2,145, 1,603
     - 18.8, 0.69
   * - M4 (40/0), V4 (45/0)
     - 953, 349
     - 36.5, 0.20
   * - M5 (50/0), V5 (55/0)
     - 321, 297
     - 3.5, 0.23
   * - M6 (60/0), V6 (65/0)
     - 154, 12
     - 19.9, 0.012
   * - M7 (70/0)
     - 6
     - 0.37

The M1 differences are the via landings at the pins of the connected
spares and of the cells whose pins moved to new nets; no cell's own M1
differs, since the cells and their masters are the same.

.. list-table:: Register of the ECO revision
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
     - Bits 7:0: highest table ID whose ties are admitted. Bits 31:8 read
       as zero and are ignored on a write.

``TIE_LIMIT`` resets to zero with ``rst_n``, so the ECO revision admits ties
in table 0 from reset. No value of the register gives the base revision's
behaviour for table 0. A write applies to every lookup transferred after
the write's APB transfer has ended, and the old or the new value may apply
to a lookup transferred while it is in progress, as for ``HALVE_PERIOD``.

Tile
----

The tile drives the lookup request, takes the responses, and carries the
miss requests and fills between the slice and the fabric. It must keep
these rules.

* A lookup tag is never reused before the response of that tag has been
  transferred. The miss table links the requesters of a miss through a
  table indexed by ``lkp_tag``, so a reused tag corrupts that list and can
  lose or misdirect responses. At most 256 lookups can be outstanding.
* Every ``clk`` interface is valid/ready. The slice keeps its own ``valid``
  outputs and their payloads stable until the transfer, and its ``ready``
  outputs depend on no input except ``rst_n``. The tile may drop its own
  ``valid`` at any time.
* The tile and the wires outside the block keep within the port budgets
  below, in both directions of each handshake.

Fabric channel
--------------

The channel that carries miss requests to the fabric and fills back belongs
to the core reset domain of the slice.

* While ``rst_n`` is asserted, the channel drops every request that it holds
  from this slice and never returns a fill for one.
* The longest round trip, from the transfer of a miss request to the
  transfer of its fill, is 1,000 ``clk`` cycles. The nominal round trip is
  400 cycles, and the sustained miss rate is given for that figure in
  Specification of the embedding cache slice, section Miss throughput.
* Every miss request gets exactly one fill, with ``fill_id`` equal to the
  request's ``miss_id`` and ``fill_data`` holding the row of the request's
  ``miss_key``, in the byte order of ``resp_data``. A fill may be offered at
  the edge that transfers its request or later. Fills may return in any
  order.

A fill whose ID names no sent request is discarded and counted, and sets
``STATUS.FILL_ERROR``. The slice raises no other alarm for a fabric fault.
With 16 miss-table entries ``miss_id[5:4]`` are always zero.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``pclk`` (100 MHz) enter on the south edge. They need
no phase relation, and the slice synchronizes everything that crosses
between them. In scan shift both clocks run at 10 ns. ``pclk`` may be
stopped while no APB transfer is in progress. The core does not need it.

Each reset asserts asynchronously and is released through its own
synchronizer. While ``rst_n`` is low, ``lkp_ready``, ``fill_ready``,
``resp_valid`` and ``miss_valid`` are low, so no transfer takes place at an
edge at which the reset acts. After ``rst_n`` rises, a clearing pass of 128
cycles runs, and ``lkp_ready`` and ``fill_ready`` stay low until it ends, at
most 136 ``clk`` cycles after the release. While ``presetn`` is low,
``apb_pready`` and ``apb_pslverr`` are low.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 1,024 ``clk`` cycles (1,280 ns)
     - Outlasts the fabric's longest round trip, so that the channel, held
       in reset with the slice, drops every fill for a request made before
       the reset, and five ``pclk`` periods, so that the ``pclk`` side sees
       the core reset.
   * - ``presetn``
     - 3 ``pclk`` cycles (30 ns)
     - Lets the core side see the APB request fall.

The fabric channel must be reset with ``rst_n``, and the APB master with
``presetn``. A reset shorter than its minimum leaves the slice's behaviour
unspecified. An APB transfer that meets a core reset ends with
``apb_pslverr`` and has no effect, or ends normally, by the rules of
Interface of the embedding cache slice, section Resets, which also gives
the outcome of each reset for the traffic in flight. Both revisions have
the same resets and lengths, and ``TIE_LIMIT`` is a core-domain register
that ``rst_n`` clears.

Pins
----

Every signal pin is an M5 shape of 0.024 by 0.240 um on the north or south
edge, centred on an M5 track. No pins are placed on the east or west edges.
Buses run from bit 0 in the west to their top bit in the east. The order
below is that of the pin placement in ``flow/floorplan.tcl``, and the
positions are the pin centres of the base revision's final layout. The LEF
gives each pin's exact position, and the ECO revision's pins are the same.

.. list-table:: North edge, west to east (1,125 pins)
   :header-rows: 1
   :widths: 8 58 34

   * - Order
     - Pins
     - Centres (um)
   * - 1
     - ``lkp_valid``, ``lkp_ready``, ``lkp_key[0]`` to ``lkp_key[31]``,
       ``lkp_tag[0]`` to ``lkp_tag[7]``
     - 3.372 to 20.316, over the west gap of the bank row
   * - 2
     - ``resp_valid``, ``resp_ready``, ``resp_hit``, ``resp_tag[0]`` to
       ``resp_tag[7]``, ``fill_valid``, ``fill_ready``, ``fill_id[0]`` to
       ``fill_id[5]``
     - 20.748 to 28.188, over the west gap
   * - 3
     - For each byte ``n`` from 0 to 63: ``resp_data[8n]`` to
       ``resp_data[8n+7]``, then ``fill_data[8n]`` to ``fill_data[8n+7]``.
       Bytes ``8b`` to ``8b+7`` (128 pins) lie over data bank ``b``.
     - 29.532 to 368.748, in eight groups from 29.532 to 69.372 (bank 0)
       to 328.908 to 368.748 (bank 7)
   * - 4
     - ``miss_valid``, ``miss_ready``, ``miss_key[0]`` to ``miss_key[31]``,
       ``miss_id[0]`` to ``miss_id[5]``
     - 370.284 to 396.540, over the east gap

.. list-table:: South edge, west to east (105 pins)
   :header-rows: 1
   :widths: 8 58 34

   * - Order
     - Pins
     - Centres (um)
   * - 1
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 219.516 to 224.556
   * - 2
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to
       ``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``,
       ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``,
       ``apb_pslverr``
     - 226.188 to 359.676
   * - 3
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[8]``,
       ``scan_out[0]`` to ``scan_out[8]``
     - 361.356 to 393.036

The south pins are spread evenly, about 1.68 um apart, east of the tag and
sketch memories.

Port budgets
------------

Each interface's budget is the delay that the tile and the wires outside the
block may use. It applies to both directions of the interface's handshake
and counts from the mean clock arrival at the slice's port registers. Every
port is registered at the boundary, and the sign-off holds the port
registers of ``clk`` within 62.5 ps of their mean arrival. The minimum delay
outside is 0 on every port, and the Liberty views include the block's clock
latency in their arcs.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - ``func``
     - ``shift``
     - Driver assumed
     - Load on outputs
   * - ``lkp_*``
     - 500 ps
     - 500 ps
     - ``BUFx2``
     - 5 fF
   * - ``fill_*``
     - 680 ps
     - 680 ps
     - ``BUFx2``
     - 5 fF
   * - ``resp_*``
     - 560 ps
     - 560 ps
     - ``BUFx2``
     - 5 fF
   * - ``miss_*``
     - 625 ps
     - 625 ps
     - ``BUFx2``
     - 5 fF
   * - ``apb_*``
     - 5 ns
     - 5 ns
     - ``BUFx2``
     - 10 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 625 ps
     - 5 ns
     - ``BUFx2``
     - 10 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - 5 ns
     - 5 ns
     - ``BUFx2``
     - 10 fF

The clock uncertainty inside is 40 ps for setup on ``clk``, 300 ps on
``pclk`` and 8 ps for hold. These budgets are the sign-off's limits, and the
derivation is in Specification of the embedding cache slice, sections Port
budgets and Scan. On the base revision's final layout the worst output path
has +95.2 ps of setup slack at SS, at ``fill_ready``, the worst input path
+53.7 ps, from ``resp_ready``, and the port registers of ``clk`` lie within
44.4, 37.5 and 32.7 ps of their mean at SS, TT and FF (sign-off record
Sign-off of the current tree: base revision). On the ECO revision's final
layout the worst output path has +100.3 ps at SS, at ``fill_ready``, and
the port registers of ``clk`` lie within 43.6, 36.9 and 31.9 ps of their
mean (sign-off record Sign-off of the current tree: ECO revision with
repair rounds).

Power
-----

The supply nets are ``VDD`` and ``VSS``, at a nominal 0.70 V. Their pins are
the M9 straps of the block's mesh, 37 of each net, 1.6 um wide at a pitch of
10.8 um, which run north to south over the core's height (169.578 um). The
westmost ``VSS`` strap is centred at x 4.16 um and the westmost ``VDD``
strap at 7.36 um. M8 carries the mesh's east-west straps. Signals of the
block use M1 to M7, and the abstract blocks those layers over the whole
outline. The chip's grid connects to the M9 straps.

The static drop inside the block is held within 3% of the nominal 0.70 V
(21 mV) on each rail, counted from the M9 straps to every cell and macro
pin, at the power of the sustained workload at the typical corner. The
drop of the chip's grid down to those straps is outside this 3% and must be
budgeted at the chip level. The slow corner's 0.63 V is the nominal less the
supply's 10% tolerance, so the chip's drop and the block's drop together
must fit within that tolerance.

.. list-table:: Supply figures of the base revision's final layout
   :header-rows: 1

   * - Figure
     - Limit
     - Final layout
   * - ``VDD`` drop
     - 21 mV (3%)
     - 5.45 mV (0.78%)
   * - ``VSS`` drop
     - 21 mV (3%)
     - 5.53 mV (0.79%)
   * - Power on the sustained workload at TT
     -
     - 221.5 mW, of which the memories 203.8 mW

The figures are from the sign-off record Sign-off of the current tree: base
revision, both drops at ``clkbuf_memory_9``. The
ECO revision keeps the grid, and its own figures are the same to the figure
given: 5.45 mV (0.78%) on ``VDD`` and 5.53 mV (0.79%) on ``VSS``, and
221.5 mW (sign-off record Sign-off of the current tree: ECO revision with
repair rounds).

Scan
----

``scan_en`` and ``scan_mode`` must be held low in functional use. Unused
``scan_in`` pins are tied low and ``scan_out`` pins may be left open. In
scan shift both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``, with
``scan_in[i]`` and ``scan_out[i]`` at the ends of chain ``i``. Every link of
a chain inverts the data. Chain 8 holds the flops of the ``pclk`` side of
the APB bridge, and the chain lengths are given in the specification
(section Scan). The flops of the reset and data synchronizers are plain
flops on no chain, so the tester neither loads nor observes them. The
memories are disabled while ``scan_en`` is high, and their contents are not
reached by scan. The eight spare flops that hold ``TIE_LIMIT`` in the ECO
revision are links of the chains in both revisions, so the chains are the
same in both.

``rst_n`` and ``presetn`` stay under the tester's control during scan. The
four flops of the two reset synchronizers are plain flops with asynchronous
clears and are not on the chains.

Hand-off views
--------------

Every view is built by make into the ``views`` folder of the revision's build
folder, ``build/erc_slice/views`` for the base revision (``make
base-views``) and ``build/erc_slice_eco/views`` for the ECO revision
(``make eco-views``, after ``make eco-layout``, which starts from the base
revision's final database); ``make views`` builds both. The top module is
``erc_slice`` in both revisions, so the files of the two folders have the
same names, and the Liberty libraries the same names (``erc_slice_SS``,
``erc_slice_TT``, ``erc_slice_FF``). A chip takes the views of one revision.

.. list-table:: Hand-off views in each ``views`` folder
   :header-rows: 1
   :widths: 14 22 64

   * - View
     - File
     - Contents
   * - GDS
     - ``erc_slice.gds``
     - The routed layout, streamed from the final DEF. The kit ships no
       layout of the two memory masters, so they appear as empty cells of
       their own names (``fakeram7_256x256``, ``fakeregfile_128x64``), to
       be filled at the chip level.
   * - Netlist
     - ``erc_slice.v``
     - The final Verilog netlist with scan, without fill and tap cells.
   * - LEF
     - ``erc_slice.lef``
     - The abstract: outline, pins, M9 supply straps, and obstructions over
       the occupied layers.
   * - Liberty
     - ``erc_slice_SS.lib``, ``erc_slice_TT.lib``, ``erc_slice_FF.lib``
     - Timing models at the three corners. Each is written in a session
       that loads that corner alone, from the ``func`` constraints with
       every ``set_driving_cell`` and ``set_load`` removed, and with the
       extracted parasitics (``flow/views.tcl``). The derates are shifted
       into the arcs as described below.
   * - SPEF
     - ``erc_slice_SS.spef``, ``erc_slice_TT.spef``, ``erc_slice_FF.spef``
     - Extracted parasitics of the routed layout. The kit has one set of
       extraction rules, which the sign-off uses at every corner, so the
       three files are the one extraction under each corner's name.
   * - SDC
     - ``erc_slice_func.sdc``, ``erc_slice_shift.sdc``
     - The constraints of each mode as the tools read them on the final
       layout, with propagated clocks.

The Liberty models carry the block's on-chip-variation derates (5% on cells
and nets, 10% on the memories). ``write_timing_model`` leaves the derates
out, so ``flow/view_derates.tcl`` shifts each port's setup, hold and
clock-to-output tables by the difference between the block's own timing at
that port with and without the derates, and scales the clock pin's
insertion arcs by the clock network's derates (0.95 early, 1.05 late). The
port timing for the shift is taken with zero port delays on the clock of
the port's arcs, at the constraints' output loads. The models are written
without the constraints' output loads, so each clock-to-output table is a
function of the load that the chip gives the pin alone. A chip that times
the block from its Liberty views should therefore not apply its own
derates to the block's arcs.

``scripts/check_views.tcl`` reads the views back against the final
database: the LEF's size against the die, the LEF and Liberty pins and
their directions against the netlist's ports, and each Liberty's port arcs
against the block's own timing at that corner, with its extracted
parasitics and its derates, to 2 ps or 0.5%.

On the views of both revisions the LEF's size equals the die, the 1,230
signal pins of the LEF and of each Liberty have the netlist's directions,
and the 3,616 arcs of the 1,206 compared ports agree with the block's own
timing at every corner. Two ports are left out, as an exception names them.

.. list-table:: Largest difference of a Liberty arc from the block's own timing
   :header-rows: 1

   * - Revision
     - SS
     - TT
     - FF
   * - Base
     - 0.75 ps
     - 0.65 ps
     - 0.60 ps
   * - ECO
     - 0.75 ps
     - 0.65 ps
     - 0.60 ps

In both revisions the largest difference is on the clock-to-output arc of
``resp_data[75]``. The figures are from the own checks of the runs in the
sign-off records Sign-off of the current tree: base revision and ECO
revision. The own checks of the later ECO layout (sign-off record Sign-off
of the current tree: ECO revision with repair rounds) passed the same check,
and its figures were not kept.

The memory timing in every view rests on the kit's typical-only memory
models with a 10% derate, so the timing of paths through the memories is an
estimate.
