R16: X3 decisions from flops, the square outline and the routed ECO
====================================================================

R15's 3,000 worst placed paths, all within 65 ps of the worst, ended on
``adv_x3`` or behind it, and they started at three kinds of flop::

    -64.9  249  u_core.u_context_engine.x3_first -> u_core.u_concatenator.m4_data[*]
    -63.7  744  u_core.u_context_engine.x3_first -> u_core.u_leftover_cache.g_way[*].data_q[*]
    -61.6  248  u_core.u_grant_resolver.x3_op[*] -> u_core.u_leftover_cache.g_way[*].data_q[*]
    -58.8   44  u_core.u_grant_resolver.writeback_key[*] -> u_core.u_grant_resolver.g2_entry[*]

``writeback_key`` is the X3 key, compared with the G2 key for the slot
forward and the X3 patch, and with the C2 key for the G2 patch, 140 ps of
compare ahead of the G2 slot select and the cache's hit test. ``x3_op``
reaches the hold through the first-beat and codeword 0 decode. The
context engine's ``x3_first`` had been merged by synthesis with the cache's
equal flag, and reached its 560 select and enable pins only after 430 ps of
buffers. Row D9 of the design review gives the change: the decode and both
key compares are registered as X3 loads, the patches no longer wait on
``adv_x3``, and the flag is kept as 4 copies in the context engine and 8 in
the cache. The header checker's path from ``m4_flow`` (-59.1 ps) now picks
the flow's lane before the match and first-cycle selects.

R16 also sizes the core for 1.42 of layout growth instead of 1.25, since
R13 grew 1.29 and R15 1.35 by the end of the repair after the tree. The core
is 244.6 x 244.6 um (R15: 244.1 x 234.4 um).

Placement, tree and global route
--------------------------------

::

    floorplan: core 244.566 x 244.620 um (59826 um2), aspect 1.00, macro row needs 244.1 um
    timing: 7_place clk_core worst setup slack -3.1 ps
    timing: 7_place clk_sched worst setup slack 163.5 ps
    clock: 8_cts clk_core flops at slow, 9151 pins, 324.9 to 382.9 ps, mean 345.2 ps
    timing: 8_cts clk_core worst setup slack -37.0 ps
    [INFO RSZ-0032] Inserted 6514 hold buffers.
    timing: 9_cts_repair clk_core worst setup slack -0.5 ps
    timing: 9_cts_repair clk_core worst hold slack 19.8 ps
    figure: 10_global_route overflow 0
    timing: 10_global_route_before_repair clk_core worst setup slack -50.9 ps
    timing: 10_global_route clk_core worst setup slack 0.9 ps
    timing: 10_global_route clk_sched worst setup slack 55.1 ps
    timing: 10_global_route clk_core worst hold slack 20.0 ps
    figure: 10_global_route cells 69540
    figure: 10_global_route utilization_pct 47.1

.. list-table:: R15 against R16 at SS
   :header-rows: 1

   * - figure
     - R15
     - R16
   * - placed WNS, clk_core / clk_sched (ps)
     - -64.9 / +193.3
     - -3.1 / +163.5
   * - after the tree, before repair (ps)
     - -117.9
     - -37.0
   * - after the tree's repair (ps)
     - -90.7
     - -0.5
   * - hold buffers of that repair
     - 9,788
     - 6,514
   * - global route, before and after repair (ps)
     - -176.7, repair stopped (GRT-0228)
     - -50.9, +0.9
   * - utilization after global route
     - 49.3% (after the tree)
     - 47.1%

R15's repair at global route stopped at its first move, which removes
buffers, with the incremental router's edge usage at 65535 (GRT-0228). A
trial that repaired without the incremental router and routed everything
again had not finished its first pass after 25 minutes and was stopped. The
setup repair at global route now leaves buffer removal out, and R16's ran
through.

Detailed routing and the routed ECO
-----------------------------------

Detailed routing converged in 76 minutes at 8 threads, from 24,710
violations after the first pass to none::

    flow: route done in 4537 s
    figure: 11_route router_violations 0

The flow's own report of R13's final database had read +84.4 ps of setup
against sign-off's -90.2 ps, because extraction alone leaves the timer
without wire parasitics. The extraction is now written as SPEF and read for
both corners, which gives exactly sign-off's -90.2 ps and +0.7 ps of hold on
R13. On R16 it reads::

    timing: 12_eco_before clk_core worst setup slack -6.0 ps
    timing: 12_eco_before clk_sched worst setup slack 92.1 ps
    timing: 12_eco_before clk_core worst hold slack 9.8 ps

A first ECO repaired slew, setup and hold with new buffers (147 slew
buffers, 1 hold buffer, 157 cells touched) under the incremental router, but
its detailed route took up the whole design, with 1.8 million violations in
its first pass and 41 GB of memory, and was stopped. The ECO now swaps cells
only within their footprint. A second attempt ran the swaps and then wrote
its database after extraction; sign-off found the router's 114,158 patches
gone (31,974 V1 enclosure markers) and 4 nets open, whose wires the global
router had taken up. The stage now chooses the swaps in one session and
applies them to the routed database in another, before any extraction::

    place13763 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
    wire19231 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
    timing: 12_eco clk_core worst setup slack 2.3 ps

The whole sign-off run
----------------------

``signoff run signoff/qeshm_ubd.toml --record`` on R16's layout, both modes
at SS, TT and FF, 31 minutes::

    SIGNOFF FAIL qeshm_ubd (not signed off): 24 passed; failed: slack, clocks, electrical; open: ir
    fail port_buffers: 4 ports meet logic with no buffer or pad between: cfg_m_tready, cfg_s_tvalid, cw_tdata[30], cw_tuser[9]
    fail pending/setup/func/SS: nothing fails under the pending row qeshm_ubd:slack:setup/func/SS: remove the row
    fail drop/VDD: 2.0587 % (at most 2), 14.4 mV at wire19797 (65.502, 224.91)
    fail drop/VSS: 5.5911 % (at most 2), 39.1 mV at u_core.u_grant_resolver.g_bank[6].u_ram.u_macro (9.44, 21.888)

slack, clocks and electrical failed also because their pending rows from
R13 (setup, port skew, slew) no longer had anything to cover. Those rows are
removed, and port_buffers is listed.

.. list-table:: Sign-off figures, R13 against R16
   :header-rows: 1

   * - figure
     - R13
     - R16
   * - setup slack, func, SS / TT / FF (ps)
     - -90.2 / +75.1 / +144.7
     - +2.3 / +129.5 / +185.5
   * - setup slack, shift, SS (ps)
     - +189.9
     - +216.4
   * - hold slack, FF / SS / TT (ps)
     - +0.7 / +7.0 / +8.7
     - +3.7 / +14.2 / +10.7
   * - worst data slew (ps)
     - 160.3 (7 pins over 150)
     - 139.4
   * - port skew at SS (ps)
     - 78.6
     - 31.4
   * - clock latency, skew at SS (ps)
     - 344, 120
     - 329, 61
   * - placed cells, cell area
     - 65,063, 9,622 um2
     - 69,540, 9,913 um2
   * - utilization
     - 48.9%
     - 47.1%
   * - wire length, vias
     - 741,322 um, 746,352
     - 768,817 um, 774,668
   * - power
     - 139.0 mW
     - 140.3 mW
   * - IR drop, VDD / VSS
     - 13.9% / 12.9%
     - 2.06% / 5.59%

The worst hold path runs from the input ``cw_tdata[18]`` into the ingress
buffer at FF, so revision B's 5 ps more uncertainty would miss there by
about 1.3 ps. The first sign-off run of R16, on the database with the lost
patches, gave the same IR drop.

The project's own checks on the same layout, with sign-off's SPEF files
(``make own-checks``, after the header checker's lane select was rewritten
so that Icarus elaborates it; the first pass of the reset check had failed
to elaborate)::

    PASS clock_slew SS func: worst 61.6 ps over 14,837 pins, 0 above 100 ps
    PASS clock_slew TT func: worst 55.0 ps over 14,837 pins, 0 above 100 ps, register clock pins worst 55.0 ps, 0 above 60 ps
    PASS clock_slew FF func: worst 53.4 ps over 14,837 pins, 0 above 100 ps
    PASS slvt_share: 1.6% of the standard cells are SLVT (1,129 of 69,540), limit 35%
    PASS hold_cell_area: 8,667 hold cells (hold[0-9]*) take 632 um2, 6.37% of 9913 um2 of standard cells, limit 10%
    PASS utilization: 47.07% of the 59826 um2 core (28161 um2 used), limit 48.0%
    PASS m7_tracks: 1,285 of 1,285 reserved tracks obstructed over the die, 0 block shapes on them, 70,996 routed nets
    check-scan-shift: PASS (7 clk_core chains of 1,306 to 1,307 flops, 1 clk_sched chain of 1,154)
    check-reset: PASS (cw_tready rises 260 clk_core edges after release)
    own checks: PASS

Each bad case failed as it must. Not run: revision B, and a flow run from
the rewritten header checker (the sign-off run's RTL proof covers it).
