R18: the outline fixed, every port buffered, the denser grid, and a whole sign-off run
=====================================================================================

R18 is the first run with the outline held as fixed figures, a buffer at
every data port's pin before the timing-driven global placement, M8 straps
every 6.25 um (``r17-ir-drop.rst``), the hold repair after the tree back at
20 ps (``r17-hold-margin.rst``), and the SDC read again after each stage's
parasitics. It ran on the frozen RTL with the flow of commit ``a181362``, through
a routed ECO of Vt swaps and fill, to a whole ``signoff run --record`` and
``make own-checks``.

Flow
----

::

    floorplan: core 244.566 x 244.620 um (59826 um2), aspect 1.00, macro row needs 244.1 um
    ports: 774 ports buffered at their pins, 3 of them by insert_buffer
    timing: 7_place clk_core worst setup slack -18.0 ps
    timing: 9_cts_repair clk_core worst setup slack -5.4 ps
    timing: 9_cts_repair clk_core worst hold slack 19.6 ps
    timing: 10_global_route_before_repair clk_core worst setup slack -54.7 ps
    timing: 10_global_route clk_core worst setup slack -26.3 ps
    figure: 11_route router_violations 1
    timing: 12_eco_before clk_core worst setup slack -17.9 ps
    [INFO RSZ-0051] Resized 127 instances: 0 up, 0 up match, 0 down, 127 VT

The three outputs tied to a constant and every input that ``buffer_ports``
leaves out got their buffers from ``insert_buffer``. Detailed routing took
the violations to one in 64 iterations and kept it. The first ECO plan
stopped, because ``repair_timing -match_cell_footprint`` also sized 13 cells
up (the kit's drive strengths share a footprint); the plan now runs the Vt
swap move alone.

Sign-off
--------

::

    OPEN  routing      ... rules/Metal_Spacing/M2 fail 1: inst:u_core.u_grant_resolver.g_bank[9].u_ram.u_macro and net20261 at 67.278 12.537 um
    OPEN  slack        41 of 42 items passed
        setup/func/SS fail -0.0179 ns, u_core.candidate_valid$_SDFFE_PN0P_/QN to u_core.u_grant_resolver.drain_data[41]$_DFFE_PP_/D; 73 of 22996 endpoints miss
    OPEN  power        power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    SIGNOFF OPEN qeshm_ubd (not signed off): 24 passed; open: routing, power, ir, slack

.. list-table:: R18 against R16
   :header-rows: 1

   * - figure
     - R16
     - R18
   * - setup at SS / TT / FF (ps)
     - +2.3 / +129.5 / +185.5
     - -17.9 / +128.5 / +187.0
   * - setup in shift mode at SS (ps)
     - +216.4
     - +163.6
   * - hold at SS / TT / FF (ps)
     - +14.2 / not recorded / +3.7
     - +23.5 / +17.7 / +10.3
   * - hold endpoints that miss under revision B's SDC, SS / FF
     - 0 / 2 (worst -1.3 ps)
     - 0 / 0
   * - data pins over 110 ps, SS / FF
     - 319 / 41
     - 324 / 55
   * - worst data transition at SS (ps)
     - 139.4
     - 143.3
   * - port skew at SS (ps)
     - 31.4
     - 38.0
   * - ports without a buffer
     - 4
     - 0
   * - router violations
     - 0
     - 1
   * - static drop, VDD / VSS
     - 2.14% / 1.84% under the bump array (command, scratch limits)
     - 1.33% / 0.98% (``make ir-check``)
   * - power at TT on the workload (mW)
     - 90.3 (command, scratch limits)
     - 90.3 (the command's instance powers)
   * - cells / cell area (um2) / utilization
     - 69,540 / 9,913 / 47.07%
     - 70,533 / 9,999 / 47.22%
   * - wire length (um)
     - 768,817
     - 780,741

The outline, the grid and the port buffers did what they were for: every
port now has a buffer, the drop is 1.33% and 0.98% under the chip's bump
array, and the hold left for revision B's 10 ps of uncertainty is positive
everywhere (no endpoint misses under B's SDC at SS or FF).

Setup
-----

The 73 failing endpoints are the grant resolver's drain registers
(``drain_data``, ``drain_key``, ``drain_address``), launched from
``u_core.candidate_valid`` and ``x3_first_beat``. Their clock leaf arrives
at 310.8 ps at SS, 54 ps before the launching flop's 365.1 ps, so a path of
about 930 ps of logic has 54 ps less than a period. Global route's repair
stopped at -26.3 ps (``RSZ-0062``), and the routed ECO's 127 Vt swaps took
the total from -839.3 to -567.6 ps without moving the worst path, whose
cells are mostly SLVT already. R16 met setup on the same RTL (+2.3 ps), and
its drain leaf was not early. The fix is on the routed database with new or
resized cells, or a later leaf for the drain registers in the tree stage.

Routing
-------

The marker is an M2 via of ``net20261`` at x = 67.257 um, whose enclosure
ends 13 nm from the M2 obstruction of grant macro ``g_bank[9]`` (left edge
at 67.284 um). The router kept it through its last 60 iterations. Rerouting
the one net needs the routed ECO's router session (``make eco-cells``).

Own checks
----------

::

    own checks: reset_check pass, bad case fails-as-it-must
    own checks: scan_shift pass, bad case fails-as-it-must
    FAIL clock_slew TT func: worst 73.4 ps over 14,786 pins, 0 above 100 ps, register clock pins worst 73.4 ps, 1 above 60 ps
    PASS slvt_share: 3.0% of the standard cells are SLVT (2,149 of 70,533), limit 35%
    PASS hold_cell_area: 8,799 hold cells (hold[0-9]*) take 641 um2, 6.41% of 9999 um2 of standard cells, limit 10%
    PASS utilization: 47.22% of the 59826 um2 core (28247 um2 used), limit 48.0%
    PASS m7_tracks: 1,285 of 1,285 reserved tracks obstructed over the die, 0 block shapes on them, 72,008 routed nets
    PASS ir_check: VDD 1.3293 %, VSS 0.9751 % (limit 2.0 % of 0.7 V)

The clock-slew miss was not yet listed when the run ended, so ``make
own-checks`` failed. Run again with the row in ``signoff/pending``, it ends
``own checks: PASS``, the clock-slew check failing as listed.

The clock-slew miss is one pin: grant macro ``g_bank[5]``'s clock, on the
macro's west edge, is driven by the repair buffer ``wire21293`` (BUFx16f),
placed 9.6 um east of the macro's east edge, so the wire runs around the
macro (73.4 ps at TT, 76.3 ps at SS). Every flop's clock pin is within
60 ps, and sign-off's own clock-slew item reads 20.3 ps at TT. In R16 the
same pin was within 55.0 ps. The IR check's worst points are cells in the
channel between the north grant macros, 9.31 mV on VDD at (65.5, 231.4) and
6.83 mV on VSS at (138.2, 217.1), with 90.3 mW from the workload.

Not checked
-----------

The power and IR checks of the command did not run (see the pending list).
No clean-checkout ``make signoff`` was run on this flow.
