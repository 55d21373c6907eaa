Delay buffers for early port branches
=====================================

Diagnosis
---------

On the tree of the padded placement (placement record Placement with padding and the router's
derating) the earliest port register of ``clk``, ``u_miss_table.g_next[108].tag[1]``, arrived
82.1 ps before the mean at SS against 62.5 ps. Its gate had been aimed at a high tree net
(``clknet_2_3_0_clk``, 60 um away) through one ``BUFx4``, and ``balance_port_branches`` moves only
late branches, since aiming early branches at later taps overshot in earlier trials.

Fix
---

``delay_early_branches`` (``flow/clock.tcl``) runs in the tree stage after the late branches are
balanced. A head whose port registers arrive on average more than 20 ps before the mean of their
clock gets ``BUFx4`` delay buffers in front of it, one for each 20 ps of lateness beyond half the
tolerance, and the arrivals are measured again after each round (at most four). The buffers are
placed at the head and legalized with the rest.

Run
---

The tree stage on the placement of ``build/erc_slice`` in a folder of its own (``build/N1``,
``FLOW_THREADS`` 8), log ``build/N1/logs/4_cts.out``:

.. code-block:: text

   clock: round 0, u_miss_table.g_next\[108\].u_gate.u_icg with 1 port registers 87.0 ps early, 3 delay buffers
   clock: clk after delaying, 1681 port registers, 607.0 / 627.5 / 688.4 ps (min / mean / max), 10 delay buffers
   worst slack max 0.4
   worst slack min 10.9

``scripts/port_skew.tcl`` on both trees (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst port register, SS
     - Worst port register, FF
     - Setup, hold at the tree
   * - Without delay buffers
     - 82.1 ps (early)
     - 46.9 ps
     - +0.6 ps, +12.0 ps
   * - With 10 delay buffers
     - 59.0 ps (late, ``u_resp_queue.g_output[0].word[1]``)
     - 43.7 ps
     - +0.4 ps, +10.9 ps

Both corners are within 62.5 ps on placement parasitics. The earliest port register of ``clk`` at
SS went from 82.1 ps to 21.4 ps before the mean. The late side is now the bound, 3.5 ps inside it.
This tree has not been routed.
