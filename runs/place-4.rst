Placement density trial on the frozen RTL
=========================================

The bounded routing pass found a third of its violations where the miss table and its gated
clock branches stand at 75% density. The standard cells fill about 26% of the core left free
by the memories (10,796 um2 of cells and taps after the tree, 41,382 um2 free), but global
placement packs to its target density of 60%. A trial in a scratch checkout set both
``global_placement`` calls of ``flow/place.tcl`` to a density of 0.52 and ran the floorplan,
placement and tree stages on the frozen RTL (``FLOW_THREADS=6``). The committed flow keeps 0.60.

Density of the standard cells in 20 um bins that no memory covers, after the tree (a scratch
script, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Density
     - Densest bin
     - Second
     - Tenth
     - Setup after placement (ps)
     - Setup / hold after the tree (ps)
     - Hold buffers
   * - 0.60 (clock tree record of the frozen RTL)
     - 78%
     - 72%
     - 50%
     - +37.2
     - +11.6 / +10.7
     - 2,124
   * - 0.52 (this trial)
     - 66%
     - 63%
     - 43%
     - +9.9
     - +0.6 / +10.8
     - 2,293
   * - 0.60, miss-table cells padded by 4 sites a side (second trial)
     - 78%
     - 71%
     - 50%
     - +38.9
     - +0.3 / -1.8
     - 2,243

The second trial kept 0.60 and gave the 3,425 miss-table cells ``set_placement_padding
-instances`` of 4 sites on each side before global placement. The bins came out as without it:
the global placer does not read that padding (only its own ``-pad_left`` and ``-pad_right``, which
apply to every cell), so it acts at legalization alone.

The lower target spreads the logic, but the miss table stays the densest region (it moved from
x = 280 um to x = 300 to 360 um, y = 40 to 60 um), and setup loses 27 ps at placement. The
trial was not routed. A lower density over all cells is therefore a weak cure; the next trial
is room for the miss table alone by a means the global placer reads, such as a partial
placement blockage over its region or a larger footprint for its cells while the placer runs,
judged by the same bins after the tree and by the congestion of the global route.
