Sign-off, first run
===================

The full sign-off of the first routed layout has not run. The first detailed route of the routing
record (``build/F3``) was killed for lack of memory, and it was started again. Once it ends, the final stage, the stream and
``signoff run signoff/erc_slice.toml -D stage=../F3/6_final -j 8 --out build/F3/signoff`` run
unattended. The configuration names ``build/erc_slice`` for the GDS and the synthesized netlist,
so the GDS is copied there first, and only while that folder holds no routed database of its own.
The netlist there is the one that was routed. The results of that run are not in this record yet.

Checks that do not need routing were run ahead of it on the tree database
(``-D stage=../F3/4_cts``): the function and logic groups.

Function group
--------------

``design``, ``bench`` (14 of 14), ``coverage`` and ``mutants`` pass, as does gate simulation of
the synthesized netlist. Gate simulation of the final netlist did not run, for the cause below.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 334 s
           note: survivor 13 (all): rtl/erc_data_ram.sv:14: '!scan_en' stuck at 1, in the logic of g_slice[3].u_data_slice.u_bank.chip_enable
           note: survivor 23 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_sketch.owed (Yosys's $memwr_v2, pin ADDR, bit 1 of 2)
   ERROR gatesim      10 of 11 items passed, 178 s
           error final/build: yosys exited with 1: .../layout/final.v:341947: ERROR: Failed to detect width for identifier \_46952__tree_0_0!

Logic group
-----------

The netlist written from the database gave 630 fanout-tree buffers of the placement stage the same
name as their output nets, which Verilog does not allow, so Yosys stopped and ``equiv``, ``rtl``,
``structure``, ``crossings`` and the final gate simulation could not run. The final stage now
renames such nets. With the nets renamed in a copy of the tree database, the logic group reads:

.. code-block:: text

   PASS  size         2 of 2 items passed, 19 s
   FAIL  structure    6 of 7 items passed, 21 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   PASS  crossings    7 of 7 items passed, 44 s
   FAIL  equiv        4 of 6 items passed, 52 s
           fail outputs: 9 of 606 outputs differ from the synthesised netlist: scan_out[0], scan_out[1], ...
           fail registers: 13257 of 13264 registers' next states differ from the synthesised netlist
           note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)

Failure classes so far
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
   * - ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``
     - Net and instance names shared in the written netlist (fanout trees of the placement stage).
       Renamed in the final stage from now on.
   * - ``equiv``, ``rtl``
     - The scan chains stitched in placement are not declared under ``[[inserted]]``, so every scan
       flop's next state and every ``scan_out`` differ from the synthesized netlist.
   * - ``structure``
     - ``scan_mode`` is read by nothing in the netlist and is not listed under ``[[allow]]``.

Expected from the routed layout, from the stage reports and not yet seen by sign-off: ``slack``
(hold about -150 ps at the fast corner on this tree, -203 ps on the global routes), ``clocks``
(400 to 480 ps between the gated and free trees against the 30 ps port-register limit) and
``routing`` if detailed routing leaves markers. ``rtl`` fails for the same reason as ``equiv``
(9 outputs and 13,251 of 13,302 registers differ from the RTL, 766 s).
