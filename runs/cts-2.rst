Clock tree from the data flow
=============================

``flow/cts.tcl`` now takes the memories' 32 clock pins off the net before
``clock_tree_synthesis`` (same BUFx12f root, BUFx4 to BUFx8 leaves, clusters of 20, clock wires on
M5), links each core scan chain again leaf by leaf (``restitch_by_leaf`` in ``flow/scan.tcl``),
hangs every memory on a BUFx12f of its own fed from the tree net that reaches it about 50 ps ahead
of its drivers' mean arrival, reads the constraints again once the tree is final, then repairs
setup and hold (HB delay cells allowed, margin 12 ps). Each run started from
``build/erc_slice/3_place.odb``.

Diagnosis
---------

Without the memories, the tree builder's gate tree no longer drags the free registers: at SS the
free registers arrive from 609 to 699 ps (5th percentile to maximum) and the gated ones from 567 to
697 ps, where the first tree left 415 to 480 ps between them. What spread remains comes from the
404 gates themselves, whose clock pins arrive from 453 to 595 ps, so whole gate branches sit up to
90 ps off the mean (the output and fill gates of slices 4 and 5 late, slices 0 to 2 and the
response queue's output gate early).

.. code-block:: text

   clock: u_tags.g_way[2].u_ram.u_ram, 153 drivers, target 570.8 ps, arrival 577.6 ps from clkbuf_leaf_96_clk, 66 um away
   [INFO RSZ-0032] Inserted 2081 hold buffers.
   worst slack max 2.8
   worst slack min 11.3
   clock clk  slow  registers  1682  insertion 582.2 / 633.5 / 701.9 ps (min / mean / max)  spread 119.7 ps  worst 68.4 ps from the mean  bound 62.5 ps  FAIL

Trials
------

Tree-only trials judge the tree before any repair (arrivals at SS, memories off the tree). Full
runs show the worst slack of the flow's own two-corner session after repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - stock options, memories off
     - free 609 to 699 ps, gated 567 to 697 ps, gates 453 to 595 ps; port registers 65.4 ps from the mean
   * - ``-no_insertion_delay``, memories off
     - free 492 to 578 ps, gated 546 to 728 ps; worse
   * - macro clustering 8 and 60 um, memories off
     - free 572 to 662 ps, gated 509 to 660 ps, gates 409 to 537 ps; no gain
   * - memories wired straight onto tree nets
     - up to 250 ps of wire delay to a memory, and the tapped nets slowed their registers
   * - own memory buffers, ``repair_clock_nets`` after them, constraints read before it
     - setup +11.4, hold -38.4 ps, 2,398 hold buffers; port registers 128.5 ps off
   * - constraints read once the tree is final
     - setup +0.8, hold -9.4 ps, 2,262 hold buffers
   * - gates moved to earlier or later tree nets (three passes), no ``repair_clock_nets``
     - setup +2.7, hold +2.9 ps, 2,786 hold buffers; port registers 76.2 ps off; memory clock slew 67.5 ps at TT
   * - the same, damped to seven tenths of each offset
     - setup -3.7, hold -14.1 ps, 2,930 hold buffers
   * - no gate moves, BUFx12f memory buffers (committed)
     - setup +2.8, hold +11.3 ps, 2,081 hold buffers
   * - only the 11 gates over 40 ps late moved, once
     - setup +8.2, hold +10.9 ps, 2,052 hold buffers; SS alone -21.7 ps; port registers 77.2 ps off

Moving clock gates between tree nets did not converge: every move also loads the net it joins, and
the worst gate branch stayed between 55 and 82 ps off the mean. Moving only the late gates once
left the latest port register (a free one, 701.9 ps) where it was and lowered the mean, so the
port skew grew. The step was dropped.

Result
------

Checked on the committed run's database one corner at a time, on placement parasitics
(a one-corner timing session outside the flow, and ``scripts/port_skew.tcl``):

.. list-table::
   :header-rows: 1

   * - Check
     - First tree
     - This run
   * - setup, func, SS
     - -42.8 ps
     - -14.6 ps
   * - hold, func, SS / FF
     - -150.9 ps (both corners)
     - +13.4 / +11.0 ps
   * - hold, shift, FF
     - not read
     - +12.8 ps
   * - hold buffers
     - 14,501
     - 2,081
   * - port registers from the mean, SS / FF
     - not read
     - 68.4 ps (fails, bound 62.5) / 48.2 ps
   * - clock-pin slew at TT
     - not read
     - 54.3 ps

The flow's two-corner session reads setup +2.8 ps, while SS alone reads -14.6 ps, so setup repair
must be judged one corner at a time. ``scripts/check_floorplan.tcl`` and ``scripts/scan_shift``
pass on the re-linked chains (nine chains, 13,257 flops). Shift-mode hold at SS was read only on
the run with gate moves (+12.2 ps).

Not closed: setup at SS alone and the port-register skew at SS, where the late gate branches of
slices 4 and 5 lie up to 68 ps after the mean. Both need the gate branches balanced, by the gates'
placement nearer the root or by a trunk of our own; routing has not been run.
