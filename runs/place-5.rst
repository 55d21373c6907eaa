Placement with padding and the router's derating
=================================================

Diagnosis
---------

The bounded routing pass on the tree with flattened gates (routing record, flattened gated
branches) left 2,703 of its 7,037 violations in the miss table's window, at 49% density, and global
routing had reported no overflow there. Three causes were read from the logs and the database:

- Global placement ran in routability mode without the layer derating, which was set only in the
  routing stage. Its congestion estimate therefore saw the full M2 and M3 capacity and inflated
  nothing.
- Detailed placement had no padding, so the miss table's registers, ``OA222x2`` and clock gates
  stood abutted in rows and shared the M1 and M2 pin access at their edges.
- Sign-off's slew misses (405 pins, worst 0.669 ns) were on nets that the resizer passes over.
  The scan enable tree is held at 0 by case analysis in both constraint files, so ``repair_design``
  skipped it, and its second level was driven by one buffer across the block. The other misses
  were constant nets: ``buffer_by_location`` had built trees of ``BUFx4`` below the tie cells of
  the memories' write masks and of the reset synchronizers' set inputs (0.51 ns at a
  ``BUFx4`` with 24 mask pins).

Fix
---

- ``flow/layers.tcl`` holds the derating (M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.25) and the placement
  stage sets it before global placement.
- Detailed placement keeps one free site on each side of a cell in placement, the tree stage and
  the routing stage's repair (not after routing, where fill goes in without it).
- ``repair_tie_fanout`` gives every constant pin its own tie cell before the large nets get their
  trees, and ``repair_design`` runs with ``scan_en`` and ``scan_mode`` free of their case values,
  in placement and again on the global routes.
- The padded registers of slice 6 did not fit in the 1.7 um of rows between the halos of two
  banks back to back (``DPL-0034``), so ``cut_rows`` drops rows shorter than 3 um, and detailed
  placement may move a cell up to 60 um to leave such a gap.

Run
---

``make route`` from the floorplan at ``FLOW_THREADS`` 8, placement log
``build/erc_slice/logs/3_place.log``:

.. code-block:: text

   [INFO RSZ-0042] Inserted 518 tie TIEHIx1_ASAP7_75t_R instances.
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1586
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   worst slack max 22.5
   Design area 35784 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - Placement
     - Before (bounded pass's build)
     - After
   * - Setup at SS, placement parasitics
     - +37.2 ps
     - +22.5 ps
   * - Cell area
     - 35,695 um2
     - 35,784 um2
   * - Densest 20 um bin (cell area only)
     - 53.6%
     - 52.7%
   * - Slew and capacitance misses, test inputs free
     - 253
     - 0

The densest bin hardly moves, because padding adds free sites between cells rather than moving
them apart by bins. The padding costs 15 ps of setup at placement. Whether the router's pin access
in the miss table improves is judged by the routing record that follows.

Tree on this placement
----------------------

The first tree on this placement closed a loop: ``balance_port_branches`` moved the input of
``clkbuf_leaf_80_clk_regs`` to the net of ``clkbuf_leaf_79_clk_regs``, which it drives, and the
25 port registers below them had no clock (``port_skew.tcl``: "is clocked by 0 clocks"). A tap
below the moved cell is now never chosen (``below`` in ``flow/clock.tcl``), and the tree stage and
the closing stage stop on a loop (``check_constraints`` after the tree). The run was stopped at
global routing and the tree built again, log ``build/erc_slice/logs/4_cts.log``:

.. code-block:: text

   clock: 300 gated branches flattened, 920 tree buffers removed
   clock: 448 size steps on flattened gates, worst register clock slew 55.0 ps (target 55.0 ps)
   clock: clk after balancing, 1681 port registers, 539.8 / 626.8 / 685.4 ps (min / mean / max), 44 branch heads moved
   worst slack max 0.6
   worst slack min 12.0

``port_skew.tcl`` on that tree: the worst port register of ``clk`` is 82.1 ps early at SS
(``u_miss_table.g_next[108].tag[1]``, 533.3 ps against a mean of 615.4 ps) and 46.9 ps at FF,
against 62.5 ps. The balancing moved late branches only; the tree stage now delays early ones too
(tree record Delay buffers for early port branches). Global routing on
it: no overflow, M2 at 33% and M3 at 32% of their derated capacity.
