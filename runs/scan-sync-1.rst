Synchronizer flops off the scan chains
======================================

Diagnosis
---------

``flow/synth.tcl`` wrote the instance paths of the five synchronizers to
``1_synth_synchronizers.txt``, flattened the design and named every flop after a net that it
drives (``rename -wire``). The scan swap kept a flop plain only if its name began with a listed
path. The first stages kept their paths (``u_apb_bridge.u_request_sync.stage$_SDFF_PN0_``), but
each data synchronizer's second stage took the bridge's net name, so three synchronizer flops
became ``SDFHx1`` and were stitched: ``u_apb_bridge.request_sync`` on a ``clk`` chain,
``u_apb_bridge.core_ready`` and ``u_apb_bridge.acknowledge_sync`` on chain 8. The reset
synchronizers' second stages were renamed too (``presetn_sync``,
``g_slice[0].u_data_slice.rst_n``) and stayed plain only because the swap takes no flop with an
asynchronous clear. No check of the project looked at synchronizer flops.

Fix
---

- ``flow/synth.tcl`` marks every flop of each ``erc_sync`` and ``erc_reset_sync`` copy with its
  instance path and register before ``synth -flatten``, renames the marked flop to that name
  after the flop passes (``u_apb_bridge.u_request_sync.q_reg``), and lists the ten mapped flops.
  It stops if a name is not exactly one flop.
- ``flow/scan.tcl`` keeps exactly the listed flops plain and stops if one is missing or is not a
  flop.
- ``scripts/check_floorplan.tcl`` fails if a listed flop is missing, is a scan flop, is met on a
  chain or drives a chain link. ``tests/cases/floorplan_faults.tcl`` makes
  ``u_apb_bridge.u_request_sync.q_reg`` a scan flop at the head of chain 0, and ``make
  check-floorplan-faults`` requires the check's line for each planted fault.
- The crossing entry for the core's synchronized reset names its flop,
  ``u_core_reset.rst_out_n_reg``, and ``eco/eco.tcl`` finds the core reset synchronizer's first
  stage as ``u_core_reset.stage_reg``.

Runs
----

On the RTL of commit ``5c46bb6`` placement stopped in the spare step with the new script:

.. code-block:: text

   Error: place.tcl, 17 query: the admission compare ends in 0 nets:

The same query on the old script's floorplan database of that RTL found no net with all 21 inputs
of the compare either, 17 at most in both, so the stop did not come from this change. Commit
``846dc4c`` mended it by keeping the compare's end as a wire (``u_admit.compare``). The scripts
were therefore run on the RTL of the commit before ``5c46bb6`` (``5c46bb6^``) with
``FLOW_QUICK=1``, the old one at ``FLOW_THREADS=1`` (build folder ``before``) and the new one at
``FLOW_THREADS=3`` (build folder ``prev``), and then the new one on the tree of this record, with
the compare's end kept (``make place check-floorplan check-floorplan-faults flow-faults
FLOW_QUICK=1 FLOW_THREADS=3``, build folder ``erc_slice``).

Swap and stitch, ``2_floorplan`` and ``3_place`` logs (both new placements gave the same lines):

.. code-block:: text

   old:  scan: 13264 flops swapped to SDFH
         scan: chain 0 has 1650 flops ... scan: chain 7 has 1651 flops
         scan: chain 8 has 68 flops
   new:  scan: 13261 flops swapped to SDFH
         scan: chain 0 has 1650 flops ... scan: chain 7 has 1651 flops
         scan: chain 8 has 66 flops

The check on the old placement, with the ten flops listed by their old names
(``SYNCHRONIZERS``):

.. code-block:: text

   FAIL synchronizer flop u_apb_bridge.request_sync$_SDFF_PN0_ is a scan flop (SDFHx1_ASAP7_75t_R)
   FAIL synchronizer flop u_apb_bridge.request_sync$_SDFF_PN0_ is on chain 4
   FAIL synchronizer flop u_apb_bridge.request_sync$_SDFF_PN0_ drives a chain link
   FAIL synchronizer flop u_apb_bridge.acknowledge_sync$_SDFF_PN0_ is a scan flop (SDFHx1_ASAP7_75t_R)
   FAIL synchronizer flop u_apb_bridge.acknowledge_sync$_SDFF_PN0_ is on chain 8
   FAIL synchronizer flop u_apb_bridge.acknowledge_sync$_SDFF_PN0_ drives a chain link
   FAIL synchronizer flop u_apb_bridge.core_ready$_SDFF_PN0_ is a scan flop (SDFHx1_ASAP7_75t_R)
   FAIL synchronizer flop u_apb_bridge.core_ready$_SDFF_PN0_ is on chain 8
   FAIL synchronizer flop u_apb_bridge.core_ready$_SDFF_PN0_ drives a chain link
   synchronizer flops: 7 plain of 10
   check_floorplan: FAIL, 9 findings

With the list that the old script wrote, which holds instance paths, the check fails on each
of its five lines (``synchronizer flop u_core_reset is not in the database``).

The check on the new placement of the current tree, and on its faulted copy (the placement of
``5c46bb6^`` gave the same lines):

.. code-block:: text

   synchronizer flops: 10 plain of 10
   check_floorplan: PASS

   FAIL synchronizer flop u_apb_bridge.u_request_sync.q_reg is a scan flop (SDFHx1_ASAP7_75t_R)
   FAIL synchronizer flop u_apb_bridge.u_request_sync.q_reg is on chain 0
   FAIL synchronizer flop u_apb_bridge.u_request_sync.q_reg drives a chain link
   synchronizer flops: 9 plain of 10
   check_floorplan: FAIL, 33 findings

``make flow-faults`` caught every fault on both new placements. ``signoff run --only
design,equiv,structure,crossings -D stage=3_place_named -j 3`` on the placement of the current
tree (a copy of ``3_place.odb`` with nets renamed apart from instances as ``flow/names.tcl`` does,
since Yosys stops on the placement's shared names) passed design 14 of 14, structure 7 of 7, equiv
6 of 6 and crossings 7 of 7. On the placement of ``5c46bb6^``, crossings had passed 5 of 7 while
the synchroniser entry still named ``g_slice[0].u_data_slice.rst_n``, which is no longer a flop or
net of the netlist, and the unlisted crossing was ``u_core_reset.rst_out_n_reg (clk) to
u_apb_bridge.u_core_ready_sync.stage_reg (pclk)``.

.. list-table::
   :header-rows: 1

   * - Placement
     - Old script, ``5c46bb6^``
     - New script, ``5c46bb6^``
     - New script, current tree
   * - Flops swapped to ``SDFHx1``
     - 13,264
     - 13,261
     - 13,261
   * - Chains 0 to 7 (``clk``), with the eight spare flops
     - 1,650 or 1,651 each, 13,204
     - 1,650 or 1,651 each, 13,203
     - 1,650 or 1,651 each, 13,203
   * - Chain 8 (``pclk``)
     - 68
     - 66
     - 66
   * - Synchronizer flops on a chain
     - 3
     - 0
     - 0
   * - Setup at SS, placement parasitics
     - -160.9 ps (``FLOW_THREADS=1``)
     - -38.0 ps
     - -20.9 ps
   * - Design area
     - 35,692 um2
     - 35,670 um2
     - 35,699 um2

The old placement ran at another thread count, so its setup figure does not compare the scripts,
and setup at placement with ``FLOW_QUICK=1`` is not a closing figure. The flow beyond placement,
the scan shift simulation and the whole sign-off were not run on any of these builds.
