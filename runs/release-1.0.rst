Release 1.0
===========

Release 1.0 of the embedding cache slice is commit ``7cccf2c``: the base revision and the ECO
revision, each signed off at 800 MHz and each passing ``signoff run --release``, with their
hand-off views built by ``make views``.

The builds
----------

Both revisions were built in the clone ``/var/cache/erc/rebuild-repo``, with ``build/`` a link to
``/var/cache/erc/rebuild``:

* the base revision from an empty ``build/`` at commit ``7538e0b`` (sign-off record Sign-off of
  the ECO revision, section How it was run), every stage by make. No input of a base stage, and
  none of the base's RTL, bench or sign-off configuration, differs between ``7538e0b`` and
  ``7cccf2c``, and this final database has the design area and flow slacks of the seventh whole
  sign-off's clean build (sign-off record Sign-off, seventh whole run);
* the ECO revision by ``make eco-layout`` at commit ``0de6ae9`` on that base's final database
  (sign-off record Second sign-off of the ECO revision). Nothing that the ECO's stages read
  differs between ``0de6ae9`` and ``7cccf2c``; ``signoff/pending`` and ``runs/signoff.csv``,
  which the sign-off reads, are those of ``7cccf2c``;
* the views of both by ``make base-views`` (at commit ``f100ea4``, whose view scripts are those
  of ``7cccf2c``) and ``make eco-views`` (at ``1f7f944``).

The release runs
----------------

Each was ``signoff run signoff/NAME.toml --release -j 10`` in that clone at commit ``7cccf2c``,
the second of them alone on the machine:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Checks
     - Record
     - Wall time
   * - Base (``erc_slice``)
     - SIGNOFF PASS (release)
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 23 of 23 figures as in ``runs/signoff.csv``
     - 45 minutes (22:44 to 23:29 UTC)
   * - ECO (``erc_slice_eco``)
     - SIGNOFF PASS (release)
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 24 of 24 figures as in ``runs/signoff.csv``
     - 52 minutes (23:29 to 00:21 UTC)

Excerpts of the two reports, written by ``scripts/report_excerpt.py``, are
``runs/release-1.0-base-report.txt`` and ``runs/release-1.0-eco-report.txt``.

A first release run of the ECO revision was stopped after four minutes by the kernel's
out-of-memory killer (exit 137), while the base's own checks and a CI run on another clone ran
beside it; it was run again alone. A release run of the base revision at commit ``68cff51``, whose
base inputs are those of ``7cccf2c``, had also passed (29 passed, record 23 of 23), in 38
minutes.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Setup at SS / FF
     - +26.6 ps / +259.4 ps
     - +32.0 ps / +261.4 ps
   * - Hold at SS / FF
     - +3.9 ps / +3.6 ps
     - +5.2 ps / +4.6 ps
   * - Static IR drop, VDD / VSS
     - 0.80% (5.59 mV) / 0.85% (5.98 mV)
     - 0.80% (5.59 mV) / 0.85% (5.98 mV)
   * - Power, workload at TT
     - 221.4 mW
     - 221.4 mW
   * - Cells on the final layout
     - 66,671
     - 66,771 (100 added, 16 resized, 0 moved)
   * - Own checks
     - 10 of 10
     - 13 of 13

The figures are those of the sign-off records Sign-off, seventh whole run (base) and Second
sign-off of the ECO revision, which the release runs compare with ``runs/signoff.csv``. The own
checks ran on these databases (sign-off record Second sign-off of the ECO revision, section Own
checks).

What the release leaves open
----------------------------

* Hold is within 5 ps of its bound in both revisions, on base paths, and the port-register spread
  at SS within 3 to 4 ps of 62.5 ps.
* Mutant 23 of the base testbench survives (specification, section Verification).
* The memories are timed on the kit's typical-only models with a 10% derate, so paths through
  them are estimates.
