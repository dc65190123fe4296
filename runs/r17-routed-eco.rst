R17: a routed ECO that adds and resizes cells
=============================================

R16's ECO could only swap cells within their footprint, because its one
trial with new buffers (147 slew buffers, 1 hold buffer) took the detailed
router over the whole design, with 1.8 million violations in its first pass
and 41 GB of memory. Revision B and A's own slew misses both need new and
resized cells on the routed database, so the stage was rebuilt and tried on
R16's ``11_route.odb`` in a build folder of its own, at 6 threads.

Cause
-----

The router's first pass rips up and reroutes every regular net that has
wiring in each window of the die, whether or not the net has a guide. Three
runs on R16 with the same 286 touched nets showed it, and each was stopped
in its first pass:

.. list-table:: Detailed route of the 286 touched nets in the edit session
   :header-rows: 1

   * - set-up
     - memory in the first pass
     - result
   * - every net keeps its global-route guide, as ``11_route.odb`` has them
     - 14.6 GB soon after the start
     - killed by the kernel, out of memory
   * - guides cleared on the 70,919 untouched nets
     - 11.9 GB at 10%
     - stopped at 19 GB
   * - the same, single-stepped in another rip-up mode
     - 11.9 GB at 10%
     - stopped
   * - R16's own full route, for comparison
     - 11.7 GB at 10%
     - 32 GB at the end of the pass

Untouched nets therefore keep their wires only if the router does not see
them as routable. Set special in the ``.odb`` session, with their shapes as
special wires, they crashed the router while it read the technology (a
segmentation fault, or ``malloc(): unaligned tcache chunk detected`` with
the wires left attached).

What the stage does
-------------------

``eco_cells_plan.tcl`` writes a digest of every net's wire shapes and then
extracts the routed database into ``12_eco_before.spef``. It writes no
database, because extraction rewrites the wires: all 70,996 digests
changed when they were taken again after extraction.

``eco_cells.tcl`` loads ``11_route.odb``, reads that SPEF for each corner and
starts the incremental global router. It repairs slew at 27% under the
SDC's 150 ps (revision B's 110 ps), setup, and hold at 8 ps over the SDC's
5 ps of uncertainty, all without buffer removal. Every cell that kept its
master and place is locked around ``detailed_placement``. The wires of each
net whose pins changed or moved are destroyed, and the global router routes
those nets. Two sessions of their own then route them. ``eco_hold.tcl``
turns every other routed net into a special net with exactly its own shapes
and writes a DEF, and ``eco_route.tcl`` reads that DEF and routes the
regular nets, which are only the touched ones. ``eco_cells.tcl`` splices their
wiring into its own database, writes ``12_eco.odb``, and stops if any other
net's digest changed. ``eco_cells_report.tcl`` checks the digests again on the
written file and times both corners on a fresh extraction.

Demonstration on R16
--------------------

The repair gave a round of the expected size, all from slew::

    [INFO RSZ-0034] Found 128 slew violations.
    [INFO RSZ-0038] Inserted 147 buffers in 127 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 70857 routed nets held as special nets, 286 left to route
    figure: 12_eco router_violations 375
    figure: 12_eco_written untouched_nets_rewired 0

.. list-table:: R16's routed ECO, before and after
   :header-rows: 1

   * - figure
     - 11_route
     - 12_eco
   * - cells added / resized / moved
     - 
     - 147 / 7 / 2 (0.22% of 69,540)
   * - nets whose wires were destroyed / routed
     - 
     - 139 / 286
   * - untouched nets taken up by the global router
     - 
     - 0
   * - untouched nets with new wiring
     - 
     - 0
   * - router violations
     - 0
     - 375 after two passes
   * - setup slack, slow / fast (ps)
     - -6.0 / +178.4
     - -29.8 / +178.7
   * - setup TNS (ps)
     - -33.8
     - -194.6
   * - hold slack, slow / fast (ps)
     - +22.1 / +9.8
     - +23.6 / +10.9

.. list-table:: Time and memory of each step
   :header-rows: 1

   * - step
     - time
     - memory peak
   * - digests and extraction (``eco_cells_plan.tcl``)
     - 2 min 44 s
     - 2.4 GB
   * - SPEF, repair, placement, global route
     - 56 s, 52 s, 2 s, 5 s
     - 3.6 GB
   * - held DEF
     - about 1 min
     - 1.5 GB
   * - DEF, global route, pin access (4 threads)
     - 23 s, 55 s
     - 2.9 GB
   * - first and second routing pass (4 threads)
     - 7 min 53 s, 9 min 13 s
     - 19.1 GB
   * - splice and digests
     - 36 s
     - 1.0 GB
   * - report on a fresh extraction
     - 2 min 23 s
     - 2.5 GB

What failed or went unchecked
-----------------------------

The router did not reach zero violations in minutes. Its first pass builds
every window of the die whatever it has to route, so memory follows a full
route's: 18.5 GB at 6 threads and 18.2 GB at 4 after the first pass, with
2,698 violations (965 shorts on M3). The route at 6 threads was stopped at
20.0 GB in its second pass. The one at 4 threads finished two passes at
19.1 GB with 375 violations, and no more passes were run. The demonstrated
database was therefore routed by ``eco_route.tcl`` with two passes in place
of ``route_iterations``, and spliced by the same procedures in a session of
their own. The whole ``eco_cells.tcl`` was not run to the end after that change.

Setup got worse by 24 ps on extraction. The worst path now runs through the
new slew buffer ``wire29588`` (BUFx2, 16.6 fF, 85.7 ps of slew). The repair
saw new nets without wire parasitics (EST-0027), so it sized that buffer
too small. ``eco_cells.tcl`` now estimates changed nets from placement and keeps
the SPEF on the others. In a repair-only session that left the slack read
from the SPEF unchanged (-6.0 ps) and gave 143 slew buffers, but it has not
been routed.

Hold at 8 ps of margin found nothing, because the flow's timer reads 9.8 ps
at FF on A's SDC, while sign-off read about 6 ps less at ``cw_tdata[18]``.
A margin of 15 ps gave 20 endpoints and 9 hold buffers. Slew was checked
only at the SDC's 150 ps (no violators before or after), not at 110 ps, and
the router's 375 markers, antennas and sign-off's DRC were not checked on
``12_eco.odb``.

Use in the flow
---------------

The stage runs as ``make eco-cells`` in a build folder of its own, from
``11_route.odb``. Until its router reaches zero violations, ``make final``
keeps R16's ECO of footprint swaps, which adds no cell and needs no routing.

Router violations in the held session
-------------------------------------

R16's round left 375 markers after two passes. Each was sorted by the nets
on its two sides, as touched (rerouted by the round), held (kept as a special
net with its own shapes) or supply. Every marker has a touched net on at
least one side, and none lies between held nets alone or on a held net by
itself:

.. list-table:: Markers of R16's round after two passes
   :header-rows: 1

   * - between
     - markers
     - types
   * - a touched and a held net
     - 233
     - 109 shorts (76 on M3, 30 on M2), 93 end-of-line keep-outs (54 on M2,
       30 on M3), 15 end-of-line spacings, 11 metal spacings, 5 cut shorts
   * - a touched net and VDD or VSS
     - 134
     - 112 spacings and 19 shorts on M3, all beside the M3 landings of the
       M2-to-M5 via stacks under the M5 straps, where a touched wire runs
       along the column for several rows
   * - two touched nets
     - 7
     - 3 end-of-line keep-outs and 1 end-of-line spacing on M4, 3 shorts
   * - one touched net
     - 1
     - cut spacing on V5

The held copy was then compared with the routed wires. Every one of the
70,857 held nets was rebuilt as ``eco_hold.tcl`` does it, and its
rectangles were compared layer by layer with the shapes that OpenDB's own
wire path iterator gives for the routed wire. No held net lacks any part of
its wire, and the only area that the copy adds lies within the router's
patches. The DEF written and read back gives exactly the same rectangles,
and VDD and VSS come back unchanged.

One thing the copy does lose is the clock trees' non-default rule, which
doubles the spacing (M3 36 nm, M4 and M5 48 nm). A special net carries no
rule, so the router routed touched nets at single spacing beside the clock
trunks: 198 shapes of 39 touched nets lie within the rule's spacing of one of
17 clock nets, 188 of them on M3 to M5. In the routed database no net comes
that close above M2 (75 shapes of 26 nets on M2, at the clock pins). This
is no deck rule, so the router reported none of it.

Cause
-----

The held copy is sound, so the markers come from the router itself. It was
stopped after two passes, which were all that 17 minutes allowed, and its
early passes reroute every regular net in each window with little cost on
fixed shapes. R16's own full route shows the same curve (24,710, 3,479,
2,525, 70, 4, 4, 0). Each of the first two passes builds every window of
the die, whatever it has to route, so a pass of 286 nets took as long as a
fifth of a full pass and 18 GB at 4 threads. Holding only the shapes near
the touched nets does not change that: with 23% of the held shapes dropped,
the first pass took 7 min 24 s and 17.7 GB against 7 min 53 s and 18.2 GB.

The round's guides were a second cause. The held session routed the touched
nets globally again, on a grid where every held net counts only as an
obstruction, and the first pass then put 5,552 um of their 9,505 um on M3.
On the guides of the full database's incremental global route, which saw
every net, the first pass puts 2,509 um on M3 and ends with 677 violations
in place of 2,698.

Fix
---

``eco_hold.tcl`` writes the touched nets' guides from the full database, and
``eco_route.tcl`` reads them in place of a global route of its own. The
router runs up to 30 passes (``ECO_ROUTE_ITERATIONS``) and stops at zero.
Only the held shapes within 5 um of a touched net's guide go into the DEF,
which costs nothing and saves a little. A clock net with the non-default
rule is held with a second copy of each M3 to M7 segment, widened by the
rule's extra spacing, so that touched wires keep the double spacing.
``eco_cells.tcl`` also routes again any untouched net whose wires the
incremental global route takes up: on R18 it took 19, which would otherwise
have been left without wires. ``eco_route.tcl`` sorts its markers by the
nets on either side, so that a marker between held nets alone, which only
the copy could cause, shows up at once.

.. list-table:: R16's round of 286 touched nets, held DEF routed at 4 threads
   :header-rows: 1

   * - pass
     - before: violations
     - time
     - after: violations
     - time
   * - 0
     - 2,698
     - 7 min 53 s
     - 677
     - 7 min 24 s
   * - 1
     - 375
     - 9 min 13 s
     - 83
     - 8 min 29 s
   * - 2
     - 
     - 
     - 58
     - 31 s
   * - 3
     - 
     - 
     - 29
     - 27 s
   * - 4
     - 
     - 
     - 29
     - 19 s
   * - peak memory
     - 19.1 GB
     - 
     - 18.3 GB
     - 

The run was stopped in its sixth pass, which again built every window, to
free the memory for revision B. Its 29 markers (14 shorts, 9 end-of-line
keep-outs, 3 spacings and an end-of-line spacing on M2, 3 shorts on M3) did
not fall in passes 3 and 4.

Revision B on R18
-----------------

``make revision-b`` (``flow/revision_b.mk``) builds revision B in
``build/qeshm_ubd_b`` from revision A's ``final.odb``. ``b_start.tcl`` lists
A's placed standard cells and removes the fill. The ECO scripts then run
with ``ECO_SDC`` set to revision B's functional SDC, which every session
reads again after its parasitics: hold is repaired to 5 ps over its 10 ps,
slew to 5% under its 110 ps, and the shift paths' hold to 10 ps over the flow
SDC's 5 ps, since the functional SDC leaves them untimed. ``final.tcl`` and
the stream rule are A's own, run on the new folder, and ``b_count.tcl``
counts the cells against A's list. ``make b-count-bad`` shows the count
failing when a tenth of A's cells are left out of the list.

On R18's ``final.odb`` the round repaired 222 slew misses and found no hold
miss at either SDC::

    timing: 12_eco_before slow worst setup slack -17.9 ps
    timing: 12_eco_before fast worst hold slack 5.9 ps
    [INFO RSZ-0034] Found 222 slew violations.
    [INFO RSZ-0038] Inserted 277 buffers in 222 nets.
    [INFO RSZ-0033] No hold violations found.
    timing: 12_eco_repaired slow worst setup slack -7.2 ps

.. list-table:: Revision B's round on R18
   :header-rows: 1

   * - figure
     - value
   * - A's placed standard cells, allowance
     - 70,533, 3,526
   * - cells added / resized / moved
     - 281 / 24 / 5 (310, 0.44%)
   * - nets rerouted (of them taken up by the global route)
     - 593 (19)
   * - held nets, nets out of reach
     - 66,414, 5,282
   * - first routing pass
     - 1,299 violations, 10 min 37 s, 23.4 GB peak
   * - router markers between held nets alone
     - 0
   * - untouched nets with new wiring, touched nets unrouted
     - 0, 0
   * - setup slack at SS, hold slack at FF on B's SDC (ps)
     - -20.6 (A: -17.9), +5.6 (A: +5.9)
   * - pins over 110 ps
     - 20 (A: 331), all on the scan enable tree

What failed or went unchecked
-----------------------------

Neither run reached zero. R16's round stopped at 29 markers after five
passes, mostly M2 shorts beside new cells, which two passes did not move,
and it was stopped in its sixth pass. Whether later passes clear them, or
whether the held M2 wires next to those cells must be released and routed
again, is open. Revision B's route was stopped in its second pass when the
machine ran short of memory, so its round was routed with one pass only, to
try the splice, fill, stream and count on R18. That database has router
violations and must be rebuilt with ``make revision-b`` before sign-off.

The router never reports corner spacing. The router's own checker, run on
R16's spliced ``12_eco.odb`` in one 10 um square, found 9 corner-spacing
markers between touched and held wires, where ``11_route.odb`` has 2
between untouched nets, so the deck must decide. The shapes dropped from the
held DEF were not checked against the new wiring, and the widened clock
segments were not measured on a routed result.
