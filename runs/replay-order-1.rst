Lookups ahead of replays: the workload's port trace
===================================================

A lookup transferred while a fill's replays remained waited in the request register behind every
replay, and took ``HALVE_PERIOD``, ``TIE_LIMIT`` and its counter events when it reached L1 and
L5, after APB accesses that had started after its transfer. From commit ``5c46bb6`` a replay
yields to a lookup that waits in the request register (Microarchitecture of the embedding cache
slice, section Slot arbitration), so a lookup is in L1 at most two cycles after its transfer. The
change moves transfers of the sustained workload, whose port trace is compared exactly, so the
reference trace was recorded again.

How it was run
--------------

``signoff run signoff/erc_slice.toml --only lock,design,bench -j 10`` at commit ``5c46bb6``: all
ten bench runs passed. ``scripts/trace_compare.sh`` on the workload run's log against the
reference of the RTL freeze (commit ``5733749``) failed, and the diff of the two traces was read.

The first difference
--------------------

The first 3,487 transfers of both traces are equal, up to cycle 7,073. The hot key's fill (data
CRC ``c09ccc8f``) is transferred at 7,065 with about 200 requesters, and its first response
leaves at 7,073. A hit lookup (tag ``8f``) was transferred at 7,072, in the cycle before the first
replay took L1:

.. code-block:: text

   freeze     TRACE 7072 lkp key=62ea3602 tag=8f
              TRACE 7073 resp tag=18 hit=0 data=c09ccc8f
              ...                                      (replays, no lookup)
              TRACE 7277 lkp key=69afd721 tag=93
              TRACE 7282 resp tag=8f hit=1 data=d3057618

   5c46bb6    TRACE 7072 lkp key=62ea3602 tag=8f
              TRACE 7073 resp tag=18 hit=0 data=c09ccc8f
              TRACE 7074 resp tag=7f hit=1 data=6407116f
              TRACE 7074 lkp key=69afd721 tag=93
              TRACE 7078 resp tag=1a hit=0 data=c09ccc8f
              TRACE 7079 resp tag=8f hit=1 data=d3057618

On the freeze RTL the hit waits 210 cycles for its response, behind the replays, and
``lkp_ready`` stays low while it waits, so the next lookup is transferred at 7,277. From
``5c46bb6`` the hit takes the slot after the one replay chosen before its transfer, its response
leaves at 7,079, and ``lkp_ready`` rises again, so lookups and replays take alternate slots until
the replays end. This is the fault's own case: a lookup transferred while replays remain. The
workload's traffic generator and fabric model react to ``lkp_ready`` and to the responses, so every
later transfer moves, and no later difference can be matched one to one. The transfers before
7,074 are equal.

.. list-table:: Workload figures (``test=workload``)
   :header-rows: 1

   * - Figure
     - Freeze RTL
     - ``5c46bb6``
   * - transfers in the trace
     - 5,938
     - 5,914
   * - ``cycles``
     - 12,396
     - 12,365
   * - ``hot_key_lookups_per_kcycle``
     - 621
     - 602
   * - ``hit_lookups_per_kcycle``, ``hit_latency_cycles``, ``miss_lookups_per_kcycle``
     - 1,000, 6, 36
     - 1,000, 6, 36

The hot-key window counts lookups while the hot key's replays run, and now shares its slots with
them. ``tests/cases/workload_trace.txt`` was recorded again from the run at ``5c46bb6``
(``scripts/trace_compare.sh --record``), and the comparison then passed with 5,914 transfers equal.
The ECO revision's trace comparison at ``TIE_LIMIT`` 0 reads the same reference.
