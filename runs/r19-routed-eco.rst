R19: held nets released at the routed ECO's last markers
=========================================================

The routed ECO routes the nets that a round changes around every other net,
which is held in the DEF of the routing session as a special net with its
own shapes. R17 left this stage short of zero router violations. R16's round
stopped at 29 markers after five passes, and revision B's round on R18 was
cut to one pass. Revision B's round was therefore routed again on R18's
``final.odb`` in build folders of their own, at 4 threads, and its last
markers were read.

.. list-table:: Runs of revision B's round on R18
   :header-rows: 1

   * - run
     - build folder
     - what it routed
   * - B0
     - ``build/eco_b_test_base``
     - the stage as R17 left it, six passes
   * - B1
     - ``build/eco_b_test_fix0``
     - B0's placed database, with every untouched net that crosses a
       changed cell released
   * - B2
     - ``build/eco_b_test_r2``
     - B0's placed database, with the held nets on B0's last markers
       released

Every run started from the same repair and placement (B0): 281 cells added,
24 resized and 5 moved (310, 0.43% of 70,533), and 593 nets routed, of which
19 were untouched nets whose wires the incremental global route took up::

    [INFO RSZ-0034] Found 222 slew violations.
    [INFO RSZ-0038] Inserted 277 buffers in 222 nets.
    [INFO RSZ-0033] No hold violations found.
    eco: 66414 routed nets held as special nets, 5282 out of reach, 593 left to route

Cause
-----

B0 fell from 1,299 markers to 43 in six passes and then stalled (52, 44,
43 in the last three). Every one of the 43 lay between a touched net and a
held net, 36 of them inside the outline of a changed cell, mostly M2 shorts
on new buffers (``load_slew*``, ``wire*``). The other seven
lay at three pins of unchanged cells whose nets the round changed
(``_78879_/A2``, ``_64773_/A2``, ``_59017_/B``). At ``_78879_/A2`` the vias
and M2 stubs of the four neighbouring pins and an M3 wire straight over the
pin are all held. Of the 33 held nets on the markers, 28 have M2 wiring or
V2 vias over a changed cell. A held net is a fixed shape to the router, so
no number of passes could move these markers.

Releasing every untouched net whose M1 or M2 wiring or V1 or V2 vias cross
a changed cell (B1) made it worse. That is 634 nets, each routed again along
its whole length among fixed neighbours, and B1 stalled at 63 markers after
six passes, with 27.2 GB at its peak. Its seventh pass, on stubborn tiles,
was stopped after 8 minutes at 38.7 GB, which the machine cannot afford.

Fix
---

``eco_cells.tcl`` now routes in rounds of six passes, up to three rounds.
``eco_route.tcl`` lists the held nets on its markers in ``12_eco.blocking``.
If any are listed, ``eco_cells.tcl`` releases them with their old wiring and
guides, keeps the round's report as ``12_eco_roundN.drc.rpt``, and runs the
held DEF and the route again. The router takes a released net's old wiring
as its starting route. Each released net is written to ``12_eco.changes``
with its reason (a changed cell under its M1 or M2 wiring, a marker
elsewhere, the global route, or the round's own edits), and
``eco_cells_report.tcl`` counts them and checks by digest which have new
wiring. Every other net must still keep its wiring exactly.
``ECO_ROUTE_ITERATIONS`` now defaults to 5, the last of six passes, so that
a round stops before the stubborn-tile pass.

.. list-table:: Markers after each pass, revision B on R18, 4 threads
   :header-rows: 1

   * - pass
     - B0
     - B1
     - B2
   * - nets routed (released)
     - 593 (19)
     - 1,227 (653)
     - 626 (52)
   * - 0
     - 1,299 (9 min 50 s)
     - 4,321 (11 min 25 s)
     - 1,332 (9 min 7 s)
   * - 1
     - 180 (10 min 11 s)
     - 712 (12 min 21 s)
     - 215 (9 min 28 s)
   * - 2
     - 138 (56 s)
     - 494 (2 min 21 s)
     - 155 (58 s)
   * - 3
     - 52 (39 s)
     - 83 (1 min 27 s)
     - 4 (39 s)
   * - 4
     - 44 (24 s)
     - 67 (16 s)
     - 1 (2 s)
   * - 5
     - 43 (26 s)
     - 63 (11 s)
     - 1 (1 s)
   * - peak memory of the route
     - 24.4 GB
     - 27.2 GB, then 38.7 GB in pass 6
     - 24.0 GB

B2's one marker is an M2 short between the held fan-out tree net
``net37149_tree_0_0`` and ``net15186`` at the input of the new buffer
``wire31256``, where B0 had markers with two other held nets that B2
released. ``net37149_tree_0_0`` also crosses that buffer. A third round
(B3, ``build/eco_b_test_r3``) would release it. Its ``12_eco.changes`` was
written, but B3 was not routed, so zero violations has not been shown.

.. list-table:: Revision B's round after the splice and a fresh extraction
   :header-rows: 1

   * - figure
     - B0 (R17's stage)
     - B2
   * - router violations
     - 43
     - 1
   * - untouched nets released (changed cell, marker, global route)
     - 19 (0, 0, 19)
     - 52 (28, 5, 19)
   * - untouched nets with new wiring
     - 18
     - 49
   * - other nets with new wiring, touched nets unrouted
     - 0, 0
     - 0, 0
   * - setup slack at SS, hold slack at FF on B's SDC (ps)
     - -18.4, +5.6
     - -18.4, +5.6

A released net that came back with identical wiring (one in B0, three in
B2) is counted only as released. Before the round, R18's extracted database
read -17.9 ps of setup slack at SS and +5.9 ps of hold slack at FF on B's
SDC.

Time and memory
---------------

In B0 the whole of ``eco_cells.tcl`` took 31 min 26 s at 25.0 GB peak:
repair 2 min 55 s, held DEF 61 s, route 25 min 6 s, splice 25 s. A round of
the new stage costs about as much as B0's route, because the router's first
two passes build every window of the die whatever it has to route, so
three rounds cost about 80 minutes. The report on a fresh extraction took
3 minutes at 2.9 GB in B2.

What failed or went unchecked
-----------------------------

The rounds were routed by hand, not by ``eco_cells.tcl``. B2 reused B0's
placed database, and its released nets were added to ``12_eco.changes`` by
hand. The new ``eco_cells.tcl`` was then run whole in
``build/eco_b_test_loop`` with each routing session replaced by a copy of
B0's or B2's results. It repaired and placed the same 310 cells, released
the same 33 nets after round 1 (28 across a changed cell, 5 at markers) and
``net37149_tree_0_0`` after round 2, wrote the same held counts as B2 (67,262
held, 626 to route) and the same ``12_eco.changes`` as B3, and spliced
without touching any other net. Its ``12_eco.odb`` is not a result. ``make
b-stage`` was not run with the new scripts, so revision B's fill, stream and
count were not repeated.

Whether three rounds are always enough is open. Each round releases only
the nets on markers, so a stubborn marker beside a changed cell can take a
round per blocking neighbour, as ``wire31256`` did in B2. Releasing every
held net that crosses a changed cell with a marker would have released 113
nets after B0 in place of 33, and that was not routed.

The router's markers are not the deck. Antennas, the sign-off DRC and corner
spacing were not checked on any of these databases, nor were the widened
clock copies measured against the routed result. B0 and B2 each leave 20
pins over the 110 ps slew limit (331 before the round), 18 of them scan
enable pins.
