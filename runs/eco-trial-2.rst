ECO trial on the routing stage of the current tree
==================================================

The ECO revision of release 1.1 failed routing and DRC on corner and end-of-line spacing markers
where the nets that the ECO routed pass wires that it held: the ECO's router reads every held net
as a special net and keeps only plain spacing to it (sign-off record Sign-off of the ECO
revision, release 1.1). From commit ``e8df856`` the ECO stage runs the router's checker
(``drt::check_drc``) with every net regular on its merged database, and routes the held nets that
the checker finds beside a routed net in the next attempt (``eco/eco_check.tcl``,
``eco/eco_markers.py``). This trial ran that loop on the design for the first time.

How it was run
--------------

On the routing stage's database of the base of commit ``846dc4c`` (run record Routing stage of
the current tree), in a folder of its own, with the ECO scripts of that commit and 4 threads:

1. ``eco/eco.tcl`` on ``5_route.odb`` with the placement estimate (no extraction was made, so the
   edits' timing was not judged);
2. ``eco/eco_route.sh``, whose first check stopped on a spare's tie net, which the edits leave
   with one pin and so without wires (fixed in commit ``32ca159``: such a net is skipped);
3. the check of attempt 1, attempt 2 and its check run by hand with the same scripts, in the
   order that ``eco/eco_route.sh`` runs them (``eco/eco_route.tcl``, ``eco/eco_splice.py``,
   ``eco/eco_merge.tcl``, ``eco/eco_check.tcl``, ``eco/eco_markers.py``).

Edits
-----

.. code-block:: text

   eco: the admission compare ends in net net3354, driven by place3362 (BUFx3_ASAP7_75t_L)
   eco: 101 spares connected, 93 nets added
   eco: 0 cells added, 0 changed
   eco: 263 nets changed, 170 of them had wires

Attempt 1
---------

.. code-block:: text

   eco route: 263 nets routed, 68387 held as special nets with 1508678 shapes
   [INFO DRT-0199]   Number of violations = 781.     (iterations 0 to 6: 781, 71, 43, 5, 3, 3, 0)
   elapsed: detailed route at 1157 s                  (peak 11.5 GB)

   eco check: 263 routed nets, 101 of them with one pin, within 52.837 0.911 324.197 68.413 um
   elapsed: check at 405 s                            (peak 36.6 GB)
   eco markers: 57 markers at routed nets, 40 held nets beside them, 11 with no held net

The router ended without a violation, and its checker, run afresh on the merged database with
every net regular, found 603 markers in the box, 57 of them at a routed net:

.. list-table:: Markers at routed nets after attempt 1
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
   * - Corner spacing
     - 7
     - 35
     -
   * - End-of-line keep-out
     - 3
     - 4
     - 3
   * - End-of-line spacing
     - 1
     - 1
     - 1
   * - Metal spacing
     - 1
     - 1
     -

These are the rules and layers of the release 1.1 ECO's sign-off misses (54 router markers on M2
to M5). Eleven of the 57 name a routed net alone (``eco_equal_net`` on M3 and ``_03146_`` on M2,
an end-of-line group at one wire end each), and no held net can clear them. The other 546
markers touch no routed net. The routing stage had ended with no router violation on the same
wires, so these are taken to be the checker's false markers at its tiles' edges, which sign-off
leaves out; this was not checked marker by marker.

Attempt 2
---------

The 40 held nets were routed with the 263 changed nets (303 in all), the rest held as before:

.. code-block:: text

   eco route: 303 nets routed, 68347 held as special nets with 1506204 shapes
   [INFO DRT-0199]   Number of violations = 0.      (iterations 0 to 5: 912, 86, 43, 8, 8, 0)
   elapsed: detailed route at 1521 s                 (peak 13.1 GB)

   eco check: 303 routed nets, 101 of them with one pin, within 52.837 0.569 344.335 74.551 um
   elapsed: check at 427 s
   eco markers: 47 markers at routed nets, 40 held nets beside them, 3 with no held net

The 40 nets of attempt 1 no longer appear, but the nets routed again now meet 40 other held nets:
corner spacing on M2 3, M3 37, M4 1 and M6 1, end-of-line keep-out on M4 3 and M6 1, and
end-of-line spacing on M4 1. Three markers lie between two routed nets (for example corner spacing
on M3 between ``eco_level_0_0_net`` and ``u_sketch.candidate_word2[187]``), which the router itself
should have seen, so they may be among the checker's false markers at tile edges.

The loop therefore moves the markers more than it removes them, 57 to 47 in one attempt of about
32 minutes on this machine (routing 1,531 s, merge, check 432 s at 36.6 GB). It was stopped there
for the end of the working session. The ECO stage keeps the loop, bounded at six attempts, but it
is not expected to reach zero in that bound. The next attempt at DR-21 is to give the router the
held nets near the routed ones as regular nets from the first attempt, so that every rule holds
against them and their own wires are kept unless a marker needs them moved, and to count them in
``nets_rerouted``.

What was not run
----------------

The trial's database was not taken through the final stage or a sign-off run, and no
extraction or timing was made of it. The base's closing, post-route repair and final stages were
not run, so the loop has not yet run on a final database through ``make eco-layout``.
