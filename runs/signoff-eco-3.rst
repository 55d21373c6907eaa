Sign-off of the ECO revision, release 1.1
=========================================

The metal-only ECO on the final database of the base revision of release 1.1 (sign-off record
Sign-off, eighth whole run): the tie rule's spares connected, the changed nets routed around every
other net's wires, and the base's final stage and stream. The RTL, bench and model patches are
those of release 1.0 (``eco/rtl.patch`` and ``eco/bench.patch`` are unchanged since commit
``7cccf2c``), so the ECO revision's RTL, and with it its bench traces at both ``TIE_LIMIT``
values, are those of release 1.0's ECO revision.

How it was run
--------------

``make eco-source eco-synth`` and then ``make eco-layout`` at commit ``1fb6e9f`` (ECO stage of
commit ``12d4f02``; ``ECO_ROUTE_THREADS`` 4), beside the base's sign-off, then ``make eco-views``,
``make signoff-run-eco SIGNOFF_ARGS="-j 10 --record"`` at commit ``ef81271`` and the own checks
(``make own-checks-eco``) beside it.

.. list-table:: Stage times and peak memory (``build/eco_stage_times.log``)
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - Edits (``eco/eco.tcl``)
     - 154 s
     - 4.8 GB
   * - Routing of the changed nets, splice and database (``eco/eco_route.sh``, 4 threads)
     - 1,322 s
     - 10.7 GB
   * - Final stage, GDS
     - 346 s, 20 s
     - 5.3 GB, 1.2 GB

Edits and routing
-----------------

.. code-block:: text

   eco: 101 spares connected, 93 nets added
   eco: 0 cells added, 0 changed
   eco: 263 nets changed, 170 of them had wires
   eco route: 263 nets routed, 69388 held as special nets with 1525222 shapes
     violations after iterations 0 to 10: 440, 37, 19, 8, 8, 4, 4, 4, 4, 4, 4   (659 s)
   eco route: attempt 1 ended with 4 violations, 4 held nets among them routed next
   eco route: 267 nets routed, 69384 held as special nets with 1524802 shapes
     violations after iterations 0 to 3: 445, 25, 23, 0                          (423 s)
   eco splice: 267 nets taken from build/erc_slice_eco/5_eco_route.def

On the base's extraction, with the new nets on their bounding-box wire load, the worst path through
the join had +195.3 ps at SS, through the table compare +255.9 ps and through the equal compare
+209.9 ps, and hold into the ``TIE_LIMIT`` flops +24.5 ps at FF. The worst setup and hold slacks of
the design were those of the base (+49.5 and +3.2 ps in the flow's own timing).

Result
------

.. code-block:: text

   SIGNOFF FAIL erc_slice_eco (not signed off): 27 passed; failed: routing, drc; not applicable:
   antenna, rebuilt, levels, faults, record

``runs/signoff-eco-3-report.txt`` is the excerpt of the run's ``report.json``. Every check of
timing, power, the grid, the logic and the bench passed, and so did the frozen check and the
goals:

.. code-block:: text

   frozen: base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
   goals:  cells_added 0 (at most 0), cells_resized 0 (at most 0), nets_rerouted 267 (at most 300)

.. list-table:: Figures against the base of release 1.1 and the ECO revision of release 1.0
   :header-rows: 1

   * - Figure
     - Base 1.1
     - ECO 1.1
     - ECO 1.0
   * - Setup, SS / TT / FF
     - +46.6 / +200.2 / +267.2 ps
     - +41.8 / +199.0 / +268.6 ps
     - +32.0 / +187.0 / +261.4 ps
   * - Hold, SS / TT / FF
     - +25.9 / +18.9 / +2.6 ps
     - +22.9 / +18.2 / +3.1 ps
     - +5.2 / +6.7 / +4.6 ps
   * - Port-register spread at SS, clock slew at TT
     - 59.0 ps, 54.8 ps
     - 59.0 ps, 54.8 ps
     - 59.8 ps, 54.5 ps
   * - Static IR drop, VDD / VSS
     - 0.86% / 0.60%
     - 0.86% / 0.60%
     - 0.80% / 0.85%
   * - Power, workload at TT
     - 221.5 mW
     - 221.5 mW
     - 221.4 mW

The worst setup path at SS is the base's (``fill_data[57]`` to the fill buffer), with 4.8 ps less
than on the base although the ECO routed none of its nets; where that difference comes from was
not looked into.

What failed
-----------

.. code-block:: text

   FAIL routing: rules/Corner_Spacing/M2 10, M3 31, M4 2, M5 1;
                 rules/Lef58EolKeepOut/M2 3, M4 3, M5 3; rules/Lef58SpacingEndOfLine/M4 1
                 e.g. _00939_ and net12240 at 271.289 7.767 um,
                      eco_estimate_2_net and clknet_3_0_0_clk_regs at 78.457 38.604 um
   FAIL drc:     rule/M2.S.6 6, rule/M3.S.6 13 (min. corner-to-corner spacing, 20 nm)

Every marker lies between a net that the ECO routed and a net whose wires it held, at the spare
groups and along the new nets. In the ECO's routing session the held nets are special nets, and
the router kept plain spacing to their wires but not the LEF's corner and end-of-line rules, so it
reported 0 violations while sign-off's routing check and the deck found these. The base, routed
with every net a regular net, has none. The markers stand in ``signoff/pending`` with this cause.
A next attempt that keeps the untouched wires must let the router see the held wires near the
changed nets as regular wires, for example by holding as special only the nets away from the
changed nets' guides and counting the rest in the nets rerouted.

Own checks
----------

``make own-checks-eco`` at commit ``5520d2b`` (the target had run on the base's build folder
before that commit, and its first run here checked the base; that run is not counted): 13 of 13
passed. Scan shift through 13,272 flops on nine chains, the four-state checks of the patched RTL
and its synthesis, floorplan and SLVT (66,965 cells, 248 SLVT, 0.4%; utilization 54.5%), the ECO
checks (supply wiring, macros, a clock network equal to the base's with no new sink, chains equal
to the base's) with each planted fault caught, the views (largest Liberty difference 0.54 ps at
SS) and the trace comparison (``ECO TRACE PASS``), each with its own fault.
