Integration notes for the embedding cache slice
===============================================

``erc_slice`` is a hard block of 400.032 by 173.880 um in ASAP7, as
computed from the netlist of the latest placement. The outline follows the
netlist until it is fixed at RTL freeze. The block is placed
with its north edge against the gather-reduce tile that it serves, and it
talks to the fabric through the tile's miss and fill channel. The ports and
their behaviour are specified in Interface of the embedding cache slice, and
the block's plan in Specification of the embedding cache slice. These notes
give what the chip around it must provide.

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
* The external delays of each interface (lookup 500 ps, fill 680 ps,
  response 560 ps, miss 625 ps, APB 5 ns) are what the tile and the wires
  outside the block may use, in both directions of each handshake. They
  count from the mean clock arrival at the slice's port registers, and the
  Liberty model includes the block's clock latency in its arcs.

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

Clocks and resets
-----------------

``clk`` (800 MHz) and ``pclk`` (100 MHz) enter on the south edge. They need
no phase relation, and the slice synchronizes everything that crosses
between them. The handshake outputs fall within one core period of
``rst_n`` falling, and the APB response outputs within one ``pclk`` period of
``presetn`` falling.

Each reset must be held low for at least its minimum length. ``rst_n`` must
stay low for 1,024 ``clk`` cycles (1,280 ns), which outlasts the fabric's
longest round trip and five ``pclk`` periods. ``presetn`` must stay low for
three ``pclk`` cycles (30 ns). The fabric channel must be reset with
``rst_n``, and the APB master with ``presetn``. A reset shorter than its
minimum leaves the slice's behaviour unspecified. The outcome of each reset
for the traffic in flight is given in Interface of the embedding cache
slice, section Resets.

Pins
----

Every signal pin is on M5, on the north or south edge. No pins are placed
on the east or west edges. Buses run from bit 0 in the west to their top bit
in the east. The LEF gives each pin's exact position.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 8 56 36

   * - Order
     - Pins
     - Position
   * - 1
     - ``lkp_valid``, ``lkp_ready``, ``lkp_key[0]`` to ``lkp_key[31]``,
       ``lkp_tag[0]`` to ``lkp_tag[7]``
     - over the west gap of the bank row
   * - 2
     - ``resp_valid``, ``resp_ready``, ``resp_hit``, ``resp_tag[0]`` to
       ``resp_tag[7]``, ``fill_valid``, ``fill_ready``, ``fill_id[0]`` to
       ``fill_id[5]``
     - over the west gap, after the lookup pins
   * - 3
     - for each byte ``n`` from 0 to 63: ``resp_data[8n]`` to
       ``resp_data[8n+7]``, then ``fill_data[8n]`` to ``fill_data[8n+7]``
     - bytes ``8b`` to ``8b+7`` spread evenly over data bank ``b`` and its
       half of the bank channel
   * - 4
     - ``miss_valid``, ``miss_ready``, ``miss_key[0]`` to ``miss_key[31]``,
       ``miss_id[0]`` to ``miss_id[5]``
     - over the east gap of the bank row

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 8 56 36

   * - Order
     - Pins
     - Position
   * - 1
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - spread evenly, with the rest of this table, from the east end of the
       memory row (about 219 um) to the east end of the core
   * - 2
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to
       ``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``,
       ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``,
       ``apb_pslverr``
     -
   * - 3
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[8]``,
       ``scan_out[0]`` to ``scan_out[8]``
     -

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are the M9 straps of the
block's mesh, which run north to south across the whole block, 1.6 um wide
at a pitch of 21.6 um. M8 carries the mesh's east-west straps. Signals of
the block use M1 to M7, and the abstract blocks those layers over the whole
outline. The chip's grid connects to the M9 straps.

The static drop inside the block is held within 3% of 0.63 V (18.9 mV) on
each rail, counted from the M9 straps. The drop of the chip's grid down to
those straps adds to it and must be budgeted at the chip level.

Scan
----

``scan_en`` and ``scan_mode`` must be held low in functional use. Unused
``scan_in`` pins are tied low and ``scan_out`` pins may be left open. In
scan shift both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``, with
``scan_in[i]`` and ``scan_out[i]`` at the ends of chain ``i``. Every link of
a chain inverts the data. The memories are disabled while ``scan_en`` is
high, and their contents are not reached by scan.

In shift the tester may use 5 ns of each 10 ns period on ``scan_in`` and on
``scan_out``, and every output is timed with a load of 10 fF. In functional
mode the scan ports of chains 0 to 7 are timed with 625 ps outside and
those of chain 8 with 5 ns. The derivation is in Specification of the
embedding cache slice, section Scan.

Hand-off views
--------------

Each view is delivered for the base revision and for the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The routed layout. The kit ships no layout of the two memory
       masters, so they appear as empty cells of their own names
       (``fakeram7_256x256``, ``fakeregfile_128x64``), to be filled at the
       chip level.
   * - LEF
     - The abstract: outline, pins, M9 supply straps and obstructions.
   * - Liberty
     - Timing models at the SS, TT and FF corners, each written on its own,
       without the driving cell of the clock port.
   * - Netlist
     - The final Verilog netlist with scan.
   * - SPEF
     - Extracted parasitics of the routed layout, one file for each corner.
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes.

The memory timing in every view rests on the kit's typical-only memory
models with a 10% derate, so the timing of paths through the memories is an
estimate.
