R12 and R13: enable multiplexers, the clock trees and the first route
=====================================================================

R12 places the RTL in which the pipeline registers load through enable
multiplexers (row D7 of the design review). R13 takes R12's placement
through a second clock tree, repair, global and detailed routing, fill and
GDS.

Placement (R12)
---------------

Synthesis gives 47,183 cells, 6,404 more than with the clock gates, and the
outline follows at 244.1 x 233.3 um, aspect 1.05::

    floorplan: core 244.080 x 233.280 um (56939 um2), aspect 1.05, macro row needs 244.1 um
    timing: 6_repair clk_core worst setup slack -87.9 ps
    timing: 7_place clk_core worst setup slack -86.2 ps
    timing: 7_place clk_sched worst setup slack 197.6 ps
    figure: 7_place cells 56119
    figure: 7_place utilization_pct 47.2
    figure: 7_place overflow 0

The worst path now runs from the X3 operation through the cache's way
decision and ``hold_x3`` to the ingress tail register's enable, which fans
out to 290 multiplexers. Placement misses the -50 ps bar by 36 ps.

Clock trees
-----------

R12's tree fed each macro from a BUFx12f at a high tree net, which clocked
the macros 61 ps ahead of the flops but over wires of up to 230 um. The
layout checks then found the tree's pins at up to 283 ps of slew. R13's tree
buffers each clock at its pin, sizes the clock gates to ICGx4 and lets
``repair_clock_nets`` split every clock wire over 40 um.

.. list-table:: Tree at SS, placement parasitics
   :header-rows: 1

   * - figure
     - R12
     - R13
   * - flops, clk_core (ps)
     - 270 to 361, mean 331
     - 314 to 441, mean 357
   * - macros, clk_core (ps)
     - 234 to 320, mean 270
     - 282 to 356, mean 330
   * - flops, clk_sched (ps)
     - 215 to 224
     - 215 to 246
   * - worst pin slew, SS / TT / FF (ps)
     - 283 (macro pins)
     - 73.8 / 58.6 / 53.7
   * - register clock pins at TT (ps)
     - 276
     - 55.4
   * - worst setup slack after the tree (ps)
     - -202.9
     - -158.2

Repair after the tree and global routing (R13)
----------------------------------------------

::

    [INFO RSZ-0046] Found 4181 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4979 hold buffers.
    timing: 9_cts_repair clk_core worst setup slack -82.7 ps
    timing: 9_cts_repair clk_core worst hold slack 9.7 ps
    figure: 9_cts_repair cells 64256
    figure: 10_global_route overflow 0
    timing: 10_global_route_before_repair clk_core worst setup slack -132.3 ps
    timing: 10_global_route clk_core worst setup slack -123.6 ps
    timing: 10_global_route clk_sched worst setup slack 144.5 ps
    timing: 10_global_route clk_core worst hold slack 9.9 ps
    figure: 10_global_route cells 65656
    figure: 10_global_route utilization_pct 49.0

Hold is repaired to 10 ps beyond the 5 ps uncertainty, which is revision B's
10 ps and 5 ps for extraction. The worst setup paths all end at the
leftover macros' enables, from the X3 operation through the way decision and
``hold_x3``. The macros are clocked about 30 ps ahead of the flops, which
costs these paths as much.

Detailed routing
----------------

The first detailed route stopped within three minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net u_core.u_grant_resolver.g_bank\[9\].u_ram.read_data\[27\] ...
    [WARNING DRT-0419] No routing tracks pass through the center of Term u_core.u_leftover_cache.g_bank\[1\].u_ram.u_macro/wd_in[9]

The floorplan puts the macros on the row grid, 1.08 um from the core's
edge. The fakeram pins sit on a 48 nm grid from the macro's origin, so every
pin lay exactly half a track from the M4 tracks, and 24 pins could not be
reached. The route stage now moves each macro by 24 nm onto the track grid,
with its supply vias, and checks the grid again::

    macros: 14 moved onto the M4 tracks (pitch 48, offset 12), 6751 supply vias moved with them
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

After the move, detailed routing converged in 81 minutes at 8 threads, with
15,807 violations after the first pass and none after the last::

    [INFO DRT-0199]   Number of violations = 0.
    figure: 11_route router_violations 0

The final stage fills the rows, writes the database, DEF and netlist, and
``make gds abstract views`` streams the GDS (1,861,554 instances, every via
and cell of the DEF found), writes the abstract with the reserved tracks
open, and writes a timing view for each corner.

The whole sign-off run
----------------------

``signoff run signoff/qeshm_ubd.toml --record`` ran on R13's layout in both
modes at SS, TT and FF, from a checkout of the RTL that R13 was built from,
in 32 minutes::

    SIGNOFF FAIL qeshm_ubd (not signed off): 21 passed; failed: structure, crossings, ir, slack, clocks, electrical
    fail setup/func/SS: -0.0902 ns (at least 0), u_core.u_grant_resolver.x3_op[20]$_DFFE_PP_/QN to u_core.u_leftover_cache.g_bank[3].u_ram.u_macro/we_in; 3518 of 22959 endpoints miss, by 85.88 ns in all
    fail slew/func/FF: 7 pins over; worst _73169_/A 0.1603 ns (at most 0.15), _73232_/A 0.16 ns (at most 0.15)
    fail port_skew/func/SS/clk_core: 0.078569 ns (at most 0.05), u_response_fifo.g_word[8].word[58]$_DFF_P_/CLK at 0.4226, mean 0.344; 1 of 1250 port registers over
    fail drop/VDD: 13.938 % (at most 2), 97.6 mV at u_core.u_context_engine.g_bank[1].u_ram.u_macro (129.676, 18.048)

.. list-table:: Sign-off figures of R13
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - -90.2 / +75.1 / +144.7
   * - setup slack, shift, SS (ps)
     - +189.9
   * - hold slack, both modes, FF / SS / TT (ps)
     - +0.7 / +7.0 / +8.7
   * - clock latency, skew, slew
     - 344 ps, 120 ps, 25 ps
   * - placed cells, cell area
     - 65,063, 9,622 um2
   * - utilization
     - 48.9%
   * - wire length, vias
     - 741,322 um, 746,352
   * - DRC, router violations
     - 0, 0
   * - power
     - 139.0 mW, 111.8 of it in the macros
   * - IR drop
     - 13.9% (97.6 mV)

DRC, LVS, routing, grid, power, gate simulation, equivalence with the
synthesized netlist, the proof against the RTL, corners, parasitics, sdc,
constrained, exceptions and macros pass. structure and crossings failed only
for want of [[allow]] and [[crossing]] entries, which the configuration now
has; ``--only structure,crossings`` on the same layout then passes both.

The IR drop is the grid's. Even the best-fed cell drops 24 mV on VSS and
35 mV on VDD, so the feed from M9 down is the limit: the M7 straps that
carry the M8 to M6 via stacks are 32 nm wide at a 25 um pitch, squeezed
between the reserved tracks. Hold met by only 0.7 ps at FF, so routing took
the 10 ps that repair left, and revision B's extra 5 ps would fail.

The project's own checks on the same layout, with sign-off's SPEF files:

::

    PASS clock_slew: within the limits at all 6 corners and modes
    PASS clock_slew SS func: worst 71.0 ps over 14,561 pins, 0 above 100 ps
    PASS clock_slew TT func: worst 58.1 ps over 14,561 pins, 0 above 100 ps, register clock pins worst 55.5 ps, 0 above 60 ps
    PASS slvt_share: 3.8% of the standard cells are SLVT (2,464 of 65,063), limit 35%
    PASS hold_cell_area: 5,299 hold cells (hold[0-9]*) take 386 um2, 4.01% of 9622 um2 of standard cells, limit 10%
    FAIL utilization: 48.93% of the 56939 um2 core (27862 um2 used), limit 48.0%
    PASS m7_tracks: 1,283 of 1,283 reserved tracks obstructed over the die, 0 block shapes on them, 66,526 routed nets
    check-scan-shift: PASS (7 clk_core chains of 1,304 flops, 1 clk_sched chain of 1,154, on the final netlist)
    check-reset: PASS

Each bad case failed as it must. The four-state reset check ran on the
current RTL.

Not run: revision B, and a second route with the X3 changes of R14.
