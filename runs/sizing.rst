Sizing of the miss table
========================

The miss table's entry count is the one size left open by the plan (16 to
48 entries accepted, 32 planned), so it was set from the first synthesis of
the full RTL. Both counts come from ``flow/synth.tcl`` (Yosys, slow-corner
Liberty, ``abc -D 1250``), macros excluded, at commit ``6645560`` (the RTL of ``270d41f``).

.. list-table::
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 32
     - 54,476
     - 14,280
     - 8,502
   * - 16
     - 52,172
     - 13,184
     - 8,007

Each entry costs about 144 cells, so the planned 48,000 cells cannot be
reached inside the accepted range, and 16 entries come nearest to it. The
other units came out larger than planned, the sketch most (about 18,200
cells against 10,500, from its eight owed-count read ports and the update
logic of its 512 owed counts) and the data slices next (about 16,700 against
13,900, from the F2 merge).

``MISS_ENTRIES`` is therefore 16. Sustained misses are capped at about 16
over the round trip, about 38 for each 1,000 cycles with the 400-cycle fabric,
and the workload run measures the figure.
