Placement after the RTL's victim and fill restructuring
=======================================================

The paths of the second placement were taken up in the RTL: the fill entry's key, way, head and
length are now registered at every edge, every way's rebuilt key is hashed in L2 and the victim
owed counts are read in L4 from registered indices, and the tag compares start from flops. The
flow was run unchanged from synthesis on the committed RTL at that point (``MISS_ENTRIES`` 16,
now the RTL's default).

.. code-block:: text

   53376 8.14E+03 cells
   floorplan: cells 9104 um2, macros 25715 um2, die 400.032 x 173.880 um
   floorplan: north band 2270 um2 of cells, 17.00 um deep
   [INFO RSZ-0098] No setup violations found
   worst slack max 14.6
   tns max 0.0
   Design area 35853 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - second placement, RTL before the restructuring
     - 52,172
     - -168.9
     - -1.92
     - 21
   * - trial with the victim read restructured only
     - 54,443
     - +8.8
     - 0
     - 0
   * - this run, with the tag compares from flops as well
     - 53,376
     - +14.6
     - 0
     - 0

Timing is at SS with 5% OCV, 10% on the memories, 40 ps uncertainty and ideal clocks, on
placement parasitics, with scan flops stitched and every clock gate timed (the worst gating check
has 104.2 ps). The worst paths now are the port paths, led by the tail of chain 0 to
``scan_out[0]`` (14.6 ps against the 625 ps functional budget), because every chain ran south to
north and so ended at the north edge, 170 um from its pin. The chains now run up one half of
their strip and back down the other, so both ends lie near the south edge. Next come
``event_lookup`` to the victim memory address (26.8 ps) and the core reset to ``fill_ready``
(36.8 ps).

``scripts/vt_share.tcl``: 60,539 cells, SLVT 0 (0.0%), utilization 53.4%.
``scripts/check_floorplan.tcl``: PASS (north band 18.60 um, nine chains of 1,648 to 1,649 flops
and one of 68).

Chain order
-----------

The same placement with the chains run up one half of each strip and back down the other, and
with the flops of one clock leaf kept together (``clock_groups`` in ``flow/scan.tcl``), moved the
chain ends next to their pins:

.. code-block:: text

   worst slack max 46.2
   tns max 0.0
   Design area 35836 um^2 53% utilization.

The worst path is now the synchronized core reset to ``lkp_ready`` (46.2 ps against the 500 ps
budget), then ``miss_ready`` into the miss issue stage (52.3 ps). 60,272 cells, one SLVT cell,
utilization 53.4%, ``check_floorplan`` passes. This database is ``build/erc_slice/3_place.odb``.
