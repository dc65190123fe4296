R20: corner spacing in the routed ECO
=====================================

R19's routed ECO left the only sign-off misses of revision A that are not
tool rows: 151 corner-to-corner spacings in the sign-off router check (29 on
M2 and 65 on M3 in the sign-off DRC), one M3 short and one via beside grant
macro ``g_bank[9]``. R20 takes R18's detailed route again, unchanged, and
fixes the routed ECO at the cause of each.

Cause
-----

Of the 158 violations in R19's sign-off router check, 157 lie between a net
that the ECO rerouted and a net that it held, and none between two rerouted
nets. The ECO routes the touched nets in a session of their own, with every
other net nearby held as a special net with its own shapes. At one marker,
``_00767_`` (held) and ``net13949`` (rerouted) at (106.12, 150.96) on M3, the
held DEF carries ``_00767_``'s M3 wire and its VIA23 exactly as routed, and
the rerouted wire ends on the next track 3 nm below the via's enclosure, 18.2
nm corner to corner against the 20 nm rule. The three rounds' router reports
list shorts, metal spacing and end-of-line markers but not one corner
spacing: the detailed router does not check corner spacing against special
nets. The 158 markers were read from the sign-off run's router check::

    Corner Spacing/M3: _00767_ and net13949 at 106.119 150.959 um
    151 Corner, 3 Lef58EolKeepOut/M2, 1 Lef58SpacingEndOfLine/M2,
    2 Metal Spacing, 1 Short/M3

Ways that failed
----------------

Each was run on R19's spliced ECO database (``build/qeshm_ubd_eco/12_eco.odb``)
at 8 threads in a scratch folder.

.. list-table:: Repair on the whole database
   :header-rows: 1

   * - attempt
     - result
   * - the router in single steps, marker-driven passes only, every net
       regular
     - nothing routed: a marker-driven pass starts only from the markers of
       an earlier pass, and the database's own markers are not read (also
       tried after a checker run wrote 19 markers into it)
   * - the same with a first pass that reroutes every net
     - 28.6 GB after a fifth of the pass and then stopped with DRT-1231 (a
       pin without access point on an untouched scan flop); this is a full
       reroute in cost
   * - the router's checker over the whole die, to find the markers
     - 37 GB, stopped

Fix
---

``eco_route.tcl`` now reads a copy of the kit's technology LEF, written into
the build folder by ``write_eco_route_tech`` in ``eco_common.tcl``, in which
the spacing tables of M2 to M5 ask for the corner spacing (20 nm on M2 and
M3, 40 nm on M4 and M5) where two shapes run beside each other for less than
1 nm. The router checks plain spacing against every shape, held ones too, so
the rerouted nets now keep the corner distance from the held nets' corners.
The copy is stricter than the kit's rule, never looser, and nothing is
checked against it. The flow guards show the copy stopping when the kit's
rules are not where it expects them.

On R19's last held DEF, routed again with the copy (one round, 448 nets,
14 min 55 s, 24.0 GB), the markers between a rerouted net and another net
fell as below. The router's checker was run on the spliced database tile by
tile in both cases (its other 769 markers lie on untouched nets or on one
net only, and are the same in both).

.. list-table:: One routing round on R19's held DEF, checked on the kit's rules
   :header-rows: 1

   * - markers with a rerouted net
     - R19's round
     - with the routing copy
   * - corner spacing (M2, M3, M4, M5)
     - 150
     - 20
   * - shorts, metal and end-of-line spacing
     - 10
     - 15

What the copy does not catch, mostly 2 nm offsets between a wire end and a
via enclosure on the next M3 track, the new ``eco_check.tcl`` finds after
each round: it splices the round's wiring into the placed database and runs
the router's checker on the kit's own rules in tiles of 40 um over the
touched nets (5 to 6 minutes, 11.7 GB). Every held net on one of its
markers is released for the next round, as the router's own markers were
before. The ECO now routes in up to four rounds.

``eco_hold.tcl`` also blocks one M2 track beside each macro's west and east
edges in the held DEF, so that ``net20261`` cannot take the via beside
``g_bank[9]`` again. The macros' pins are on M4, and nothing needs M2 there.

The ECO's sessions now run at 8 threads, not 4. One routing round peaked at
24.0 GB.

Repair rounds on the spliced database
-------------------------------------

``eco_cells.tcl`` routes every touched net again in each round, from no
wiring, so a round that clears most markers makes a few new ones elsewhere.
R20's four rounds read 46, 16, 2 and then 6 check markers. The new stage
``eco_fix.tcl`` (``make eco-cells`` runs it after the report) starts from the
spliced database instead. It checks it, routes again only the nets on the
check's markers, on both sides, with every other net held, splices them and
checks again, up to three rounds. Wiring that is already clean stays as it
is. ``make final`` now takes its swaps and fill from ``12_eco_fixed.odb``,
and revision B's stage runs the same repair on its own database.

R20 (flow of ``6685940``)
-------------------------

R20 starts from R18's ``11_route.odb``, as R19 did, and repeats R19's repair
and placement exactly: 158 cells added, 30 resized and 4 moved (192 of
70,533, 0.27%), 421 nets rerouted, 14 of them untouched nets whose wires the
incremental global route took up.

.. list-table:: Markers after each round, revision A, 8 threads
   :header-rows: 1

   * - round
     - nets routed
     - router markers
     - check markers
     - route, check
   * - 1
     - 421
     - 35
     - 46 (25 shorts, 19 corner, 2 spacing)
     - 13 min 48 s, 5 min 48 s
   * - 2
     - 465
     - 17
     - 16 (12 corner, 4 shorts)
     - 14 min 54 s, 6 min 14 s
   * - 3
     - 482
     - 7
     - 2 (2 shorts)
     - 15 min 33 s, 5 min 44 s
   * - 4
     - 484
     - 8
     - 6 (one M2 end-of-line cluster, one M3 short)
     - 14 min 17 s, 5 min 44 s
   * - repair 1
     - 4
     - 0
     - 2 (corner, on M3)
     - 8 min 48 s in all
   * - repair 2
     - 3
     - 0
     - 2 (corner, on M3)
     - 9 min 2 s in all
   * - repair 3
     - 3
     - 0
     - 0
     - 8 min 30 s in all

The router markers that the check does not confirm lie against the supply
straps or come from the routing copy's stricter spacing. Each repair round's
new corner markers are 2 nm offsets on M3 beside a net that the round had
rerouted whole (``net31235``, then ``net24884_tree_0_1``), which the copy's
1 nm column does not cover. ``make eco-cells`` took 91.6 minutes for its
rounds and 31.8 minutes for the repair, at 8 threads.

Nets: the round's report counts 78 untouched nets released (44 at markers, 19
across changed cells, 14 taken by the global route, 1 by A's own edits), of
which 60 came back with new wiring, and no other net with new wiring. The
repair rerouted 8 nets, 6 of them untouched by the round.

After the repair, ``eco_plan.tcl`` swapped 165 data cells and 41 flops and
clock leaves (setup at SS -19.2 to +2.0 ps on the flow's extraction), and
``final.tcl`` filled and wrote the database (hold +10.7 ps at FF).

Sign-off
--------

``make gds abstract views`` and a whole ``signoff run --record`` on R20,
with the pending list of ``5e75d1a`` (the routing, DRC and LVS rows
dropped)::

    PASS  lvs          7 of 7 items passed, 381 s
    PASS  drc          3 of 3 items passed, 1059 s
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 2079 s
    SIGNOFF OPEN qeshm_ubd (not signed off): 26 passed; open: power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off, R19 and R20
   :header-rows: 1

   * - figure
     - R19
     - R20
   * - router check (rules, shorts)
     - 158 violations, 1 short
     - 0, 0
   * - DRC on the drawn windows
     - 29 M2.S.6, 65 M3.S.6
     - 0
   * - LVS shorts
     - 1
     - 0
   * - setup at SS, TT, FF (ps)
     - +2.1, +123.0, +183.4
     - +2.0, +122.2, +182.9
   * - hold at SS, TT, FF (ps)
     - +23.7, +17.1, +10.7
     - +22.5, +16.8, +10.7
   * - worst data slew at SS (ps)
     - 124.4
     - 124.3
   * - wire length (um)
     - 780,002
     - 780,015

Power and IR stay open as 'tool:' rows: ``signoff run --only power,ir`` on
R19's database was refused again by version 1.6d for the locked macro power
of 0.

What was not checked
--------------------

The DRC deck ran on the 125 windows that the run drew, as in R19. The
routing copy of the technology LEF does not cover a 2 nm overlap between a
wire end and a via enclosure on the next M3 track, which the full-database
check and the repair rounds catch instead. Whether three repair rounds are
always enough is open: each of R20's moved the last markers to a new place
beside the one long net that it had rerouted.

Revision B's stage on R20
-------------------------

``make b-stage`` on R20's ``final.odb``, with B's own edits
(``flow/eco_edits_b.tcl``): slew repaired on the flow SDC as well, at
110 ps, so that the scan-enable nets are seen, then setup with 8 ps of
margin and hold again.

.. list-table:: Revision B's round
   :header-rows: 1

   * - figure
     - value
   * - cells added, resized, moved (allowed)
     - 110, 24, 0 (3,534), 0.19% of A's 70,691
   * - slew repair on the flow SDC
     - 107 buffers in 81 nets
   * - setup repair
     - 61 endpoints; 3 buffers, 26 resized; +1.1 to +8.8 ps at SS on
       placement estimates
   * - check markers after rounds 1, 2, 3
     - 40, 1, 0 (router 27, 1, 0); repair rounds: none needed
   * - setup at SS, hold at FF on B's SDC (flow's extraction)
     - -3.8 ps, +5.9 ps

The 12 ps lost between placement estimates and the extracted wires need a
footprint swap step after routing, as A has. B's views, sign-off run and own
checks were not run before this record was written.
