Clock tree of the frozen RTL with small gated branches flattened
=================================================================

Diagnosis
---------

The bounded routing pass (routing record, bounded pass) put 1,538 of its 4,862 violations in one
25 x 45 um window of the miss table (x 275-300, y 30-75 um). A census of that window on the tree
database of the frozen RTL (``build/rtlfreeze/4_cts.odb``) gave 3,103 cells at 61% density, of
which 499 were ``BUFx12f`` clock buffers, beside 937 registers and 181 clock gates. Over the whole
block, the tree builder had put 1,737 buffers below the 404 clock gates (1,401 ``BUFx12f`` and
336 ``BUFx8``), for 9,174 registers:

.. code-block:: text

   buffers below a gate   gates
   0                          1
   3                        299
   5                         24
   9                         80
   registers per gate: min 1, median 8, max 71

The builder gives each gate's output net a tree of its own with a root buffer of the root's
strength and at least two branch buffers, however few the registers. Those buffers took a fifth of
the window's area and most of its pin access on M2.

Fix
---

After the tree is built, ``flatten_gated_branches`` (``flow/clock.tcl``) removes the tree below
each gate with at most 32 registers and hangs the registers on the gate, which is sized for them
(``ICGx1`` up to 4 registers, ``x2`` to 12, ``x3`` to 20, ``x4`` to 28, ``x5`` above). The scan
chains are then linked leaf by leaf as before. A flattened gate loses its tree's delay, so
``balance_flattened`` aims each gate's clock input, by the model of the memory taps, at the
arrival that brings its registers to the median of the other registers, with a ``BUFx4`` in front
of a gate that still lands more than 15 ps early. The late port registers' branches are then
balanced in the tree stage as well (``balance_port_branches``, tolerance 20 ps after the median).

Run
---

``make cts`` on the placement of the frozen RTL rebuilt from the floorplan (``FLOW_THREADS`` 8),
log ``build/erc_slice/logs/4_cts.log``:

.. code-block:: text

   clock: 299 gated branches flattened, 911 tree buffers removed
   clock: 299 flattened gates against a median of 611.9 ps: -100.6 to 51.1 ps off before aiming
   clock: after aiming, 2503 registers behind flattened gates -25.3 / 7.7 / 58.0 ps off the median (min / median / max), 102 delay buffers
   clock: clk before balancing, 1682 port registers, 586.0 / 611.2 / 688.0 ps (min / median / max)
   clock: 9 delay buffers in front of heads that came out early
   clock: clk after balancing, 1682 port registers, 548.1 / 607.9 / 676.2 ps (min / mean / max), 32 branch heads moved
   [INFO RSZ-0032] Inserted 1890 hold buffers.
   worst slack max 1.4
   worst slack min 11.2
   Design area 36265 um^2 54% utilization.

Figures before (tree of the frozen RTL, clock tree record 3) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock buffers below gates
     - 1,737
     - 826 (and 111 delay buffers in front of gates and heads)
   * - Miss-table window: cells, density
     - 3,103, 61%
     - 2,627, 49%
   * - Densest 20 um bin outside the macros
     - 78%
     - 63%
   * - Hold buffers
     - 2,124
     - 1,890
   * - Setup, hold at the tree (placement parasitics)
     - +11.6, +10.7 ps
     - +1.4, +11.2 ps
   * - Port registers of ``clk``, worst from the mean at SS (``scripts/port_skew.tcl``)
     - 100.9 ps
     - 69.0 ps (FF 37.9 ps); bound 62.5 ps

Two other aiming schemes were tried in the same session and dropped: aiming the buffers' inputs a
second time and every head once more (flattened registers -62.9 to +72.4 ps off the median), and
aiming early port branches later as well as late ones earlier, twice (port registers 538.0 to
694.3 ps). Each move changes the load on its tap, so further rounds did not converge.

Open: the port registers of ``clk`` remain beyond the bound at SS on placement parasitics; the
closing stage balances the late branches again on the routed database.

Gate sizes by slew
------------------

The first whole sign-off (sign-off record, first whole run) found the clock slew at 396
registers behind flattened gates over its bound (111.4 ps at TT against 60 ps): sizes chosen by
register count are too weak where the registers lie spread. ``size_flattened`` now sizes each
flattened gate up, one drive at a time (``ICGx1`` to ``ICGx8DC``), until the worst slew at its
registers is at most 55 ps at the slow corner on placement parasitics. ``make cts
FLOW_BUILD=build/S6`` on the same placement:

.. code-block:: text

   clock: 299 gated branches flattened, 911 tree buffers removed
   clock: 472 size steps on flattened gates, worst register clock slew 55.0 ps (target 55.0 ps)
   clock: after aiming, 2503 registers behind flattened gates -33.7 / 8.7 / 59.2 ps off the median (min / median / max), 89 delay buffers
   clock: clk after balancing, 1682 port registers, 573.8 / 607.4 / 669.9 ps (min / mean / max), 28 branch heads moved
   [INFO RSZ-0032] Inserted 1881 hold buffers.
   worst slack max 0.2
   worst slack min 9.3
   Design area 36278 um^2 54% utilization.

Read on the tree databases at the slow corner with placement parasitics (a scratch script reading
``get_property slew_max`` at every register clock pin), the register clock pins over 60 ps fell
from 1,920 (worst 149.0 ps, ``u_miss_table.g_next[25].tag[1]``) to 21 (worst 63.2 ps, a data
slice's output register on the free tree). ``scripts/port_skew.tcl`` on the new tree: worst port
register of ``clk`` 61.8 ps from the mean at SS and 31.8 ps at FF, both within 62.5 ps. This tree
has not been routed; the sign-off figures above are from the tree before sizing.
