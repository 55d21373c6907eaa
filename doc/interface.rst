Interface of the embedding cache slice
======================================

The slice ``erc_slice`` caches 64-byte embedding rows for one gather-reduce
tile. It takes at most one lookup per ``clk`` cycle, returns one row per cycle
on hits, sends misses to the fabric and accepts their fills. Control and
statistics are reached over APB3 on ``pclk``. This document states what is
seen at the ports and in the registers, fully enough to verify the slice from
it. How the slice is built is described in Specification of the embedding
cache slice and in Microarchitecture of the slice core.

Ports
-----

All ports are synchronous to ``clk`` except the APB group, which is
synchronous to ``pclk``, and the resets, which assert asynchronously.

.. list-table:: Lookup request (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lkp_valid``
     - in
     - 1
     - A lookup is offered.
   * - ``lkp_ready``
     - out
     - 1
     - The slice can take a lookup at this edge.
   * - ``lkp_key``
     - in
     - 32
     - Table ID in bits 31:24, row number in bits 23:0.
   * - ``lkp_tag``
     - in
     - 8
     - The tile's name for the lookup, returned with its response.

.. list-table:: Response and fill (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``resp_valid``
     - out
     - 1
     - A response is offered.
   * - ``resp_ready``
     - in
     - 1
     - The tile takes the response at this edge.
   * - ``resp_hit``
     - out
     - 1
     - 1 when the lookup hit a valid line, 0 when it was served by a fill.
   * - ``resp_tag``
     - out
     - 8
     - ``lkp_tag`` of the lookup answered.
   * - ``resp_data``
     - out
     - 512
     - The row. Byte ``n`` is ``resp_data[8n+7:8n]``.
   * - ``fill_valid``
     - in
     - 1
     - A fill is offered.
   * - ``fill_ready``
     - out
     - 1
     - The slice can take a fill at this edge.
   * - ``fill_id``
     - in
     - 6
     - Miss ID of the request that this fill answers.
   * - ``fill_data``
     - in
     - 512
     - The row, in the byte order of ``resp_data``.

.. list-table:: Miss request (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``miss_valid``
     - out
     - 1
     - A miss request is offered.
   * - ``miss_ready``
     - in
     - 1
     - The fabric takes the request at this edge.
   * - ``miss_key``
     - out
     - 32
     - Key of the missing row.
   * - ``miss_id``
     - out
     - 6
     - Miss ID, to be returned as ``fill_id``.

.. list-table:: Clocks, resets, APB and scan (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low.
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid while ``apb_pready`` is high in the access phase.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode. Held low in functional operation.
   * - ``scan_in``
     - in
     - 9
     - Chain inputs: chains 0 to 7 on ``clk``, chain 8 on ``pclk``.
   * - ``scan_out``
     - out
     - 9
     - Chain outputs, low until the chains are stitched.

Handshakes
----------

Every ``clk`` interface is valid/ready. A transfer takes place at a rising
edge of ``clk`` at which both signals are high. An output ``valid``, once
high, stays high with its payload unchanged until the transfer. An input
payload may change at any edge at which no transfer takes place. The slice
does not require an input ``valid`` to stay high, and its ``ready`` outputs
do not depend combinationally on any input.

Key mapping
-----------

The set of key ``k`` is ``k[31:24] ^ k[23:16] ^ k[15:8] ^ k[7:0]``. The cache
has 256 sets of four ways, 1,024 lines of 64 bytes.

The count-min sketch has four rows ``r`` of 2,048 four-bit counters. The
counter of key ``k`` in row ``r`` has the 11-bit index

.. math::

   h_r(k) = \bigoplus_{i : k_i = 1} Q_r(i), \qquad
   Q_r(i) = \left\lfloor \frac{(\mathtt{0x9E3779B1} \cdot (32r + i + 1)) \bmod 2^{32}}{2^{21}} \right\rfloor

that is, the XOR of one 11-bit constant for each set bit of the key, the
constant being the top 11 bits of a 32-bit product. For example
``Q_0(0) = 1265`` and ``Q_3(31) = 221``.

Operations
----------

The slice processes operations one at a time in a fixed order, and the
outcome of each depends only on that order, never on the spacing between
operations. The order is:

* Lookups and fills are ordered by the edge at which they are transferred.
  A lookup and a fill transferred at the same edge are ordered with the
  lookup first.
* A lookup is one operation.
* A fill is one operation. Its responses are produced afterwards, as
  described below, and change no state.

Each lookup of key ``k`` first counts ``k``: each of its four counters is
incremented by one, saturating at 15. Then exactly one of three outcomes
applies, in this priority.

Hit
  A way of the set holds ``k`` as a valid line. The response carries the
  line, with ``resp_hit`` high. The way becomes most recently used.

Merge
  ``k`` has an outstanding miss (an entry in the miss table). The lookup is
  added to the entry's requesters and is answered when the fill arrives. If a
  way of the set holds ``k`` as a pending line, that way becomes most
  recently used.

Miss
  A free miss-table entry is taken: the lowest-numbered free ID from 0 to
  ``MISS_ENTRIES - 1``. A miss request with ``k`` and that ID is sent. The
  admission decision is then made, and the lookup is the entry's first
  requester.

Admission
  The victim is the lowest-numbered invalid way of the set, if there is
  one, else the pseudo-LRU way. An invalid victim is always replaced.
  Otherwise the candidate's estimate is the minimum of ``k``'s four counters
  after its own increment, the victim's estimate is the minimum of the four
  counters of the victim line's key in the same sketch state, and the miss is
  admitted only if the candidate's estimate is strictly greater, or, in the
  ECO revision, an equal one when ``k[31:24]`` is at or below ``TIE_LIMIT``.
  An admitted miss replaces the victim way with ``k`` as a pending line owned
  by the new entry. If the replaced line was pending, its entry is marked not
  admitted, so its fill only answers requesters. A line that is not admitted
  leaves the set unchanged. Admission never changes the pseudo-LRU state.

Fill
  A fill is served if its ``fill_id`` names an entry whose miss request
  was transferred at the same edge as the fill or earlier. If the entry is
  admitted, its line becomes valid with the fill's data. Every requester of
  the entry is answered with the fill's data and ``resp_hit`` low, and the
  entry becomes free. A fill whose ID names no such entry (free, not yet
  sent, or ``fill_id`` of ``MISS_ENTRIES`` or more) is taken, discarded and
  counted in ``FILL_ERRORS``, and it sets the sticky ``FILL_ERROR`` status
  bit.

Pseudo-LRU
  Each set keeps three bits ``p``. The pseudo-LRU way is
  ``p[0] ? (p[2] ? 3 : 2) : (p[1] ? 1 : 0)``. Making way ``w`` most recently
  used sets ``p[0] = (w < 2)``, and then ``p[1] = (w == 0)`` for ``w < 2`` or
  ``p[2] = (w == 2)`` for ``w >= 2``. All bits are zero after reset.

Victim key
  A line holds ``k[31:8]``. The full key of a line in set ``s`` is rebuilt as
  ``{k[31:8], s ^ k[31:24] ^ k[23:16] ^ k[15:8]}``.

Halving
  Every lookup adds one to a lookup count. If ``HALVE_PERIOD`` is not zero and
  the count, after the lookup's addition, is equal to or greater than
  ``HALVE_PERIOD``, then after that lookup's admission decision every counter
  of the sketch is halved (shifted right by one) and the count returns to
  zero, before the next lookup counts. Lowering ``HALVE_PERIOD`` below the
  current count therefore halves at the next lookup. The count is 16 bits
  wide and stops at 65,535, which it can reach only while ``HALVE_PERIOD``
  is zero.

Responses
---------

Every lookup gets exactly one response, with its own ``lkp_tag``. The tile
never reuses a tag before that tag's response has been transferred. A hit's
response follows its lookup by at most seven cycles, from the edge that
transfers the lookup to the first edge at which ``resp_valid`` is high for
it, when ``resp_ready`` is high from the lookup's transfer on, no fill was
transferred at either of the two edges before it, and no response is owed
except those of hits transferred in the seven cycles before it.

A fill's responses go out after it, one per requester. While ``resp_ready``
stays high from the fill's transfer on, a served fill's second response is
offered within five cycles of its first, and every later one within two
cycles of the one before.
Responses are matched to lookups by tag. Their order across different tags
is free, except that the responses of hits leave in the order of their
lookups.

Throughput
----------

With ``resp_ready`` high and every lookup hitting, the slice takes and
answers one lookup per cycle without a gap. With every lookup missing, the
entries are reused every R + 18 cycles on average, where R is the fabric
round trip, so the slice sustains ``MISS_ENTRIES`` misses every R + 18
cycles. The slice takes at most one fill every eight cycles.

``lkp_ready`` falls while a fill is being taken into the pipeline, while the
response queue has no free credit (``resp_ready`` held low), during the
clearing pass after a core reset, while the miss table could not take a miss
from every lookup in flight, and while ``rst_n`` is asserted. ``fill_ready``
falls while an earlier fill's responses are still being produced, while no
credit is free, during the clearing pass, and while ``rst_n`` is asserted.
Every response that the slice starts is delivered: no back-pressure loses
one.

Registers
---------

Registers are 32 bits wide at word addresses; ``apb_paddr[1:0]`` must be
zero. An access to an address not listed ends with ``apb_pslverr`` and has
no effect, and a read returns zero. A write to a read-only register is
ignored without an error. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``SLICE_ID``
     - RO
     - 0x4552_4301 (base), 0x4552_4302 (ECO)
     - Design and revision.
   * - 0x008
     - ``HALVE_PERIOD``
     - RW
     - 0
     - Bits 15:0: lookups between halvings; 0 disables halving.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``CLEARING`` (RO): the clearing pass after a core reset is
       running. Bit 1 ``FILL_ERROR``: a fill was discarded; writing 1 clears
       it.
   * - 0x010
     - ``MISS_ENTRIES``
     - RO
     - parameter
     - Number of miss-table entries.
   * - 0x014
     - ``TIE_LIMIT``
     - RW
     - 0
     - ECO revision only, unmapped in the base revision. Bits 7:0: highest
       table ID whose ties are admitted.
   * - 0x020
     - ``LOOKUPS``
     - RW
     - 0
     - Lookups transferred.
   * - 0x024
     - ``HITS``
     - RW
     - 0
     - Lookups that hit.
   * - 0x028
     - ``MERGES``
     - RW
     - 0
     - Lookups that merged into an outstanding miss.
   * - 0x02C
     - ``MISSES``
     - RW
     - 0
     - Lookups that took a miss-table entry.
   * - 0x030
     - ``ADMISSIONS``
     - RW
     - 0
     - Misses admitted into a way.
   * - 0x034
     - ``FILLS``
     - RW
     - 0
     - Fills served.
   * - 0x038
     - ``FILL_ERRORS``
     - RW
     - 0
     - Fills discarded.
   * - 0x03C
     - ``HALVINGS``
     - RW
     - 0
     - Halvings of the sketch.

The statistics registers from 0x020 to 0x03C count events in operation order
and wrap at 2^32. A read or clearing write includes every event of an
operation transferred before its APB transfer starts, and none of one
transferred after it ends. A write of any value clears the counter. An event
and a clearing write in the same cycle leave the counter at zero, and a
discarded fill and a write that clears ``FILL_ERROR`` in the same cycle leave
the bit clear.

A write to ``HALVE_PERIOD`` or ``TIE_LIMIT`` applies to every lookup
transferred after the write's APB transfer has ended. For a lookup transferred
while the write is in progress, the old or the new value may apply.

APB transfers take several ``pclk`` cycles, because every access is
performed by the core domain. The number of wait states is not fixed, but
the access phase ends within 5 ``pclk`` cycles, or within 8 when a reset
asserts or is released during the transfer or in the four ``pclk`` cycles
before it starts.

Resets
------

``rst_n`` resets the core domain: every cache line becomes invalid, every
sketch counter and the lookup count become zero, the miss table empties,
pending responses and miss requests are dropped, and every register returns
to its reset value. ``presetn`` resets the ``pclk`` side of the APB bridge
only, and leaves the cache and registers as they are.

Each reset asserts asynchronously and is released synchronously to its own
clock. While ``rst_n`` is low, ``lkp_ready``, ``fill_ready``, ``resp_valid``
and ``miss_valid`` are low, so no transfer takes place at an edge at which
the reset acts. After ``rst_n`` rises, a clearing pass of 128 cycles runs,
and ``lkp_ready`` and ``fill_ready`` stay low until it ends, at most 136
``clk`` cycles after the release. ``STATUS.CLEARING`` is high meanwhile.
While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 1,024 ``clk`` cycles (1,280 ns)
     - The fabric's longest round trip (1,000 cycles), so that the miss and
       fill channel, held in reset with the slice, drops every fill for a
       request made before the reset; and five ``pclk`` periods, so that the
       ``pclk`` side sees the core reset.
   * - ``presetn``
     - 3 ``pclk`` cycles (30 ns)
     - The core side's view of the APB request falling.

A reset shorter than its minimum is outside this specification.

An APB transfer that starts while ``rst_n`` is low, or that is still in
progress at the fourth rising edge of ``pclk`` after ``rst_n`` falls, ends
with ``apb_pslverr`` and has no effect after the reset, except that the first
transfer after ``presetn`` rises may instead be performed normally. A transfer
that ends at one of the first three ``pclk`` edges after the fall may end
normally, because the ``pclk`` side sees the core reset through a
synchronizer. A read then returns the value from before the reset, and the
reset clears whatever a write changed. A transfer that starts after ``rst_n``
has been high for four ``pclk`` cycles is performed normally. A transfer that
starts in the four ``pclk`` cycles after the release either ends with
``apb_pslverr`` and has no effect, or is performed normally.

A transfer that ``presetn`` interrupts may or may not take effect, and if it
does, it has done so before ``presetn`` rises. The APB master is taken to be
reset with the bridge, so no transfer is completed on the bus. Apart from
the cases of ``rst_n`` above, the first transfer after ``presetn`` rises is
performed normally.

Order and outcome where requests meet
-------------------------------------

The rules above fix every case in which requests meet on one set, entry or
resource. The cases most likely to matter are listed here.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back lookups to one set
     - Each sees every counter, tag, pseudo-LRU and miss-table change of the
       lookups before it. None stalls.
   * - Back-to-back lookups of one missing key
     - The first allocates an entry, the rest merge into it.
   * - A lookup and a fill at the same edge
     - The lookup is ordered first.
   * - A lookup just before a fill for its key
     - The lookup merges and is answered by that fill.
   * - A lookup just after a fill for its key
     - It hits if the fill's entry was admitted, otherwise it misses again
       and may take the ID just freed.
   * - A fill into a set that lookups are reading
     - Lookups before the fill see the line pending, lookups after it see it
       valid.
   * - A miss whose victim is a pending line
     - The pending line is replaced if admitted, and its entry then answers
       only its requesters.
   * - Halving with lookups in flight
     - The lookup that reaches the period is decided on the counters before
       halving; the next lookup sees them halved.
   * - A fill for an ID not sent or free
     - Discarded and counted, with no response.
   * - ``rst_n`` alone
     - The cache empties. APB transfers in progress end with
       ``apb_pslverr``.
   * - ``presetn`` alone
     - The cache keeps running; an interrupted APB transfer may or may not
       take effect.
   * - Both resets
     - Each domain as above.
