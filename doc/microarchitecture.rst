Microarchitecture of the slice core
===================================

The core of ``erc_slice`` is a pipeline of five stages, L1 to L5, behind a
request register. An operation is a lookup, one of the two slots of a fill,
or a replay. One operation enters L1 in each cycle and leaves L5 four cycles
later. No stage after the request register ever stalls. Every change of
cache state (tags, pseudo-LRU bits, miss table) is made at the end of L5, by
one operation per cycle and in operation order, and every younger operation
in flight applies that change to its own registered copy at the same edge.
Sketch increments are made at the end of L3, also in order, and are
forwarded in the same way. The outcome of every operation is therefore the
outcome of the sequential rules in the interface specification (Interface of
the embedding cache slice, section Operations), for any spacing of
operations.

Port behaviour is defined by the interface specification and is not
repeated here.

Conventions
-----------

An operation is in stage Ln during the n-th cycle after it enters the
pipeline, and edge n of the operation is the rising edge that ends its Ln.
A lookup enters L1 in the cycle after the edge that transfers it, unless the
request register holds it (see Slot arbitration). For that lookup the
request register is its L1 register, so L1 logic works directly from the
port's registered key.

A value *presented in Ln* is on a memory's or register's inputs during Ln and
is captured at edge n. A memory read presented in Ln has its data 240 ps into
L(n+1) with the 10% derate. Memory read data holds only until the next access of
that memory, so it is used or registered during L(n+1) and never later.

.. list-table:: Memory timing used by this design
   :header-rows: 1

   * - Macro
     - Capture
     - Read data
     - Setup
     - Notes
   * - ``fakeram7_256x256``
     - address and controls at the rising edge
     - 218 ps after the edge in the Liberty view, 240 ps with the 10% derate
     - 50 ps
     - single port, a write replaces the whole word, read data holds through
       a write
   * - ``fakeregfile_128x64``
     - both ports at the rising edge
     - 218 ps after the edge in the Liberty view, 240 ps with the 10% derate
     - 50 ps
     - a read at the address written at the same edge returns the old word,
       write mask bit 1 writes that bit

The cycle budget at the slow corner (SS, 0.63 V) is 1,250 ps less 40 ps of
uncertainty and 5% on-chip variation (62 ps), which leaves about 1,150 ps.
With a flop clock-to-output of 50 ps and a flop setup of about 30 ps, a
register-to-register path has about 1,070 ps of logic. A path that starts at
memory read data has about 880 ps, and a path that ends at a memory input
has about 1,050 ps. A simple gate costs 15 to 30 ps, and the estimates
below use 25 ps.

Pipeline
--------

Lookup
~~~~~~

.. list-table:: Lookup stages
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Work
     - Presented to memories, registered at the end
   * - L1
     - Set and the four sketch indices are hashed from the request register.
       The miss table compares the key with every entry. The lookup count
       is advanced and the halving flag decided.
     - Tag reads (four ways, address ``set[7:1]``) and candidate sketch
       reads (four rows, address ``index[10:4]``). Registered: set, indices,
       halving flag, miss-table match with the L5 commit applied.
   * - L2
     - Tag words and candidate words arrive. The sketch indices of the key
       in each way are hashed from the tag words, and each way's tag is
       compared with the operation's tag. The pseudo-LRU bits of the set
       and the candidate owed counts are read from flops. Forwarding of
       writes that the reads did not see.
     - Registered: the L3 tag view (four way words with their keys'
       indices and tag compares, and pseudo-LRU bits), the candidate words
       with their owed counts.
   * - L3
     - Match way from the registered tag compares. Victim guess with the
       possible updates of the L4 and L5 operations, which selects the
       victim key's indices from the view. Candidate increment computed.
     - Victim sketch reads (victim copy), increment written to both copies
       with the owed counts cleared, halving applied to the owed counts,
       data-bank read of the set in all eight banks. Registered: the L4
       view, match way, fall-back counters.
   * - L4
     - Bank words through the per-slice way multiplexer. Victim words
       arrive and are reduced to four counters with the victim owed counts
       read from flops. Final victim way and the source of the victim
       counters. Candidate estimate.
     - Registered: response data (64 bits a slice, the way multiplexer for
       a lookup and the fill buffer otherwise), victim counters, candidate
       estimate, the L5 results (hit, pseudo-LRU update flag, match way,
       victim way and word, pseudo-LRU bits) and the tags' own L5
       qualifiers.
   * - L5
     - Admission compare from registered operands. Commit.
     - Tag write, pseudo-LRU write, miss-table allocate, merge or
       not-admitted mark, response into an output register or the response
       queue.

A lookup transferred at edge 0 is in L5 during cycle 4 and its response is
loaded into an output register at edge 5, so ``resp_valid`` is high from
edge 5 and the first edge at which it is high is edge 6. Hit latency is six
cycles, inside the seven allowed.

Fill
~~~~

A fill transferred at edge f is held in the fill buffer (the row, in the
eight data slices) and the fill ID register (in the miss table). The miss
table evaluates the issued check in cycle f and registers the result. The
fill's first slot F1 is in L1 in cycle f+1 and its second slot F2 in cycle
f+2. Neither uses the tag or sketch memories.

.. list-table:: Fill slots
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - F1
     - F2
   * - L1, L2
     - Carries the fill's key (from its entry) and set.
     - Carries the fill's key and set.
   * - L3
     - Presents a read of the set to all eight banks.
     - Receives F1's bank words (they are in F1's L4 in this cycle),
       replaces way ``fill_way`` with the fill buffer bytes and presents the
       write, if the fill is served and its entry is admitted as registered
       in this cycle.
   * - L4
     - Nothing.
     - Nothing.
   * - L5
     - Nothing.
     - If served: writes the tag word of ``fill_way`` as valid when the
       entry is admitted, frees the entry, reads the entry's head tag and
       length, and sends the first response (head tag, fill buffer data,
       ``resp_hit`` low). If not served: counts the error.

Replay
~~~~~~

Each further requester of a served fill takes one replay slot. A replay does
nothing in L1 to L4. In L5 it sends a response with the tag at the head of
the remaining requester list and the fill buffer data, and the list walk
advances. Replays change no state and may be interleaved with later lookups
in any order. The first replay can enter L1 in the cycle after F2's L5.

Example
~~~~~~~

Lookup Xa is transferred at edge f together with a fill, and lookup Xb at
edge f+1. Xa is ordered before the fill and Xb after it. Xb waits in the
request register for two cycles while F1 and F2 enter.

.. list-table:: A fill between two lookups
   :header-rows: 1

   * - Cycle
     - Request register
     - L1
     - L2
     - L3
     - L4
     - L5
   * - f
     - Xa
     - Xa
     -
     -
     -
     -
   * - f+1
     - Xb
     - F1
     - Xa
     -
     -
     -
   * - f+2
     - Xb
     - F2
     - F1
     - Xa
     -
     -
   * - f+3
     - Xb
     - Xb
     - F2
     - F1
     - Xa
     -
   * - f+4
     - Xc
     - Xc
     - Xb
     - F2
     - F1
     - Xa
   * - f+5
     -
     -
     - Xc
     - Xb
     - F2
     - F1
   * - f+6
     -
     -
     -
     - Xc
     - Xb
     - F2

F1 reads the banks at edge f+4. F2 writes them at edge f+5 with F1's words,
which are on the bank outputs during cycle f+4. F2 commits at edge f+7.

Stage state
-----------

Every unit keeps its own copy of the fields it needs for each stage, and
each copy moves with the operation.

.. list-table:: Per-operation registers
   :header-rows: 1
   :widths: 22 18 60

   * - Field
     - Stages
     - Contents
   * - kind
     - L1 to L5
     - lookup, F1, F2, replay, or empty
   * - key, lookup tag, halving flag
     - L1 to L5
     - the key (the fill's key for F1 and F2), ``lkp_tag``, and whether
       this lookup's count reaches ``HALVE_PERIOD``
   * - set, tag (``key[31:8]``)
     - L2 to L5
     - from the L1 hash
   * - sketch indices
     - L2 to L5
     - four 11-bit indices of the key
   * - miss-table match
     - L2 to L5
     - valid and ID of the entry that holds the key
   * - tag view
     - L3, L4
     - the four 32-bit way words and the 3 pseudo-LRU bits of the set, and
       in L3 the four sketch indices of each way's key
   * - L5 results
     - L5
     - hit, whether a hit or pending match updates the pseudo-LRU bits,
       match way, victim way, victim word, pseudo-LRU bits
   * - candidate words
     - L3
     - four 64-bit words with their 3-bit owed counts
   * - candidate counters
     - L4, L5
     - four 4-bit counters after the lookup's own increment, and their
       minimum at L5
   * - victim counters
     - L5
     - four 4-bit counters of the final victim key, with that key's four
       indices
   * - fall-back counters
     - L4
     - counters and indices captured at edge 3 (see Victim counters)

A tag way word holds ``key[31:8]`` in bits 31:8, the state in bits 7:6 (00
invalid, 01 pending, 10 valid) and the owning miss ID in bits 5:0. The
clearing pass writes zeros, which is invalid. The encoding 11 is never
written and decodes as invalid.

Forwarding and hazards
----------------------

The commit
~~~~~~~~~~

The operation in L5 produces one commit per cycle, which takes effect at the
edge that ends the cycle.

.. list-table:: Commit of the L5 operation
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Rule
   * - tag write
     - A lookup that is a miss and is admitted writes its victim way as
       ``{key[31:8], pending, new ID}``. A served F2 whose entry is admitted
       writes ``fill_way`` as ``{key[31:8], valid, entry ID}``. At most one
       way of one set is written.
   * - pseudo-LRU write
     - A lookup that hits a valid line or matches a pending line writes its
       set's bits with the matched way made most recent. No other operation
       writes them.
   * - miss-table change
     - A miss allocates the lowest free ID with its key. A merge appends to
       the matched entry. An admission whose victim is pending marks the
       victim's entry not admitted. A served F2 frees its entry.
   * - response
     - A hit, a served F2 and a replay each send one response.

``admit`` (called D below) is the only part of the commit computed late in
the cycle. Every register that depends on D is fed by a final 2:1
multiplexer whose select is D, with both inputs prepared from registered
state. The other parts are known early in L5 from registered results.

Tags
~~~~

The tag memories are read at edge 1 and written only by commits. A read at
edge 1 misses the write at edge 1 (the old word is returned) and the writes
at later edges. A one-entry tag last-write register (set, way, word, valid)
holds the commit of the previous edge. The L3 view is captured at edge 2 as
the memory words, overlaid first by the last-write register (the write at
edge 1) and then by the live commit (the write at edge 2). At edges 3 and 4
the live commit is applied to the L3 and L4 views. An overlay applies when
the commit's set equals the operation's set and replaces the written way's
word.

The tags keep their own registered copies of the L5 qualifiers (the L5
operation is a lookup without a miss-table match, a lookup that makes its
match most recent, or a served F2), computed in L4 from the L4 outcome, so
that the victim guess does not wait for the stage flops of the control unit.
The L4 lookup's match after the L5 commit is known from the key compare,
because only an L5 operation with the same key allocates or frees its entry.

Every set and tag compare between two stages is registered one stage ahead
of its use, from the registers of the previous stage (the L5 and L3 sets
are compared in L3 as the L4 and L2 sets at edge 2). The tag compare of each
way with the operation's tag is made once, on the L2 view, and is carried
and overlaid with the view, the written way taking the compare of the
commit's tag.

The pseudo-LRU bits are 256 sets of 3 flops. They are read in L2 (after the
write at edge 1) and the live commit is applied at edges 2, 3 and 4.

The L5 results are computed at edge 4 from the L4 view with the L5
operation's commit applied, and are therefore exactly the state that the
sequential rules give this operation. From them, at L5:

* hit is a valid way whose tag equals ``key[31:8]``;
* pending match is a pending way with that tag (it exists only if the key
  has an admitted entry, so it implies a merge);
* the victim is the lowest invalid way, else the pseudo-LRU way
  ``p[0] ? (p[2] ? 3 : 2) : (p[1] ? 1 : 0)``;
* the victim word gives its state and, if pending, its entry ID.

The match way used by the data-bank way multiplexer in L4 is taken from the
L3 view (the way holding the tag in any state other than invalid). A commit
between L3 and L5 can only remove that match, turn a pending match into a
valid one in the same way, or add a pending match, so whenever the lookup
hits at L5 its data came from the right way.

Miss-table match
~~~~~~~~~~~~~~~~

The miss table compares the L1 key with every valid entry in L1 (entry
state after edge 0). The match is registered at edge 1 with the live commit
applied, and the commit is applied again at edges 2, 3 and 4. An allocation
whose key equals the operation's key sets the match to the new ID. A free
whose ID equals the match clears it. The L5 match is final, so merge is
``lookup & !hit & match`` and miss is ``lookup & !hit & !match``.

Candidate counters
~~~~~~~~~~~~~~~~~~

The candidate copy of each row is read at edge 1 at ``index[10:4]``.
Increments are written at edge 3 of each lookup, so the read misses the
write of the lookup two ahead (edge 1) and of the lookup one ahead (edge 2).
A sketch last-write register for each row (word and address) holds the
write of the previous edge. Its owed value is not kept, because the owed
flops read in L2 already hold it. In L2 the owed count of the word is read
from the flops (after edge 1). The candidate words registered at edge 2 are,
for each row:

#. the memory word with the owed count read in L2;
#. replaced by the last-write word when the addresses match;
#. replaced by the word that the L3 lookup writes at edge 2, with its owed
   value, when the addresses match, or else the owed count raised by one
   (saturating at 7) when the L3 lookup halves.

In L3 each 4-bit counter of the word is shifted right by its owed count
(four or more reads as zero), the lookup's own counter is incremented with
saturation at 15, and the whole normalized word is written to both copies
at edge 3 with its owed count set to 0, or to 1 if this lookup halves. The
four incremented counters are registered as the candidate counters, and
their minimum is registered at edge 4 as the candidate estimate.

Halving
~~~~~~~

The lookup count is kept in L1 in operation order. A lookup that brings it
to ``HALVE_PERIOD`` or past it (when not zero) carries the halving flag, and
the count returns to zero. The halving is applied to the owed counts at
that lookup's edge 3, the same edge as its own increment: every owed count
is raised by one with saturation at 7, except the words that the lookup
writes, which are set to 1. Every younger lookup reads its words after that
edge, or forwards it as above, so it counts into the halved state. The
halving lookup decides on the counters before halving. Its victim owed
counts are read in L4, after edge 3, with one taken back when it halves
(the saturation at 7 rather than 4 keeps that exact, because every count of
4 or more reads as zero), and its fall-back adjustments leave out its own
halving. Older lookups have registered their counters before that edge.

The count is 16 bits and saturates at 65,535, so that it never passes below
a period written later. Halving is counted as an event at the lookup's L5.

Victim counters
~~~~~~~~~~~~~~~

The victim read must be launched at L3, while the two operations ahead of
the lookup (A in L5, B in L4) are undecided. Let X be the lookup in L3.

*Victim guess.* In L3 the victim guess ``v*`` is computed from X's L3 view
with these effects applied when A or B is in X's set: A's pseudo-LRU update
(final at A's L5), A's replacement of an invalid way (an invalid victim is
always replaced, so it does not depend on D), F2's change of a way to valid,
B's replacement of an invalid way when B's outcome as a miss does not depend
on A's decision, and B's possible pseudo-LRU update. B's possible update is
the way that B makes most recent under either outcome of A's decision. The
guess is the lowest invalid way that remains, else the pseudo-LRU way of
the result. If ``v*`` is valid or pending, the victim copy is read at edge 3
for the key rebuilt from ``v*``'s tag and the set.

The hash is linear, so the indices of every way's rebuilt key are computed
in L2 and registered with the L3 view, and the guess only selects them. The
words that overlay the view (the last-write register and the live commit)
hold the key of the operation that wrote them, in the same set, so their
indices are that operation's own indices, which the pipeline already
carries. The victim owed counts are read in L4 at the registered victim
indices (see Halving).

*Own read.* The victim words arrive in L4 and each row's counter is
selected and shifted by its owed count. Where the victim word address equals
the address that X itself writes at edge 3 in that row, the counter is taken
from X's own written word instead, because the memory returns the word
before X's increment. This covers a shared word and a shared counter alike.

*Fall-backs.* Two other sources hold the counters of a line whose occupant
is being decided:

* At edge 3, if A is a lookup miss in X's set, the fall-back register takes
  D ? A's candidate counters : A's victim counters, with the matching
  indices and A's victim way. Both inputs are prepared in A's L5 with the
  halving of A, then the increment and halving of B, then the increment of
  X applied in that order. An increment applies to a counter when the
  incrementing key's index in that row equals the selected key's index.
* At edge 4, if B is a lookup miss in X's set, B's D selects B's candidate
  counters or B's victim counters, prepared with B's halving and X's
  increment.

*Source.* In L4 the final victim way ``vX`` is computed from X's L4 view
with B's known effects (B's pseudo-LRU update and B's replacement of an
invalid way, both final at B's L5). The victim counters registered at edge
4 are:

.. list-table:: Victim counter source at edge 4
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Source
   * - B is a lookup miss in X's set and B's victim way is ``vX``
     - B's selected counters (the D path)
   * - else the fall-back register is valid and its way is ``vX``
     - the fall-back register
   * - otherwise
     - the own read

When ``vX`` is invalid the counters are not used, because an invalid victim
is always replaced.

*Why this is exact.* A and B can change the key held in a way only by an
admission into their own victim way. F2 changes a pending line to valid
with the same key. So every way other than the victim ways of A and B holds
in X's L3 view the key that it holds when X decides, and the table's first
two rows cover those two ways. It remains to show that ``vX = v*`` when
neither row applies.

B's outcome depends on A's decision only when A is a lookup miss in the same
set whose victim way ``a`` is valid or pending. Then the set has no invalid
way. D changes only way ``a`` and, since A's allocation happens either way,
B's hit or pending match can differ only if B's key is A's key (B gains a
pending match on ``a`` when A is admitted) or B's key is the line in ``a``
(B loses its match when A is admitted). In both cases B's update is "make
``a`` most recent" under one outcome and none under the other. If the
update happens, ``vX`` is the pseudo-LRU way after it, which is ``v*``. If
it does not, the pseudo-LRU bits are those that A saw, because a miss
updates nothing, so ``vX = a`` and the fall-back register covers it (or B's
D path, when B is also a miss with victim ``a``).

In every other case each effect of A and B on X's set except the two
decisions is known in L3 and applied to the guess, so ``vX = v*``. The
decisions change only the occupants of A's and B's victim ways, which the
first two rows cover.

*Worked cases.* Set S holds A0 to A3, pseudo-LRU victim way 0. A = key K
misses with victim A0, B = K, X = J misses. The guess applies B's possible
update (way 0 most recent) and reads way 2 or 3. If A admits K, B matches
the pending line and makes way 0 most recent, and X uses its own read. If
A refuses, B merges with no pending line, X's victim is way 0 holding A0,
and the fall-back register holds A0's counters. With B = A0 instead, B hits
only if A refuses, and if A admits K, B is a miss whose victim is way 0
holding K, so X takes B's D path, which selects A0's counters (B's
candidate) or K's (B's victim, itself taken from A's candidate).

Fills
~~~~~

F2 writes the data bank at its edge 3 using the entry's admitted bit as
registered in F2's L3. Only the lookup just ahead of F1 can still mark that
entry not admitted at the same edge, and that lookup then makes the way
pending for another key, whose data is never read before that key's own
fill rewrites it. A way that became valid for another key had its entry
marked earlier, so the registered bit is already clear and no write is
made. F2's tag write at L5 uses the admitted bit at L5, which is final,
because every older operation has committed.

Bank accesses are all made at edge 3 of the accessing slot, so reads and
F2's write never compete for the single port and every lookup reads the
bank after every older F2 has written it. No data forwarding is needed.

The replay count is the entry's length read at F2's L5, when every older
lookup has committed its merge and no younger one can merge, because the
entry is freed at that edge. Younger lookups of the fill's key see the line
valid (if admitted) and the entry free through their views and matches, so
they hit, or miss again and may take the ID just freed.

Miss-table allocation, merge, mark and free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All four happen only at commit, one per cycle. The lowest free ID is
computed in L5 from the registered valid bits, and the same ID is written
into the pending tag word. A mark names the entry of a pending victim, and
a pending line always has an admitted entry, so the mark never reaches a
free or reused ID. The new entry's admitted bit is D. Merges write
``next_tag[tail]`` and move the tail, so the list needs no read at merge
time.

The list walk reads ``next_tag[head]`` at F2's L5 and ``next_tag[current]``
at each replay's L5. The tile reuses a tag only after its response has been
transferred, and a requester's response is sent at or after the edge at
which its successor is read, so the table entries being walked are never
overwritten. A new entry for the ID just freed builds its list from other
tags.

Clearing pass
~~~~~~~~~~~~~

After the core reset is released, a counter runs for 128 cycles and writes
address 0 to 127 of all four tag memories and all eight sketch memories
with zeros and a full mask. The owed counts and pseudo-LRU bits are reset by
the synchronized reset. No operation is in flight, because both ready
outputs are low from reset until the edge after the pass ends.
``STATUS.CLEARING`` follows the counter.

Equivalence with operation order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof is an induction over edges with two invariants.

#. The memories and flop arrays hold, at every edge, the state after every
   operation that has committed (or, for the sketch, incremented) before
   that edge.
#. At the start of each cycle the registered copy of each operation in L2
   to L5 equals the state after every operation that has committed before
   that cycle, restricted to what the operation needs.

Each read misses exactly the writes of its own edge and of the edges until
the copy is registered, and each of those writes is made by the operation in
one fixed stage at one fixed edge. The forwarding listed above takes each of
them from that stage. A stage that holds no operation, or an operation that
changes nothing, contributes nothing, so the rules do not depend on the
distance between operations. At L5 every older operation has committed, so
the copy is the sequential state before the operation and its outcome is the
sequential outcome. The victim counters are the one value needed before the
older operations have committed, and the previous section shows that the
source chosen at edge 4 holds the counters of the final victim in the state
after the operation's own increment. Sketch increments and halvings happen
in order at edge 3 and are forwarded the same way.

Lookups and fills transferred at one edge are ordered lookup first, and a
lookup transferred after a fill enters L1 after the fill's F2 (see Slot
arbitration), so pipeline order is operation order.

Admission loop
~~~~~~~~~~~~~~

Back-to-back misses to one set make the admission decision a one-cycle
loop. It runs from the L5 victim counter flops, through the minimum of four
and the victim compare, to D, and from D through the forwarding multiplexer
into the victim counter register of the lookup in L4 and to the tag write
enable. The register closes the loop in one cycle.

.. list-table:: Admission loop estimate (SS, 0.63 V)
   :header-rows: 1

   * - Step
     - Delay
   * - clock to output of the L5 victim counter flops
     - 50 ps
   * - minimum of four and compare with the candidate estimate
     - 200 ps
   * - gating with miss and invalid victim (``erc_admit`` last stage)
     - 50 ps
   * - fan-out of D to about 500 loads (buffer tree)
     - 100 ps
   * - wire across the tag and sketch cluster
     - 50 ps
   * - forwarding multiplexer, or tag write enable AND
     - 25 ps
   * - setup (tag memory 50 ps, flops 30 ps)
     - 50 ps
   * - total
     - about 525 ps against 1,150 ps

The minimum and compare can be built as the OR of four 4-bit compares of
the candidate estimate with each victim counter, which is the same function
(a value exceeds the minimum exactly when it exceeds one of the four) and
about 125 ps. D also enables the miss table's new admitted bit and
not-admitted mark, the views of the L3 and L4 operations, and the
fall-back register of the L3 operation, each behind a final 2:1 multiplexer.
The victim guess and its read address never depend on D.

Slot arbitration
----------------

Slot kinds and the request register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kind of the slot in L1 for the next cycle is chosen in each cycle from
registered state, with this priority:

#. F1, in the cycle after a fill's transfer edge;
#. F2, in the cycle after F1;
#. a replay, when replays remain to be scheduled, a credit is free and no
   lookup waits in the request register;
#. otherwise the lookup in the request register, or an empty slot.

The request register is loaded at every edge at which ``lkp_valid`` and
``lkp_ready`` are both high. While the L1 slot is F1, F2 or a replay, it
holds its lookup, which then waits. The lookup transferred at the edge after
a fill therefore waits two cycles and enters after F2. A lookup transferred
at the fill's own edge is in L1 in the cycle before F1, because the fill was
not known when that slot was chosen. Both give operation order. A fill is
never transferred while replays remain, so no replay can take the slot of a
lookup that precedes a fill.

A lookup transferred while replays remain can meet at most the one replay
that was chosen before its transfer was known, because the next replay
yields to a waiting lookup. Every lookup is therefore in L1 at most two
cycles after its transfer and in L5 at most six, whatever ``resp_ready``
does, since its credit was taken when ``lkp_ready`` was loaded. An APB
access reaches the core at least eleven ``clk`` cycles after its transfer
starts (one ``pclk`` cycle of 10 ns, the request synchronizer and
``reg_valid``), so the register file meets every lookup in transfer order:
a lookup transferred before the access starts has read ``HALVE_PERIOD`` in
L1 and ``TIE_LIMIT`` in L5 and counted its events before the access is
performed. During a long replay run with lookups waiting, lookups and
replays take alternate slots.

``lkp_ready``
~~~~~~~~~~~~~

``lkp_ready`` is a flop, ANDed at the output with the synchronized core
reset, so it is low while ``rst_n`` is low. The flop is loaded with 1 only
if all of these hold for the transfer at the following edge:

* the request register will be empty at that edge: the slot chosen for the
  next cycle is a lookup slot, or no lookup can be transferred at the coming
  edge (the flop is low) and the lookup now in the register, if any, is in
  L1 in this cycle;
* a credit is free after ``fill_ready`` and a replay have taken theirs;
* the miss table could absorb a miss from every lookup in flight;
* the clearing pass has ended.

The miss-table rule is ``free_count >= in_flight + lkp_ready + 1``, where
``free_count`` is the registered number of free entries and ``in_flight``
counts the lookups that have been transferred and have not yet left L5 (the
one in L5 allocates at the coming edge and is not yet in ``free_count``). Every
lookup can allocate at most once, so a lookup that reaches L5 as a miss
always finds a free ID. Frees are left out, which only delays a lookup.

``fill_ready`` and fill acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_ready`` is a flop, ANDed at the output with the synchronized core
reset. It is loaded with 1 when no fill is in progress (the previous fill's
last response-producing slot has left L5 by the edge that loads it), a
credit is free and the clearing pass has ended. It holds its credit while it
is high, so it stays high while the slice is idle. The flop loaded at a
transfer edge was decided before the transfer was known, so its next state
also takes the live ``fill_valid``: a high flop stays high only while
``fill_valid`` is low, and at a transfer its credit passes to the fill's F2.

The fill buffer in each data slice and the fill ID register in the miss
table capture ``fill_data`` and ``fill_id`` at every edge at which the
``fill_ready`` flop is high. Their clock gates are enabled by that flop, so
no input reaches a clock gate enable. The transfer itself (``fill_valid``
and ``fill_ready``) is registered as ``fill_new``.

The issued check uses the entry state at the transfer edge. A miss request
transferred at edge k sets the entry's issued bit at edge k+1, from a
registered copy of the transfer and its ID (``sent``, ``sent_id``). In the
cycle after the transfer edge f the fill is served if ``fill_id`` is below
``MISS_ENTRIES`` and the entry is issued, or was sent at edge f itself
(``sent`` and ``sent_id`` equal to the fill's ID). The result is registered
as ``fill_served`` at edge f+1. An entry allocated at edge f is not issued,
and no entry can be freed at edge f, because the previous fill's F2 has
committed before ``fill_ready`` rose.

A fill that is not served still takes F1 and F2, which do nothing except
count ``FILL_ERRORS`` at F2's L5 and return F2's credit. This keeps one
fill sequence and counts the event in operation order.

Credits
~~~~~~~

The response path holds nine responses: seven storage entries in the
response queue and two output registers. The credit counter in the control
unit starts at nine. A credit is taken when ``lkp_ready`` is loaded with 1,
when ``fill_ready`` rises and when a replay slot is scheduled. It is
returned:

* in the cycle after a response is transferred at the port (from the
  response queue);
* at L5 by a lookup that does not hit and by an F2 that is not served;
* in the cycle after an edge at which ``lkp_ready`` was high and no transfer
  took place.

Every response in storage or in an output register, and every operation in
flight that may produce one, holds a credit, so the storage never
overflows. Returns are used in the cycle they arrive. An idle ``lkp_ready``
cycles through two credits (the one of the edge being offered and the one
being loaded), and an idle ``fill_ready`` keeps one.

Throughput with every lookup hitting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup transferred at edge k had its credit taken when ``lkp_ready`` was
loaded at edge k-1. Its response is loaded into an output register at edge
k+5 and transferred at edge k+6. The queue returns the credit in cycle k+6,
and it is taken again when ``lkp_ready`` is loaded at edge k+7, for the
lookup at edge k+8. Each lookup credit serves one lookup every eight
cycles, so eight credits keep ``lkp_ready`` high at every edge. The ninth is
held by ``fill_ready``. The output stage moves one response every cycle (see
below), the request register never holds without a fill, and the slice
cannot take more than one lookup an edge, so the rate is exactly one
lookup and one response per cycle.

Response output stage
---------------------

The response queue is split into the control unit (``erc_resp_queue``) and
eight data slices (``erc_data_slice``). Each slice holds 64 bits of seven
storage entries and of two output registers. ``erc_resp_queue`` holds the
tag and hit bit of the same entries.

Only the select flops see the live ``resp_ready``. Each slice has one, and
``erc_resp_queue`` has two, a 2-bit read count whose low bit equals every
slice's select flop. At each edge the select flops toggle and the read count
advances when ``resp_valid & resp_ready``. ``resp_data`` is the output
register that the select flop chooses. ``resp_valid`` is high when the
2-bit write count differs from the read count, ANDed with the synchronized
reset.

The output registers are loaded only from registered state:

* ``out_count`` (write count minus read count, 0 to 2) is decoded from the
  two count registers, and ``stored`` (0 to 7) is a register;
* if ``out_count`` is below 2 and ``stored`` is not zero, the storage head
  is loaded into the output register at the low bit of the write count;
* if ``out_count`` is below 2 and ``stored`` is zero, the response being
  pushed from L5 (if any) goes straight into that output register;
* otherwise the pushed response is written into storage at its tail.

*Sustained rate.* With ``resp_ready`` high, one response is pushed, one
loaded and one transferred at every edge, and ``out_count`` stays at 1, so
every push takes the bypass and one response leaves at every edge. After a
stall, ``out_count`` is 2 and storage drains by one at each edge while each
new push goes to the tail.

*No loss or duplicate.* A response is loaded only into the output register
after the last valid one, which is never the one at the port: when
``out_count`` is 1 the loaded register is the other one, and when it is 0
``resp_valid`` is low. The transfer at the same edge only makes the
registered count conservative, so the registers never overfill. The select
flops advance exactly once for each transfer, and the storage holds at most
seven because of the credits. A storage entry read and written at one edge
gives the old value to the output register.

Miss port
---------

Allocations push their IDs into the issue FIFO (``MISS_ENTRIES`` deep) at
commit, so requests leave in allocation order. The miss output register
(``miss_valid``, ``miss_key``, ``miss_id``) is loaded when the FIFO is not
empty and the register is empty or is being transferred (``!miss_valid |
miss_ready``, with the live ``miss_ready``), from the FIFO head's ID and the
key of that entry. The FIFO read pointer advances on the same condition, and
``sent`` registers the transfer. These flops (45 at 16 entries, 46 at 32)
are the only ones that see ``miss_ready``. ``miss_valid`` is ANDed with the synchronized
reset. A request can leave at every edge. A miss that commits at edge e is
pushed at edge e and loaded into the output register at edge e+1, so it can
be transferred at edge e+2 at the earliest.

Timing summary
--------------

.. list-table:: Main paths (SS, 0.63 V, budget about 1,150 ps)
   :header-rows: 1
   :widths: 48 12 40

   * - Path
     - Estimate
     - Note
   * - admission loop, L5 counters to D to next register and tag write
       enable
     - 525 ps
     - the one-cycle loop
   * - L3 victim guess: B's outcome options, guess, index multiplexer,
       victim copy address
     - 750 ps
     - never depends on D
   * - L3 increment: normalize, increment, both copies' write data
     - 350 ps
     -
   * - L2 candidate capture from memory data and forwarding
     - 330 ps
     - from 240 ps data
   * - L4 victim counters: memory data, nibble select, shift, own-word
       forward, source multiplexer
     - 500 ps
     - D path ends at 575 ps
   * - L4 way multiplexer into response data
     - 350 ps
     - from 240 ps data
   * - F2 merge: bank read data, way replace, bank write data
     - 380 ps
     - local to each bank
   * - ``resp_ready`` (560 ps budget) to the eight slice select flops and
       the 2-bit read count along the north edge
     - 800 ps
     - about 150 ps of wire
   * - ``miss_ready`` (625 ps budget) to 45 flops
     - 770 ps
     -
   * - output register through select multiplexer to ``resp_data``
     - 180 ps
     - against 590 ps left by the 560 ps budget

These are the estimates that the design was planned with. The placement of
the RTL at commit ``f3e2cf8``, at SS with 5% OCV, 10% on the memories,
40 ps of uncertainty and ideal clocks, meets every path, and its worst paths
are port paths (+46.2 ps from the synchronized core reset to
``lkp_ready``, +52.3 ps from ``miss_ready`` into the miss issue stage). The
RTL changes that brought the core there are listed in Specification of the
embedding cache slice, section Restructuring for timing.

Modules and ports
-----------------

Every module is in its own file ``rtl/<module>.sv``. The leaf modules
(``erc_reset_sync``, ``erc_sync``, ``erc_clock_gate``, ``erc_data_ram``,
``erc_pair_ram``, ``erc_apb_bridge``, ``erc_regfile``) have fixed ports and
are used as they are. ``rst_n`` on every module below is the synchronized
core reset, which asserts asynchronously and is released on ``clk``. Flops
use it synchronously, and the four handshake outputs also use it as a
combinational gate. Every clock gate has ``test_enable`` tied to
``scan_en``.

.. list-table:: Partitions
   :header-rows: 1
   :widths: 10 30 60

   * - Partition
     - Modules
     - Contents
   * - P, pipeline
     - ``erc_slice``, ``erc_control``, ``erc_key_hash``, ``erc_tags``,
       ``erc_sketch``, ``erc_admit``
     - Top wiring, request register, slot arbitration, credits, ready
       outputs, clearing pass, lookup count and events. Hashes. Tag
       memories, views, pseudo-LRU and victim choice. Sketch with owed
       counts and forwarding. Admission compare.
   * - Q, miss table
     - ``erc_miss_table``, ``erc_miss_issue``
     - Entries, key compare, lowest free ID, merge, marks, frees, next-tag
       table, replay walk and issued check. Issue FIFO and miss port.
   * - R, data path
     - ``erc_data_slice``, ``erc_resp_queue``
     - Data banks, fill buffer, F2 merge, way multiplexer, response storage,
       output registers and select flops. Response-queue control and credit
       return.

Top level
~~~~~~~~~

``erc_slice`` has the ports of the interface specification, in its order,
with ``parameter int MISS_ENTRIES = 16``. It instantiates two reset
synchronizers (``rst_n`` on ``clk``, ``presetn`` on ``pclk``), the APB
bridge and register file, one each of ``erc_control``, ``erc_tags``,
``erc_sketch``, ``erc_admit``, ``erc_miss_table`` and ``erc_resp_queue``,
and eight ``erc_data_slice`` (slice b on ``resp_data[64b+63:64b]`` and
``fill_data[64b+63:64b]``). It contains wiring only. ``scan_out`` is tied
low. The connections that are not one-to-one by name are:

.. list-table:: Top-level connections
   :header-rows: 1

   * - Signal
     - From
     - To
   * - ``l1_key``
     - ``erc_control``
     - ``erc_tags.l1_key``, ``erc_miss_table.lookup_key``
   * - ``mt_match``, ``mt_match_id``, ``mt_free_id``, ``mt_free_count``
     - ``erc_miss_table.lookup_match``, ``lookup_match_id``, ``free_id``,
       ``free_count``
     - ``erc_control``; ``mt_free_id`` also to ``erc_tags``
   * - ``l5_miss``
     - ``erc_control``
     - ``erc_admit.miss``, ``erc_miss_table.allocate``
   * - ``l5_merge``, ``l5_merge_id``
     - ``erc_control``
     - ``erc_miss_table.merge``, ``merge_id``
   * - ``admit``
     - ``erc_admit``
     - ``erc_control``, ``erc_tags``, ``erc_sketch``, ``erc_miss_table``
   * - ``l5_victim_way``, ``l5_victim_pending``, ``l5_victim_id``
     - ``erc_tags``
     - ``erc_miss_table.victim_way``, ``victim_pending``, ``victim_id``
   * - ``l5_candidate_estimate``, ``l5_victim_counts``,
       ``l5_victim_invalid``
     - ``erc_sketch``, ``erc_tags``
     - ``erc_admit.candidate_estimate``, ``victim_counts``,
       ``victim_invalid``
   * - ``l3_set``
     - ``erc_tags``
     - ``erc_data_slice.bank_address``
   * - ``l4_way``
     - ``erc_tags``
     - ``erc_data_slice.way_select``
   * - ``fill_way``
     - ``erc_miss_table``
     - ``erc_tags``, ``erc_data_slice``
   * - ``resp_valid``
     - ``erc_resp_queue``
     - port and every ``erc_data_slice``

``erc_control`` (P)
~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module erc_control (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        lkp_valid,
     output logic        lkp_ready,
     input  logic [31:0] lkp_key,
     input  logic [7:0]  lkp_tag,
     input  logic        fill_valid,
     output logic        fill_ready,
     output logic        fill_capture,
     output logic        fill_new,
     input  logic [15:0] halve_period,
     output logic        clearing,
     output logic [6:0]  clear_address,
     output logic [5:1]  stage_lookup,
     output logic [5:1]  stage_fill_first,
     output logic [5:1]  stage_fill_second,
     output logic [5:1]  stage_replay,
     output logic [5:1]  stage_halve,
     output logic [31:0] l1_key,
     output logic [7:0]  l1_set,
     output logic [43:0] l1_index,
     output logic [31:0] l5_key,
     output logic [7:0]  l5_lkp_tag,
     output logic        l4_mt_match,
     output logic        l5_miss,
     output logic        l5_merge,
     output logic [5:0]  l5_merge_id,
     input  logic        l5_hit,
     input  logic        admit,
     input  logic        mt_match,
     input  logic [5:0]  mt_match_id,
     input  logic [5:0]  mt_free_id,
     input  logic [6:0]  mt_free_count,
     input  logic        fill_served,
     input  logic [31:0] fill_key,
     input  logic [5:0]  fill_entry,
     input  logic        fill_admitted,
     input  logic [7:0]  fill_head_tag,
     input  logic [8:0]  fill_length,
     output logic        fill_complete,
     output logic        replay_advance,
     input  logic [7:0]  replay_tag,
     output logic        bank_enable,
     output logic        bank_write,
     output logic        push,
     output logic [7:0]  push_tag,
     output logic        push_hit,
     output logic        response_source,
     input  logic        credit_return,
     output logic        event_lookup,
     output logic        event_hit,
     output logic        event_merge,
     output logic        event_miss,
     output logic        event_admission,
     output logic        event_fill,
     output logic        event_fill_error,
     output logic        event_halving
   );

.. list-table:: ``erc_control`` signals
   :header-rows: 1
   :widths: 26 14 60

   * - Signal
     - Cycle
     - Meaning
   * - ``fill_capture``
     - every cycle
     - the ``fill_ready`` flop before reset gating; enables the fill buffer
       and fill ID register at the coming edge
   * - ``fill_new``
     - cycle f
     - a fill was transferred at edge f
   * - ``clearing``, ``clear_address``
     - clearing pass
     - write address 0 to 127 of the tag and sketch memories at the coming
       edge; also ``STATUS.CLEARING``
   * - ``stage_*[n]``
     - Ln
     - the operation in Ln is of that kind; ``stage_halve[n]`` marks a
       lookup that halves
   * - ``l1_key``, ``l1_set``, ``l1_index``
     - L1
     - key of the L1 slot (the fill's key for F1 and F2), its set and its
       four indices ``{row3, row2, row1, row0}``, 11 bits each
   * - ``l5_key``, ``l5_lkp_tag``
     - L5
     - key and ``lkp_tag`` of the L5 operation
   * - ``l4_mt_match``
     - L4
     - the L4 lookup's registered miss-table match, before the L5 commit
   * - ``l5_miss``, ``l5_merge``, ``l5_merge_id``
     - L5
     - final outcome of the L5 lookup; early in the cycle
   * - ``bank_enable``, ``bank_write``
     - L3
     - L3 slot is a lookup or F1 (read), or a served F2 with its entry
       admitted (write)
   * - ``fill_complete``
     - F2's L5
     - served F2 commits: free the entry, start the walk
   * - ``replay_advance``
     - replay's L5
     - the replay sends ``replay_tag``; advance the walk
   * - ``response_source``
     - L4
     - the response data register takes the way multiplexer (0) or the fill
       buffer (1) at the coming edge; 1 when the L4 slot is not a lookup,
       because the fill buffer holds through the L5 of a fill's last slot
   * - ``push``, ``push_tag``, ``push_hit``
     - L5
     - a response leaves L5 at the coming edge with the response data
   * - ``event_*``
     - L5
     - one-cycle pulses to the register file, in operation order

``erc_key_hash`` (P)
~~~~~~~~~~~~~~~~~~~~

Combinational. ``set`` is the XOR of the key's four bytes and ``index`` holds
the four sketch indices of the interface specification (Key mapping), row r
in bits ``11r+10:11r``. One instance hashes the L1 key in ``erc_control``
and four hash the keys rebuilt from the L2 tag words in ``erc_tags``, one a
way.

.. code-block:: systemverilog

   module erc_key_hash (
     input  logic [31:0] key,
     output logic [7:0]  set,
     output logic [43:0] index
   );

``erc_tags`` (P)
~~~~~~~~~~~~~~~~

Holds the four tag memories (``erc_pair_ram``, one a way), the tag
last-write register, the L3 and L4 views, the L5 results, the pseudo-LRU
flops, the victim guess and final victim way, and the commit's tag and
pseudo-LRU writes.

.. code-block:: systemverilog

   module erc_tags (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        clearing,
     input  logic [6:0]  clear_address,
     input  logic [5:1]  stage_lookup,
     input  logic [5:1]  stage_fill_second,
     input  logic [31:0] l1_key,
     input  logic [7:0]  l1_set,
     input  logic [43:0] l5_index,
     input  logic        l4_mt_match,
     input  logic        admit,
     input  logic [5:0]  mt_free_id,
     input  logic        fill_served,
     input  logic        fill_admitted,
     input  logic [1:0]  fill_way,
     input  logic [5:0]  fill_entry,
     output logic [7:0]  l3_set,
     output logic [1:0]  l4_way,
     output logic [43:0] l3_victim_index,
     output logic        l3_victim_read,
     output logic        l3_fallback_capture,
     output logic [1:0]  l4_victim_source,
     output logic        l5_hit,
     output logic        l5_victim_invalid,
     output logic [1:0]  l5_victim_way,
     output logic        l5_victim_pending,
     output logic [5:0]  l5_victim_id
   );

.. list-table:: ``erc_tags`` outputs
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Cycle
     - Meaning
   * - ``l3_set``
     - L3
     - set of the L3 slot (any kind), the bank address
   * - ``l4_way``
     - L4
     - match way from the L3 view, registered
   * - ``l3_victim_index``, ``l3_victim_read``
     - L3
     - indices of the key rebuilt from the guess ``v*``; read when the L3
       slot is a lookup and ``v*`` is valid or pending
   * - ``l3_fallback_capture``
     - L3
     - the L3 slot is a lookup and the L5 operation is a lookup miss in its
       set; the sketch captures the fall-back at the coming edge
   * - ``l4_victim_source``
     - L4
     - 0 own read, 1 the L5 lookup's D path, 2 the fall-back register
   * - ``l5_hit``, ``l5_victim_*``
     - L5
     - registered L5 results

``erc_sketch`` (P)
~~~~~~~~~~~~~~~~~~

Holds the eight sketch memories (``erc_pair_ram``, candidate and victim copy
of each row), the owed-count flops (4 rows of 128 words, 3 bits), the
sketch last-write registers, the candidate words and counters, the victim
read, the fall-back register and the L5 victim counters.

.. code-block:: systemverilog

   module erc_sketch (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        clearing,
     input  logic [6:0]  clear_address,
     input  logic [5:1]  stage_lookup,
     input  logic [5:1]  stage_halve,
     input  logic [43:0] l1_index,
     input  logic [43:0] l3_victim_index,
     input  logic        l3_victim_read,
     input  logic        l3_fallback_capture,
     input  logic [1:0]  l4_victim_source,
     input  logic        admit,
     output logic [43:0] l5_index,
     output logic [3:0]  l5_candidate_estimate,
     output logic [15:0] l5_victim_counts
   );

``l5_victim_counts`` holds the victim key's counters of rows 3 to 0, 4 bits
each, and ``l5_candidate_estimate`` the minimum of the lookup's own counters
after its increment. Both are registered at edge 4. ``l5_index`` holds the
L5 operation's four indices, which ``erc_tags`` gives to the words that the
commit writes.

``erc_admit`` (P)
~~~~~~~~~~~~~~~~~

Combinational, fed only by L5 registers.
``admit = miss & (victim_invalid | candidate_estimate > min(victim_counts))``.
The greater-than result is the output of the compare's last stage, so that
the tie term of the table-limit revision (an 8-bit compare of ``l5_key[31:24]``
with the limit, from L5 registers, ANDed with an equal term) can be ORed in
there. The base revision has no port or logic for it.

.. code-block:: systemverilog

   module erc_admit (
     input  logic [3:0]  candidate_estimate,
     input  logic [15:0] victim_counts,
     input  logic        victim_invalid,
     input  logic        miss,
     output logic        admit
   );

``erc_miss_table`` (Q)
~~~~~~~~~~~~~~~~~~~~~~

Each entry holds valid, key (32 bits), issued, admitted, way (2), head (8),
tail (8) and length (9). Key, way and head are written only at allocation and
tail and length at allocation and merge, so each group has its own clock gate
and takes its data straight from the L5 inputs (the new length is computed
once, from the merging entry). Valid, issued and admitted are ungated flops.
The set is rebuilt from the key when it is needed. The next-tag table has 256
entries of 8 bits, each with its own clock gate. Every read of an entry's
fields, and the next-tag read of the walk, is an AND-OR select from a decoded
ID, which is smaller and shallower than a multiplexer tree in this library.
The fields of the fill's entry are selected in this way and registered, so
that the fill slots, the tag commit and the data banks start from flops. A
registered key or way can differ from the entry's only when the entry is
allocated after the fill's transfer, and such a fill is not served. The
module instantiates ``erc_miss_issue``.

The synchronized reset clears the valid and issued bits, the free count, the
fill ID register, ``fill_served``, the FIFO pointers, the miss output
register and ``sent``. The other fields are written before any served
operation reads them, so the fill fields of an entry that was never allocated
(seen only by a fill that is not served) are unknown in four-state
simulation.

.. code-block:: systemverilog

   module erc_miss_table #(
     parameter int MISS_ENTRIES = 16
   ) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic [31:0] lookup_key,
     output logic        lookup_match,
     output logic [5:0]  lookup_match_id,
     output logic [5:0]  free_id,
     output logic [6:0]  free_count,
     input  logic        allocate,
     input  logic        admit,
     input  logic [1:0]  victim_way,
     input  logic        victim_pending,
     input  logic [5:0]  victim_id,
     input  logic        merge,
     input  logic [5:0]  merge_id,
     input  logic [31:0] l5_key,
     input  logic [7:0]  l5_lkp_tag,
     input  logic        fill_capture,
     input  logic        fill_new,
     input  logic [5:0]  fill_id,
     output logic        fill_served,
     output logic [5:0]  fill_entry,
     output logic [31:0] fill_key,
     output logic [1:0]  fill_way,
     output logic        fill_admitted,
     output logic [7:0]  fill_head_tag,
     output logic [8:0]  fill_length,
     input  logic        fill_complete,
     input  logic        replay_advance,
     output logic [7:0]  replay_tag,
     output logic        miss_valid,
     input  logic        miss_ready,
     output logic [31:0] miss_key,
     output logic [5:0]  miss_id
   );

.. list-table:: ``erc_miss_table`` signals
   :header-rows: 1
   :widths: 24 8 14 54

   * - Signal
     - Dir
     - Cycle
     - Meaning
   * - ``lookup_key``
     - in
     - L1
     - key of the L1 slot
   * - ``lookup_match``, ``lookup_match_id``
     - out
     - L1
     - combinational compare of ``lookup_key`` with every valid entry, from
       registered entry state; P applies the commit
   * - ``free_id``
     - out
     - every cycle
     - lowest free ID, combinational from registered valid bits; the ID that
       ``allocate`` takes at the coming edge
   * - ``free_count``
     - out
     - every cycle
     - registered number of free entries
   * - ``allocate``
     - in
     - L5
     - the L5 lookup is a miss: at the coming edge entry ``free_id`` becomes
       valid with ``l5_key``, issued 0, admitted ``admit``, way
       ``victim_way``, head and tail ``l5_lkp_tag``, length 1, and its ID
       is pushed into the issue FIFO
   * - ``admit``
     - in
     - L5, late
     - D; with ``victim_pending`` it clears the admitted bit of entry
       ``victim_id`` at the coming edge
   * - ``victim_way``, ``victim_pending``, ``victim_id``
     - in
     - L5
     - the L5 lookup's victim way, whether it is pending, and its owner
   * - ``merge``, ``merge_id``
     - in
     - L5
     - at the coming edge ``next_tag[tail] = l5_lkp_tag``, tail becomes
       ``l5_lkp_tag``, length increases by one
   * - ``l5_key``, ``l5_lkp_tag``
     - in
     - L5
     - key and tag of the L5 lookup
   * - ``fill_capture``
     - in
     - every cycle
     - capture ``fill_id`` at the coming edge
   * - ``fill_new``
     - in
     - cycle f
     - the captured ID belongs to a fill transferred at edge f; evaluate the
       issued check and register ``fill_served`` at edge f+1
   * - ``fill_served``
     - out
     - from f+1 to the next fill
     - the fill is served
   * - ``fill_entry``
     - out
     - from f
     - the captured fill ID
   * - ``fill_key``, ``fill_way``, ``fill_admitted``
     - out
     - from f+1
     - fields of entry ``fill_entry``, registered at every edge;
       ``fill_admitted`` is registered from the entry's next admitted bit,
       so it always equals the entry's bit
   * - ``fill_head_tag``, ``fill_length``
     - out
     - F2's L5
     - head and length of entry ``fill_entry``, registered at every edge;
       the length is final at F2's L5 because the last merge into the entry
       commits at the end of F2's L3
   * - ``fill_complete``
     - in
     - F2's L5
     - at the coming edge the entry becomes free (valid and issued 0) and
       the walk register takes ``next_tag[head]``
   * - ``replay_advance``
     - in
     - replay's L5
     - at the coming edge the walk register takes ``next_tag[replay_tag]``
   * - ``replay_tag``
     - out
     - replay's L5
     - the walk register, the tag of the replay in L5
   * - ``miss_*``
     - port
     - every cycle
     - as in the interface specification; ``miss_valid`` ANDed with
       ``rst_n``

``erc_miss_issue`` (Q)
~~~~~~~~~~~~~~~~~~~~~~

The issue FIFO and the miss output register, inside ``erc_miss_table``.
``head_key`` is the key of entry ``head_id``, from the table. Each FIFO slot
has its own clock gate, enabled by a push at its index.

.. code-block:: systemverilog

   module erc_miss_issue #(
     parameter int MISS_ENTRIES = 16
   ) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        push,
     input  logic [5:0]  push_id,
     output logic [5:0]  head_id,
     input  logic [31:0] head_key,
     output logic        sent,
     output logic [5:0]  sent_id,
     output logic        miss_valid,
     input  logic        miss_ready,
     output logic [31:0] miss_key,
     output logic [5:0]  miss_id
   );

``sent`` is the registered ``miss_valid & miss_ready`` of the previous edge
and ``sent_id`` the registered ``miss_id`` of that edge. The table sets the
issued bit of ``sent_id`` at the edge after ``sent`` is high.

``erc_data_slice`` (R)
~~~~~~~~~~~~~~~~~~~~~~

Slice b holds data bank b (``erc_data_ram``, bytes ``8b`` to ``8b+7`` of all
four ways, way w in bits ``64w+63:64w``, address = set), the F2 merge, the
way multiplexer and 64-bit response data register, the fill buffer bytes,
seven storage entries and two output registers (each with a clock gate),
and the select flop.

.. code-block:: systemverilog

   module erc_data_slice (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        bank_enable,
     input  logic        bank_write,
     input  logic [7:0]  bank_address,
     input  logic [1:0]  fill_way,
     input  logic [1:0]  way_select,
     input  logic        fill_capture,
     input  logic [63:0] fill_data,
     input  logic        response_source,
     input  logic        store_write,
     input  logic [2:0]  store_index,
     input  logic [6:0]  head_select,
     input  logic        output_load,
     input  logic        output_index,
     input  logic        output_source,
     input  logic        resp_valid,
     input  logic        resp_ready,
     output logic [63:0] resp_data
   );

.. list-table:: ``erc_data_slice`` signals
   :header-rows: 1
   :widths: 24 14 62

   * - Signal
     - Cycle
     - Meaning
   * - ``bank_enable``, ``bank_write``, ``bank_address``
     - L3
     - bank access at the coming edge; a write stores the bank's current
       read data with way ``fill_way`` replaced by the fill buffer
   * - ``fill_way``
     - F2's L3
     - way replaced by the merge
   * - ``way_select``, ``response_source``
     - L4
     - way of the bank read data, or the fill buffer, registered as response
       data at the coming edge (loaded at every edge)
   * - ``fill_capture``, ``fill_data``
     - every cycle
     - fill buffer clock-gate enable and the slice's fill bytes
   * - ``store_write``, ``store_index``
     - L5
     - write the response data into storage entry ``store_index``
   * - ``head_select``
     - every cycle
     - storage entry at the head, one-hot
   * - ``output_load``, ``output_index``, ``output_source``
     - every cycle
     - load output register ``output_index`` from the head (0) or the
       response data (1) at the coming edge
   * - ``resp_valid``, ``resp_ready``
     - every cycle
     - the select flop toggles at an edge at which both are high
   * - ``resp_data``
     - every cycle
     - output register chosen by the select flop

``erc_resp_queue`` (R)
~~~~~~~~~~~~~~~~~~~~~~

Holds the tag and hit bit of the seven storage entries and two output
registers (each with a clock gate), the storage head, tail and count, the
2-bit write and read counts of the output registers, and the credit return.

.. code-block:: systemverilog

   module erc_resp_queue (
     input  logic       clk,
     input  logic       rst_n,
     input  logic       scan_en,
     input  logic       push,
     input  logic [7:0] push_tag,
     input  logic       push_hit,
     output logic       store_write,
     output logic [2:0] store_index,
     output logic [6:0] head_select,
     output logic       output_load,
     output logic       output_index,
     output logic       output_source,
     output logic       resp_valid,
     input  logic       resp_ready,
     output logic       resp_hit,
     output logic [7:0] resp_tag,
     output logic       credit_return
   );

.. list-table:: ``erc_resp_queue`` rules
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Value in each cycle (all from registers)
   * - ``output_load``
     - ``out_count < 2 & (stored != 0 | push)``
   * - ``output_source``
     - ``stored == 0``, registered with the count
   * - ``output_index``
     - low bit of the write count
   * - ``store_write``, ``store_index``
     - ``push & !(stored == 0 & out_count < 2)``, at the tail
   * - ``head_select``
     - the head, one-hot; it rotates when ``output_load & !output_source``
   * - ``resp_valid``
     - ``write_count != read_count``, ANDed with ``rst_n``
   * - ``resp_tag``, ``resp_hit``
     - the output register chosen by the low bit of the read count
   * - ``credit_return``
     - the read count differs from its value in the previous cycle, so one
       response was transferred at the last edge

Size
----

The estimate below was counted by hand from the structures above at
``MISS_ENTRIES = 32``, before any synthesis. The first synthesis at 32
entries counted 54,476 cells and 14,280 flops without the reset
synchronizers (run record Sizing of the miss table, RTL of commit
``270d41f``). That record counts two of the units on their own.

.. list-table:: Size at 32 miss entries, estimate and first synthesis
   :header-rows: 1

   * - Unit
     - Partition
     - Flops, estimate
     - Cells, estimate
     - Cells, first synthesis
   * - data slices (fill buffer, storage, output registers, merge, way
       multiplexer), eight, and response-queue control
     - R
     - 5,740
     - 13,900
     - about 16,700
   * - miss table (entries 2,000 flops, next-tag table 2,050, issue FIFO,
       miss port)
     - Q
     - 4,300
     - 12,000
     - not separated
   * - sketch (owed counts 1,540 flops, forwarding, victim path)
     - P
     - 2,540
     - 10,500
     - about 18,200
   * - tags (views, pseudo-LRU 770 flops, victim choice)
     - P
     - 1,250
     - 5,000
     - not separated
   * - control, request register, hashes, admission, credits
     - P
     - 360
     - 1,900
     - not separated
   * - APB bridge, register file, statistics
     - P
     - 370
     - 2,000
     - not separated
   * - total
     -
     - 14,560
     - 45,300
     - 54,476

The sketch grew most, from its eight owed-count read ports and the update
logic of its 512 owed counts, and the data slices next, from the F2 merge.
A miss entry costs about 144 cells rather than the estimated 250, so no
setting from 16 to 48 entries reaches the planned 48,000 cells, and
``MISS_ENTRIES`` is 16, which gave 52,172 cells. After the restructuring for
timing the flow's synthesis of commit ``f3e2cf8`` counts 53,376 cells (run
record Placement after the RTL's victim and fill restructuring).

Choices made in this design
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Choice
   * - response storage
     - seven entries plus two output registers, nine credits: eight for the
       lookup credit loop and one held by ``fill_ready``
   * - ``fill_ready`` when idle
     - high, holding one credit
   * - fill that is not served
     - takes F1 and F2 as empty slots and counts the error at F2's L5
   * - replay priority
     - above a lookup that has not yet waited, below one that waits in the
       request register
   * - lookup count
     - 16 bits, saturating at 65,535
   * - owed-count reads
     - candidate in L2, after the read edge; victim in L4, after the
       increment edge, with the lookup's own halving taken back
   * - set field of a miss entry
     - rebuilt from the stored key
   * - issued bit
     - set one edge after the miss transfer, with ``sent`` and ``sent_id``
       covering the check at the transfer edge
   * - clock gates
     - one for each response storage entry and output register, fill buffer
       slice, next-tag entry and issue FIFO slot, and two for each miss entry
       (allocation fields, list fields)
   * - bank reads
     - every lookup and every F1 reads all eight banks at edge 3
   * - fill data write
     - uses the admitted bit registered in F2's L3

Deviations from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Deviation and reason
   * - data-bank timing
     - The earlier plan launches the bank read in L2 and multiplexes the
       words in L4, but the macro's read data changes at the next access, one
       cycle after it appears. The bank access is made at edge 3, and the
       words are multiplexed and registered in L4.
   * - lookup after a fill
     - ``lkp_ready`` is registered, so it cannot fall for the edge after a
       fill's transfer. In the earlier plan that lookup would enter ahead of
       F1 and merge into the fill's entry, where the order requires it to
       hit. The request register now holds such a lookup until F1 and F2
       have entered, and ``lkp_ready`` is low while it holds.
   * - second victim fall-back
     - The earlier plan falls back only to the L5 operation's victim way. When
       the L4 operation is itself a miss in the same set, its victim is the
       same way, and its own decision (made while the younger lookup is in
       L4) chooses the occupant. Example: A misses on K with victim A0, B
       misses on J in the same set, X misses. X's victim is way 0, holding J,
       K or A0. The younger lookup now also takes the L4 operation's
       candidate or victim counters, selected by that operation's decision.
   * - halving edge
     - Applied after the halving lookup's decision at L5, a halving would
       also halve the increments that the next two lookups have already
       written at their L3. Halving is applied to the owed counts at the
       halving lookup's own increment edge instead, and its own decision
       leaves the halving out.
