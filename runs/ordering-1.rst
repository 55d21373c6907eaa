Register accesses behind a fill's replays
=========================================

The bench run ``test=ordering`` (commit ``3ed48bc``) holds register accesses to the order of
Interface of the embedding cache slice, sections Operations and Registers, and to section ECO of
the specification for ``TIE_LIMIT``, where a lookup waits in the request register. It was run on
the RTL of commit ``5c46bb6``, where a waiting lookup goes ahead of the next replay, and on the same
tree with ``rtl/erc_control.sv`` of its parent ``2b350dc``, where the lookup waited behind every
replay. Both revisions were run, the ECO revision through ``eco/bench.patch``.

The case
--------

Key K misses and 99 more lookups of K merge into its entry while the fabric holds the request. K's
fill is transferred at edge f, and a hit H is offered from the falling edge before f+7. Every edge
below is taken from the bench's own logs of transfers, and the start and end of an APB transfer
from the edges of ``apb_psel``. The run checks that H is transferred at f+7 with at least 90 of K's
responses still owed, and that each register access starts after H's transfer and ends before K's
last response.

.. list-table:: Variants, with the edges of the run on the RTL of ``5c46bb6``
   :header-rows: 1

   * - Variant
     - APB transfer
     - Expected
   * - ``HALVE_PERIOD`` 0 to 1, then two hits
     - f+22 to f+70
     - ``HALVINGS`` 2
   * - ``HALVE_PERIOD`` 1 to 0, then two hits
     - f+22 to f+70
     - ``HALVINGS`` 1
   * - clearing write to ``LOOKUPS``, then two hits
     - f+17 to f+65
     - ``LOOKUPS`` 2
   * - clearing write to ``HITS``, then two hits
     - f+17 to f+65
     - ``HITS`` 2
   * - read of ``LOOKUPS`` (cleared before K)
     - f+25 to f+73
     - 101, H included
   * - ``resp_ready`` low from f+8: ``HALVE_PERIOD`` 0 to 1, read of ``LOOKUPS``, then two hits
     - f+14 to f+62, f+70 to f+118
     - both end with no response taken; ``LOOKUPS`` 101, ``HALVINGS`` 2
   * - ECO revision: H is a table-5 miss that ties its victim at 1, ``TIE_LIMIT`` 0 to 255
     - f+22 to f+70
     - ``ADMISSIONS`` 0, and the next lookup of H's key misses

How it was run
--------------

* ``signoff run signoff/erc_slice.toml --only lock,design,bench -j 4`` and the same with
  ``signoff/erc_slice_eco.toml`` after ``make eco-source``, at commit ``3ed48bc``, then
  ``scripts/trace_compare.sh`` on each revision's workload log.
* The same two runs with ``--only design,bench`` on a copy of the tree outside the repository, in
  which ``rtl/erc_control.sv`` was taken from ``2b350dc`` and ``make eco-source`` was run again.
* By hand with ``MISS_ENTRIES`` at 48: Verilator with the sign-off bench's command line on
  copies of both RTLs and both revisions. ``-GMISS_ENTRIES=48`` is refused, because Verilator sets
  only the top's parameters and the bench instantiates the slice without one, so the copies had
  the parameter's default in ``rtl/erc_slice.sv`` changed to 48. The run read ``MISS_ENTRIES 48``
  back from the register.
* ``signoff run signoff/erc_slice.toml --only coverage,mutants -j 4`` at commit ``3ed48bc``.

Results
-------

The RTL before the fix fails on both revisions:

.. code-block:: text

   ERROR cycle 1687: read of HALVINGS after HALVE_PERIOD 0 to 1 behind replays (0x03c) gave 00000003, expected 00000002
   ERROR cycle 2151: read of HALVINGS after HALVE_PERIOD 1 to 0 behind replays (0x03c) gave 00000000, expected 00000001
   ERROR cycle 2503: read of statistics counter after clearing write to 0x020 behind replays (0x020) gave 00000003, expected 00000002
   ERROR cycle 2799: read of statistics counter after clearing write to 0x024 behind replays (0x024) gave 00000003, expected 00000002
   ERROR cycle 3039: read of LOOKUPS (0x020) gave 00000064, expected 00000065
   ERROR cycle 3855: read of HITS (0x024) gave 00000007, expected 00000006
   ERROR cycle 4807: read of ADMISSIONS after TIE_LIMIT 0 to 255 behind replays (0x030) gave 00000001, expected 00000000
   ERROR cycle 4814: response tag 212 before the fill that serves it
   ERROR cycle 9809: watchdog: miss request for key 05e6c825 never arrived
   BENCH FAIL

The last three lines are the ECO revision's alone. Tag 212 is the second lookup of H's key, which
hit the line that H should not have taken, so its miss request never came. The sixth line is the
final comparison of every register with the model, which the ``HITS`` case leaves one higher.

.. list-table:: Values read
   :header-rows: 1

   * - Variant
     - ``2b350dc``
     - ``5c46bb6``
   * - ``HALVE_PERIOD`` 0 to 1: ``HALVINGS``
     - 3
     - 2
   * - ``HALVE_PERIOD`` 1 to 0: ``HALVINGS``
     - 0
     - 1
   * - clearing write: ``LOOKUPS``, ``HITS``
     - 3, 3
     - 2, 2
   * - read of ``LOOKUPS``
     - 100
     - 101
   * - ``resp_ready`` low: ``LOOKUPS``, ``HALVINGS``
     - 101, 2
     - 101, 2
   * - ECO: ``ADMISSIONS``, next lookup of H's key
     - 1, hit
     - 0, miss

.. code-block:: text

   signoff run signoff/erc_slice.toml --only design,bench (2b350dc's control)
   FAIL  bench        14 of 15 items passed, 51 s
   signoff run signoff/erc_slice_eco.toml --only design,bench (2b350dc's control)
   FAIL  bench        14 of 15 items passed, 62 s

   signoff run signoff/erc_slice.toml --only lock,design,bench -j 4
   PASS  bench        15 of 15 items passed, 53 s
   TRACE PASS: 5914 transfers equal the reference
   signoff run signoff/erc_slice_eco.toml --only lock,design,bench -j 4
   PASS  bench        15 of 15 items passed, 58 s
   TRACE PASS: 5914 transfers equal the reference

On both RTLs the other ten runs passed. The ordering run takes 4,303 cycles in the base revision and
5,447 in the ECO revision, about 0.2 s. The eleven runs of the base bench took 10.3 s when run one
after another, and the sign-off reported 13.8 s of RTL simulation with four jobs. With
``MISS_ENTRIES`` at 48 each revision and RTL gave the same lines as at 16, BENCH PASS on
``5c46bb6`` and BENCH FAIL with the same errors on ``2b350dc``.

Coverage and mutants at commit ``3ed48bc``: 666 of 666 lines and 266 of 267 branches (the lookup
count's saturation at 65,535 is the one left), 29 of 30 mutants caught, one proved equivalent and
one set aside, with the owed-count write address bit as the survivor, and 20 of 20 control
mutants.

What this does not show
-----------------------

The variant with ``resp_ready`` held low passes on both RTLs. With no response taken, no credit
comes back, so the RTL before the fix ran out of credits for replays within nine slots, and by
Microarchitecture of the slice core, section Slot arbitration, the lookup in the request register
then took the slot. H was therefore performed before either access reached the core. The variant
shows that both accesses end while responses are held, and that their values follow the rule. It
does not show the fault.

The ECO variant was not run with ``TIE_LIMIT`` written while H is in progress, since that case is
free by the rule and already covered by the registers run. No gate-level run of the ordering run was
made (``gatesim`` was not run), and the ECO revision's coverage and mutants were not run.
