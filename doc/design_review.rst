Design review
=============

The plan of the slice was reviewed before any design work, from the
requirements and the plan alone. Every finding is a fault shown by a worked
case. Rows DR-1 to DR-16 come from that review. Rows DR-17 to DR-19 are
faults found later in the fixes of DR-12, DR-5 and DR-16, and rows DR-20 to
DR-22 come from a review of the plan for release 1.1 (spare cells in the
base and a metal-only ECO revision). Each row gives the fix now in the
specification and the test or run that covers it.

Bench runs are named by their plusargs (``test=hazards`` and so on) and
their cases as in Specification of the embedding cache slice, section
Verification. Every run named here passes at commit ``2c8f56e``. The Murphi
models are run by ``make model``, and their seeded faults and traces are
listed in the same specification, section Model checking. The trace
comparison replays the sustained workload and compares its port trace with
the one recorded before the restructuring for timing. Run records are kept
in runs/ and are named by their titles.

.. list-table::
   :header-rows: 1
   :widths: 6 9 37 32 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Set S holds four lines and its pseudo-LRU victim is way 0. Three
       lookups follow back to back: key K misses and is being decided at L5,
       K again is at L4, and key J misses at L3. If the first K is admitted
       into way 0, the second hits the pending line and makes way 0 most
       recent, so J's victim becomes a way whose counters were never read.
       A hit on a line that an older miss is replacing fails the same way.
     - Hit, merge and pseudo-LRU results are final at L5, in order. The
       victim read at L3 is launched for the pseudo-LRU way with the L4
       operation's possible update applied. Where that update does not
       happen, the victim is the L5 operation's victim way, whose old and
       new occupants' counters are already registered.
     - ``test=hazards``, the four DR-1 cases (K or A0 behind an admitted
       or refused K, then J) and the hits on a line being replaced at
       spacings 0 to 2. The pipeline model, whose faults 2 and 6 leave out
       the two pseudo-LRU terms of the guess. The trace of fault 6 has no
       directed bench case yet.
   * - DR-2
     - serious
     - A lookup's victim counters are read on the edge that writes the
       lookup's own increment. If candidate K and victim V share a row-2
       word and counter, the read returns the count before K's increment.
       With K's counters at 6, 7, 6, 9 after the increment and V's at 8, 9,
       6, 7, the tie (6 against 6) should be refused, yet V's row-2 counter
       reads 5 and K is admitted.
       About 3% of decisions share a word.
     - The operation's own written word is forwarded into its victim data
       where the word addresses match. A two-port read at the address being
       written returns the old word, and the memory models do exactly that.
     - ``test=hazards``, the DR-2 cases in each sketch row, spaced and back
       to back, and the own-count victim cases. Pipeline model fault 1.
   * - DR-3
     - serious
     - ``resp_ready`` is held low while eight hits fill the response queue,
       and a fill with four requesters then arrives. Its second slot and
       three replays make four responses with no queue entry to go to, and
       no stage can stall, so they are lost.
     - Every slot that can produce a response takes a response-queue credit
       before it enters the pipeline. ``fill_ready`` and every replay wait
       for a credit.
     - ``test=backpressure``, fills with 1, 4 and 16 requesters while every
       credit is taken. Message model fault 4.
   * - DR-4
     - serious
     - Key K is pending in a way owned by miss entry 5 when ``rst_n``
       pulses. The miss table is cleared but the tag memory is not, so the
       next lookup of K merges into the empty entry and is never answered,
       or gets another key's row once entry 5 is reused. At power-up the
       tags are random and a lookup can hit on garbage.
     - After ``rst_n`` is released a clearing pass writes every tag word
       invalid and every sketch word zero in 128 cycles. ``lkp_ready`` and
       ``fill_ready`` stay low until it ends. Memory enables are off while
       ``scan_en`` is high.
     - ``test=core_reset``, lines pending and merges outstanding at the
       reset, then the same keys again. Message model fault 3. The
       four-state reset check (RTL and synthesized netlist) for the start
       from unknown contents. The memory enables under ``scan_en`` are not
       yet covered by a test.
   * - DR-5
     - serious
     - Entry 0 holds key K1 and has been sent when ``rst_n`` pulses. Key K2
       then takes entry 0 and is sent. K1's late fill with ID 0 is taken as
       K2's, so K2's requesters get K1's row and it is cached under K2.
     - The fabric's miss and fill channel belongs to the core reset domain
       and drops its outstanding requests in reset. A fill for an ID with no
       sent entry is discarded and counted.
     - ``test=core_reset``, the 1,000-cycle fill before a 1,024-cycle reset,
       and ``test=fills``, fills with free, unsent and out-of-range IDs.
       Message model fault 2.
   * - DR-6
     - serious
     - The reference trace is recorded at 32 entries, then the first
       synthesis sets ``MISS_ENTRIES`` to 42. The all-miss window changes,
       so the exact trace check and the sizing rule cannot both hold.
     - The trace is recorded after ``MISS_ENTRIES`` is set and before any
       restructuring for timing.
     - The trace comparison, against the trace recorded at 16 entries on
       the RTL of commit ``5733749`` (run record Sizing of the miss table).
   * - DR-7
     - serious
     - ``rst_n`` falls just after edge k. A ready output built as a flop with
       synchronous reset is still high at edge k+1, so a lookup is
       transferred at the same edge that resets the request register. The
       same holds for ``fill_ready``.
     - The ready and valid outputs are forced low combinationally while the
       core reset is asserted.
     - ``test=core_reset``, ``rst_n`` at random phases with ``lkp_valid``
       and ``fill_valid`` high, checked by the bench's handshake assertions.
   * - DR-8
     - moderate
     - The unit estimates add up to 43,500 cells, not 48,000, and a cell
       area of 6,500 um2 is below the area of the design's 14,000 or so scan
       flops alone (about 5,100 um2).
     - The breakdown is corrected to 48,000 cells and about 8,300 um2, and
       the outline is computed from the synthesized netlist.
     - Run records First synthesis and the miss-table size (52,172 cells,
       8,007 um2 at 16 entries) and Placement after the RTL's victim and fill
       restructuring (outline 400.032 by 173.880 um from the netlist).
   * - DR-9
     - moderate
     - A north band 12 um deep holds about 5,800 flops at 52% density before
       the 8 to 24% growth to routing, and the bands add up to exactly the
       core height with no room for halos.
     - The band's depth is derived from its contents at no more than 45%
       density, about 17 um, with the data banks' halo inside it.
     - Run record Placement after the RTL's victim and fill restructuring
       (2,270 um2 of north-band cells, an 18.60 um band), held at 17 um or
       more by the floorplan check in ``make test``. The density after
       routing is not yet measured.
   * - DR-10
     - moderate
     - A hot key is refused admission. With four requester slots an entry
       and duplicate entries allowed, 128 lookups of it fill the miss table
       and block every lookup for the rest of the 400-cycle round trip.
     - Requester lists are linked through a 256-slot next-tag table indexed
       by ``lkp_tag``, and a key never holds two entries.
     - ``test=workload``, the hot-key phase (621 lookups per 1,000 cycles
       with the hot key refused).
   * - DR-11
     - moderate
     - The memories need 50 ps of hold on about 3,900 inputs. At about five
       buffers an input that is thousands of hold buffers in the channels.
     - The memories' clock pins are tapped from the register tree about
       50 ps ahead of the registers that drive them.
     - Not yet covered. The tap is being built in the clock tree, and its
       record will be runs/cts-2.rst. The first clock tree, without it,
       needed 14,501 hold buffers and ended at -150.9 ps of hold (run record
       Clock tree, first runs).
   * - DR-12
     - moderate
     - A live ``resp_ready`` steering about 520 port flops up to 350 um away
       within the 690 ps that its 560 ps budget leaves.
     - ``resp_ready`` was registered at the port. That fix fails as DR-17
       shows, and is replaced by DR-17's, where the live ready reaches only
       the select flops.
     - Replaced by DR-17. The port budgets are judged by sign-off timing,
       not yet run on a routed database. At placement with ideal clocks
       every port path meets its budget (run record Placement after the
       RTL's victim and fill restructuring).
   * - DR-13
     - lesser
     - ECO: an unused tie signal in the base is removed by synthesis and is
       logic that serves no function. A limit compare placed in an earlier
       stage needs pipeline flops beyond the eight. The limit's reset value
       was not stated, and at zero table 0 admits ties.
     - The base holds no ECO logic. The limit compare works at L5 from
       registered operands beside the counter path. The limit resets to zero,
       and the specification states that ties in table 0 are admitted from
       reset in the ECO revision.
     - Not yet covered. The ECO revision has not been built, so there is no
       trace comparison of the two revisions yet. The base RTL has no ECO
       logic.
   * - DR-14
     - lesser
     - ``HALVE_PERIOD`` is lowered below the current lookup count. An
       equality compare then skips halving until the count wraps.
     - Halving happens when the count reaches or passes the period.
     - ``test=hazards``, the DR-14 case (``HALVE_PERIOD`` lowered below the
       count, J1 refused and halving, J2 admitted on halved counters).
   * - DR-15
     - lesser
     - A lookup merges into an entry in the cycles just before its fill's
       second slot. A replay count read when the fill is accepted misses it.
     - The replay count is read when the fill's second slot reaches L5.
     - ``test=fills``, merges in each cycle from 0 to 6 before the fill,
       for admitted and refused entries. Message model fault 1, pipeline
       model fault 3.
   * - DR-16
     - lesser
     - ``rst_n`` pulses for less than about three ``pclk`` periods. The APB
       side ends the transfer with ``apb_pslverr``, yet the core performs the
       held request after its release.
     - A minimum ``rst_n`` length that covers the ``pclk`` side's view of the
       reset, and a core side that acts on a request only after seeing it
       low since its reset. DR-19 sets the length.
     - ``test=reset_lengths``, and the bridge's arming rule, by which the
       core side acts only on a request that it has seen low since its
       reset.
   * - DR-17
     - serious
     - With ``resp_ready`` registered, the slice learns of a transfer at edge
       k only after edge k. It can then change ``resp_data`` to the next
       response only at edge k+2, which halves throughput with ready held
       high. If instead the queue advances on the registered copy, a
       response is dropped when ready falls. ``miss_ready`` has the same
       fault.
     - The live ``resp_ready`` toggles one select flop in each data slice
       and advances a 2-bit read count. The select flops choose between two
       output registers that are loaded only from registered state, so a
       response can leave at every edge. The miss port's output register is
       loaded with the live ``miss_ready``.
     - ``test=backpressure``, the full-rate window after ``resp_ready``
       returns (500 lookups in 500 cycles) and the window with
       ``resp_ready`` high at every other edge (500 responses per 1,000
       cycles), and the miss table full behind a stalled fabric.
       ``test=workload``, the all-hit window (1,000 lookups in 1,000
       cycles).
   * - DR-18
     - serious
     - A fill requested before a core reset is still in the fabric when the
       reset ends. The slice has reused its ID for a new miss, so the old
       fill answers the new miss with the wrong row.
     - ``rst_n`` must stay low for at least 1,024 cycles, longer than the
       fabric's longest round trip of 1,000, and the channel, being in the
       core reset domain, drops every old fill. The length is a minimum
       reset length of the interface and an integration rule.
     - ``test=core_reset``, a fill with the 1,000-cycle round trip requested
       just before a 1,024-cycle reset. The fabric model drops it inside
       the reset, and the same key is then looked up twice and answered
       with its own row.
   * - DR-19
     - moderate
     - ``rst_n`` pulses for three or four ``pclk`` periods during an APB
       write. The ``pclk`` side sees the reset and answers with
       ``apb_pslverr``, but it still holds the request when the core leaves
       reset, and the core performs the write.
     - ``rst_n`` must stay low for at least five ``pclk`` periods, which the
       1,024 cycles cover, and the core side of the bridge is armed only
       after it has seen the request low since its reset.
     - ``test=reset_lengths``, ``rst_n`` of 1,024 cycles in each cycle of
       an APB write. The write ends with ``apb_pslverr``, or normally within
       three ``pclk`` edges of the fall, and ``HALVE_PERIOD`` reads zero
       after the reset. The arming rule is in the bridge.
   * - DR-20
     - serious
     - The room for the tie term was taken as the admission loop's slack
       (+255.0 ps at SS), but the path through the compare's end had only
       +116.6 ps in release 1.0, and the ECO's join and loads took it to
       -33.0 ps, which only swaps of base cells mended. A metal-only ECO
       can swap nothing.
     - The base flow repairs paths through the compare's end to a setup
       margin of 150 ps, the sign-off constraints unchanged. The estimate
       reaches the equal compares through spare buffers by its registers,
       and each row's compares stand by its counter (Specification of the
       embedding cache slice, section Spare cells).
     - ECO trials on the tree stage's database (path through the join
       +22.8 ps at SS with unbuffered compares, +104.8 ps with the buffers
       and row groups, placement estimate) and on the routing stage's
       database (+193.3 ps, record ECO trial on the routed base of release
       1.1); on base 1.1 the compare's end has +208.9 ps at SS and +669.3 ps
       at FF (sign-off record Sign-off, eighth whole run), +195.3 ps with
       the ECO's join, and the ECO revision's setup passes at +41.8 ps.
   * - DR-21
     - serious
     - Keeping untouched wires in the base's closing and post-route repair
       stages stopped the router on pins without access points (DRT-1231),
       and a full reroute in the ECO, with no sizing left, would move slew
       and hold on paths that the ECO does not touch.
     - The base's stages route every net again, as in release 1.0. The ECO
       routes only the nets that it changes, in a session in which every
       other net is held as a special net on its own wires; a net that the
       router names at a pin without access point is routed with them in
       the next attempt. The router's checker then runs on the merged
       database. After the checker's pass, up to ``ECO_REPAIR_ROUNDS`` (6)
       repair rounds make each marker at a routed net an obstruction and
       route the nets that it names again, and a round is kept only if the
       markers at routed nets fall. The stage ends on the last database
       whose markers hold no short. The markers that remain stay for
       sign-off to judge.
     - ``nets_rerouted`` in the ECO revision's sign-off (263, at most 400)
       and its routing and DRC checks. On the current tree the rounds took
       the checker's markers at routed nets from 69 to 1, and sign-off
       fails routing on that one corner-spacing marker on M2, with DRC
       clean (sign-off record Sign-off of the current tree: ECO revision
       with repair rounds). Open: that marker. On the base rebuilt on a
       second machine, where the layout differs, the last round left a
       short, hence the rule on shorts; the database that the rule keeps
       there fails routing on five spacing markers at one routed net (run
       record Rebuild of the current tree). Routing the held nets beside
       the markers as well took them from 12 to 27 in the same run, and
       twice the spacing for the routed nets on M3 to M7 left 151 router
       violations after two hours (sign-off record Sign-off of the current
       tree: ECO revision).
   * - DR-22
     - serious
     - A general spare field adds cells that serve no function of either
       revision, and clock sinks and chain links beside the thinnest
       margins (hold +3.6 ps at FF, port-register spread 58.7 ps against
       62.5 ps).
     - Only the tie rule's own spares, with one more of each gate type in
       each group and exactly eight flops, counted in the floorplan's area
       (23.6 um2 of 9,131 um2, the die unchanged).
     - The base 1.1 sign-off (SIGNOFF PASS; 13,279 register clock pins,
       clock slew 54.8 ps, port-register spread 59.0 ps, hold +2.6 ps at
       FF) and its own checks (66,965 cells, SLVT 0.4%, utilization 54.5%).
