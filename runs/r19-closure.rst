R19: revision A's last misses, fixed on R18's routed database
============================================================

R19 is R18's layout up to detailed routing, unchanged, with two new ECO
stages after it. R18 ended SIGNOFF OPEN on three misses of its own: setup at
SS, one router marker and one macro clock pin's slew. Each is fixed at its
cause on the routed database, so that nothing before routing changes.

Setup at SS
-----------

R18's 73 failing endpoints were the grant resolver's drain registers,
captured by clock leaves 54 ps earlier than the leaf of their launching flop
``u_core.candidate_valid``. The path's data cells were SLVT already, and the
footprint-swap ECO took TNS from -839 to -568 ps but left the worst path::

    timing: 12_eco_before clk_core worst setup slack -17.9 ps
    [INFO RSZ-0051] Resized 127 instances: 0 up, 0 up match, 0 down, 127 VT

A flop's Vt and a clock leaf's Vt change no footprint and move no wire, and
the flow kept every flop and clock buffer in LVT. ``eco_plan.tcl`` now takes
each path still under +2 ps after the data swaps, and tries its launching
and capturing flop in SLVT (faster clock-to-output, shorter setup time), its
capture leaf buffer in RVT (a later capture edge) and its launch leaf buffer
in SLVT. A swap is kept only where the sum of the paths' shortfall against
+2 ps falls and hold through the flops concerned stays above 12 ps, or above
its figure before the swap if that was lower. The 12 ps leave revision B's
added 5 ps of hold uncertainty and 7 ps for the final extraction.

On R18's routed database, timed on the flow's own extraction:

.. list-table:: Setup ECO on R18's route
   :header-rows: 1

   * - step
     - worst setup at SS (ps)
     - setup TNS (ps)
     - worst hold at FF (ps)
     - cells swapped
   * - before
     - -17.9
     - -839.3
     - +10.9
     - 
   * - data cells to SLVT
     - -17.9
     - -567.6
     - 
     - 127
   * - flops to SLVT, capture leaves to RVT (104 kept, 136 turned down)
     - +2.4
     - 0
     - +10.8
     - 231

Router marker and macro clock slew
----------------------------------

Both misses need a moved cell or a rerouted net, so they go to the routed
ECO that adds cells, which ``make final`` now runs on ``11_route.odb``
before the swaps above (``flow/eco_edits_a.tcl``).

R18's one marker was an M2 via of ``net20261`` 13 nm from the obstruction of
grant macro ``g_bank[9]``, which the full route kept through its last 60
iterations::

    violation type: Metal Spacing
        srcs: inst:u_core.u_grant_resolver.g_bank\[9\].u_ram.u_macro net:net20261
        bbox = (67.2710, 12.5280) - (67.2840, 12.5460) on Layer M2

The round releases every net on the full route's markers and routes it again
with the round's own nets.

Grant macro ``g_bank[5]``'s clock pin read 73.4 ps at TT against 60 ps. Its
driver, the repair buffer ``wire21293`` (BUFx16f), stood east of the macro,
while the pin is on the macro's west edge. The SPEF of that net shows the
cause: 1,513 ohm of wire into the pin's 25 fF, against 3.5 fF of wire
capacitance, so the pin's slew follows the wire's resistance and not the
driver. The round moves the driver of every macro clock pin whose slew at SS
is over 60 ps to the pin's side of the macro, where it drives a short wire,
and the long wire feeds only the buffer's input. On R18 that moved two
buffers::

    eco: net20261 released, since a marker of build/qeshm_ubd/11_route.drc.rpt lies on it
    eco: wire21293 moved next to u_core.u_grant_resolver.g_bank\[5\].u_ram.u_macro/clk, 44.8 um from it before, 76.3 ps of slew at SS
    eco: wire21324 moved next to u_core.u_leftover_cache.g_bank\[3\].u_ram.u_macro/clk, 30.0 um from it before, 60.1 ps of slew at SS

The same round repairs data slew to 110 ps, revision B's limit, and hold to
8 ps over the flow's 5 ps of uncertainty on the extracted wires.

The round on R18's route
------------------------

``make final`` ran the round in ``build/qeshm_ubd_eco`` from R18's
``11_route.odb``, then the swaps, then fill::

    [INFO RSZ-0034] Found 140 slew violations.
    [INFO RSZ-0038] Inserted 154 buffers in 131 nets.
    [INFO RSZ-0051] Resized 22 instances: 1 up, 0 up match, 0 down, 21 VT
    [INFO RSZ-0033] No hold violations found.
    figure: 12_eco cells_added 158
    figure: 12_eco cells_resized 30
    figure: 12_eco cells_moved 4
    figure: 12_eco nets_rerouted 421

.. list-table:: Router markers of A's round, 4 threads
   :header-rows: 1

   * - round
     - nets routed
     - markers after each pass
     - time
   * - 1
     - 421
     - 969, 141, 97, 46, 43, 43
     - 21 min 39 s
   * - 2 (24 held nets released)
     - 445
     - 1,030, 246, 187, 11, 5, 5
     - 23 min 30 s
   * - 3 (3 more released)
     - 448
     - 1,036, 249, 189, 12, 3, 3
     - 24 min 43 s

The whole ``eco_cells`` stage took 76 min 36 s. No untouched net lost its
wiring, and 37 released nets came back with new wiring (21 across a changed
cell, 6 on markers, 14 taken up by the global route, 1 at the full route's
marker). The three markers left::

    violation type: Metal Spacing
        srcs: inst:u_core.u_grant_resolver.g_bank\[9\].u_ram.u_macro net:net20261
        bbox = (67.2710, 39.6810) - (67.2840, 39.6990) on Layer M2
    violation type: Short
        srcs: net:_41582_ net:_41085_
        bbox = (189.7820, 150.3360) - (189.7830, 150.3540) on Layer M2
    violation type: Short
        srcs: net:u_core.u_leftover_cache.evict_data\[48\] net:_41085_
        bbox = (189.7920, 150.3310) - (189.8100, 150.3660) on Layer M3

Routed again, ``net20261`` took the same kind of via, 13 nm from the macro's
obstruction, 27 um further north along the same edge. The router thus uses
the M2 track just beside the macro's west edge, and rerouting the net does
not cure it. Keeping routing off that track (a blockage strip along the
macros' edges before detailed routing) is the next fix to try. The two
shorts were left by the third and last round.

.. list-table:: R18 and R19 on the flow's extraction
   :header-rows: 1

   * - figure
     - R18 final
     - R19 after the round
     - R19 final (after the swaps)
   * - setup at SS (ps)
     - -17.9
     - -19.7
     - +2.1
   * - hold at FF (ps)
     - +10.3 (sign-off)
     - +10.7
     - +10.7
   * - cells
     - 70,533
     - 70,691
     - 70,691
   * - swaps in place
     - 127
     - 
     - 217 (47 flops and clock leaves)
   * - router markers
     - 1
     - 3
     - 3

Sign-off
--------

The whole ``signoff run --record`` on R19 ran on the checkout of
``5f3b09c``. Its verdict::

    SIGNOFF FAIL qeshm_ubd (not signed off): 23 passed; failed: drc, lvs; open: routing, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing check passes: setup +2.1 ps at SS (``u_core.candidate_valid``
to ``u_grant_resolver.drain_address[4]``), +123.0 ps at TT, +183.4 ps at
FF, shift +163.9 ps; hold +23.7 ps at SS, +17.1 ps at TT, +10.7 ps at FF
(input ``cw_tdata[41]``); port skew 38.0 ps; worst data slew 124.4 ps at
SS. Clocks, electrical, equivalence, gate-level simulation, mutants and
coverage pass. What fails is the routed ECO's wiring::

    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 29 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (195.18, 155.93) ...
            fail rule/M3.S.6: 65 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (190.97, 150.17) ...
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: _41085_ to u_core.u_leftover_cache.evict_data[48]

The sign-off router check reads 158 violations: 40, 109, 1 and 1 corner
spacings on M2 to M5, the six markers of the short between ``_41085_`` and
its neighbours, and ``net20261``'s via beside ``g_bank[9]``. The corner
spacings lie beside nets that the ECO rerouted, over the whole die. The ECO's
router runs never reported them, although the full route of R18 left none,
so the held DEF's special wiring is the first suspect: the router may not
judge corner spacing against a special net's shapes. The DRC and LVS rows
were written into ``signoff/pending`` while the run was going, after the
command had read the list, so they counted as failures.

The own clock-slew check now passes: 58.0 ps at worst at SS and 54.7 ps at
TT, against R18's 73.4 ps at ``g_bank[5]``.

What failed or went unchecked
-----------------------------

A is not signed off. The routed ECO's own router does not see corner
spacing, and three rounds did not clear its last short, so the stage that
fixed setup and the clock slew broke routing, DRC and LVS. No clean-checkout
``make signoff`` was run. The flow up to global routing was rebuilt on a
clean clone into an empty build folder, and every stage printed the same
figures as R18 (placed -474.0 / +169.6 ps at global placement, 69,761 cells
and -5.4 ps after the tree's repair, 70,533 cells at global routing). Its
detailed route was not run, since it needs 35 GB beside the ECO's 20 GB.

``make own-checks`` on R19, with the clock-slew row taken out of the
pending list, ends ``own checks: PASS``: clock slew 58.0 ps at SS, SLVT 3.3%
(2,309 of 70,691), hold cells 6.40% of the cell area, utilization 47.25%,
1,285 of 1,285 reserved M7 tracks free, IR drop 1.33% on VDD and 0.97% on
VSS at 90.4 mW, and the scan shift and reset checks pass. Every bad case
fails as it must.

Revision B's round on R19
-------------------------

``make b-stage`` ran on R19's ``final.odb`` with B's functional SDC. The
repair found 81 slew misses against 110 ps and no hold miss::

    [INFO RSZ-0034] Found 81 slew violations.
    [INFO RSZ-0038] Inserted 108 buffers in 81 nets.
    figure: b cells_changed 108 of 3534 allowed (0.15% of revision A's cells)

Its router went 565, 44, 52, 9, 9, 9 in the first round (22 min 33 s) and,
with the 9 held nets on those markers released, 573, 49, 35, 1, 1, 0 in the
second (17 min 12 s). No untouched net lost its wiring, and 8 released nets
came back with new wiring. On a fresh extraction, setup at SS fell from
+2.1 to -5.3 ps and hold at FF on B's SDC stayed at +5.7 ps. B's stage has
no swap step after its round, as A's has, so the setup loss stands. B's
views, sign-off run and own checks were not run before this record was
written, and the corner spacings that A's sign-off found are expected in B
too, since its router is the same.
