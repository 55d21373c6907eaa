Sign-off, eighth whole run: base revision of release 1.1
========================================================

The base revision with the tie rule's 139 spare cells and the 150 ps setup margin through the
admission compare's end (Specification of the embedding cache slice, section Spare cells), built
from an empty ``build/`` and signed off. The RTL is that of the RTL freeze, and the outline,
pins, macros, power grid and clock plan are those of release 1.0.

How it was run
--------------

``make gds`` in ``/work/main`` with ``build/`` a link to an empty folder, flow of commit
``2f961ab`` (no flow input changed after it), at 10:51 UTC, with ``scripts/timed_shell.sh``
logging each recipe line. Synthesis had run at 09:53 from the same RTL and script. Two earlier
starts of the placement stage stopped: the first on ``check_setup`` (the spare flops' data inputs
were checked before they were tied, so the check now follows the tie cells), the second on
``check_supplies`` (global connection passes over ``dont_touch`` cells, so the spares are now
connected before they are marked). A third start was stopped in its routing stage, when the ECO
trial on its tree stage showed the unbuffered estimate compares (runs record ECO trial on the
routed base of release 1.1).

Then ``make signoff-run SIGNOFF_ARGS="-j 10 --record"`` at commit ``1fb6e9f``, whose
configuration is that of the flow's commit with the shared file ``signoff/erc_slice.common.toml``
(commit ``c07182e``).

.. list-table:: Stage times and peak memory (``build/stage_times.log``)
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 157 s
     - 0.6 GB
   * - Floorplan, scan swap, power grid
     - 130 s
     - 2.3 GB
   * - Placement, spares and scan stitching
     - 680 s
     - 3.5 GB
   * - Clock tree
     - 685 s
     - 3.5 GB
   * - Routing stage (12 threads)
     - 4,425 s
     - 38.7 GB
   * - Closing stage (12 threads)
     - 4,587 s
     - 40.0 GB
   * - Post-route repair stage: repair, routing, swaps
     - 250, 4,157 and 136 s
     - 4.0, 37.5 and 2.8 GB
   * - Final stage, GDS
     - 276 s, 18 s
     - 5.3 GB, 1.2 GB
   * - Sign-off (``-j 10``)
     - about 2,300 s
     -

The closing stage put in 717 and 8 hold buffers and 189 slew buffers (856 endpoints missed hold on
the routing stage's extraction, against 144 in release 1.0), the post-route repair stage 30 hold
buffers and no swap. Every routing ended at 0 violations.

Result
------

.. code-block:: text

   SIGNOFF PASS erc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

``record`` wrote the run's 21 figures to ``runs/signoff.csv``. ``runs/signoff-9-report.txt`` is
the excerpt of its ``report.json`` (``scripts/report_excerpt.py``).

.. list-table:: Figures against release 1.0's base (sign-off record Sign-off, seventh whole run)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, SS / TT / FF
     - +26.6 / +186.5 / +259.4 ps
     - +46.6 / +200.2 / +267.2 ps
   * - Hold, SS / TT / FF
     - +3.9 / +8.0 / +3.6 ps
     - +25.9 / +18.9 / +2.6 ps
   * - Port-register spread, SS / TT / FF
     - 58.7 / 32.4 / 24.5 ps
     - 59.0 / 37.7 / 40.4 ps
   * - Clock slew at TT
     - 54.3 ps
     - 54.8 ps (13,279 register clock pins)
   * - Data slew, capacitance (SS)
     -
     - 283.3 ps, 12.35 fF
   * - Static IR drop, VDD / VSS
     - 0.80% (5.59 mV) / 0.85% (5.98 mV)
     - 0.86% (6.03 mV) / 0.60% (4.19 mV)
   * - Cell area
     - 10,603 um2
     - 10,634 um2
   * - Power, workload at TT
     - 221.4 mW
     - 221.5 mW

The worst setup path at SS is ``fill_data[57]`` to the fill buffer, and the worst hold path at FF
is ``fill_data[45]`` to the fill buffer (+2.6 ps), both port paths of the north band. The
admission loop (``scripts/admission_loop.tcl``, one corner a session):

.. code-block:: text

   admission loop: worst max slack 246.6 ps at u_tags.g_way[0].u_ram.u_ram/wen_in       (SS)
   admission loop: compare ends at _57915_/Y (OR4x1_ASAP7_75t_L), setup slack 208.9 ps,
                   to the end points 246.6 ps, hold slack 169.3 ps                      (SS)
   admission loop: worst max slack 699.5 ps, worst min slack 165.4 ps                  (FF)
   admission loop: compare ends at _57915_/Y, setup slack 669.3 ps, hold slack 80.2 ps (FF)

The path through the compare's end has +208.9 ps at SS, against +116.6 ps in release 1.0, so the
margin of 150 ps that the repair steps held it to stood on the extraction. On this database the
ECO stage's edits left that path at +195.3 ps through the join, on the extraction with the new
nets estimated.

Thin margins
------------

Hold at FF is +2.6 ps on an input port path, against +3.6 ps in release 1.0, and the
port-register spread at SS is 59.0 ps against its bound of 62.5 ps. Both are met, and both are
open items of the release.
