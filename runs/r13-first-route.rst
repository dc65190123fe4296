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
