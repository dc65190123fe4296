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
