R25: revision A of the grant resolver's change
=============================================

R25 is ``make final`` in a clean checkout of ``850efbd`` whose build folder
began empty. That commit changes the grant resolver after the RTL freeze
(specification, RTL freeze): a command waits behind the ingress entries
accepted before it, a ``MAP_ENTRY`` reads its old entry only where the
entry can be used, and write-queue admission counts only codewords 0 that
X3 may accept. The outline, macro placement and every flow setting are
R20's. R25 is the first layout of the new RTL. Its routed ECO was stopped
once by the end of a session and resumed in the same checkout by the
stages' content stamps at ``4011da4``. The swap planner then stopped on a
path that ends at a port (below), and ``make final`` resumed from the
planner at ``b520923``, which mends it.

The flow's synthesis gave 48,844 cells and 10,316 flops (R20's RTL:
48,698 and 10,309). Placement and routing tracked R20's closely:

.. list-table::
   :header-rows: 1

   * - stage, clk_core at SS
     - R20's RTL
     - R25
   * - detailed placement, setup
     - -18.0 ps
     - -15.2 ps
   * - clock-tree repair, setup / hold
     - -5.4 ps / +19.6 ps
     - -23.0 ps / +19.5 ps
   * - global route, setup (overflow)
     - -26.3 ps (0)
     - -41.0 ps (0)
   * - cells after global route
     - 70,533
     - 69,663
   * - detailed route, violations
     - stopped before its end
     - 0 after 64 iterations at most (1 h 45 min, 38.7 GB peak)
   * - routed ECO's extracted timing before repair, setup / hold
     -
     - -37.9 ps (SS) / +8.7 ps (FF)

The R20 column is a run of the earlier RTL (``d0483e3``) in another clean
checkout at the same time, on the same settings and thread count, stopped
in detailed route to free memory for R25. The routed ECO's repair rounds and the swap step closed R20's
-19.2 ps before the swaps to +2.0 ps. ``r25-placement.png`` is R25's
detailed placement and ``r25-final.png`` its final layout.

R25's routed database (``11_route.odb``, before the routed ECO) also served
as the first test of the views on extracted parasitics and of shift mode
with ``scan_mode`` free. These are not sign-off figures. ``make views`` on a
copy of it took 7.7 min and showed each bad case failing: the swapped views
(FLW-0071), the SPEF missing (FLW-0073), the SPEF cut after its first net
(FLW-0074, 71,153 loaded drivers unannotated) and extraction without
detailed wires (FLW-0075). Against the placement estimates of the earlier
script, the port arcs moved by up to 25 ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS, estimate to extracted
     - FF, estimate to extracted
   * - ``cw_tvalid`` setup
     - 47.0 to 72.0 ps
     - 17.6 to 41.3 ps
   * - ``burst_tvalid`` clock to output
     - 779.0 to 754.3 ps
     - 463.0 to 450.5 ps

An OpenSTA script of one corner a session on the flow's extracted SPEF
timed shift mode with the old and the new shift SDC. With ``scan_mode``
held at 1, 3,328 of 10,308 scan inputs had no setup or hold check (the
2,674 gated flops and the chain links that they launch). With it free, none
lacked a check, and ``check_setup`` reported no unconstrained endpoint. The
worst shift slack was +130.1 ps setup and +27.2 ps hold at SS, and
+410.9 ps setup and +8.7 ps hold at FF. Whether this SPEF equals the
sign-off run's has not been compared.

Routed ECO, swaps and final layout
----------------------------------

The routed ECO (``eco_cells``, 115 min at 8 threads beside a CI trial and a
power trial) repaired setup on the extracted wires from -37.9 ps to
-9.6 ps, the new cells' wires estimated, adding 179 cells, resizing 316 and moving
21 (0.71% of 69,663). It destroyed 964 nets and routed 1,201 again. Its
four rounds left 118, 36, 8 and 17 markers of the full-database check, and
its repair rounds (``eco_fix``, 28 min) took them to 7 and then 0,
routing 16 nets again. On the new extraction the worst setup slack was
-23.0 ps at SS (``x3_first_beat`` to a leftover-cache way's data register,
with the capture clock 46 ps earlier than the launch clock) and the worst
hold slack +8.8 ps at FF.

The swap planner first stopped with ``invalid command name "NULL"``: among
the paths within its 2 ps target was one that starts or ends at a port,
whose instance it took as a cell. R20's paths had no port at either end.
``b520923`` gives a port no swap candidate, and revision B's swap step the
same (``3577bd6``). Resumed, the planner kept 139 flop and clock-leaf
swaps in one pass (a second kept none), and its worst setup slack on the
same extraction went from -23.0 ps to met. The flow's report on
``final.odb``::

    timing: final clk_core worst setup slack 0.2 ps
    timing: final clk_sched worst setup slack 169.4 ps
    timing: final clk_core worst hold slack 8.8 ps
    timing: final clk_sched worst hold slack 13.1 ps
    figure: final cells 69842
    figure: final cell_area_um2 9992
    figure: final utilization_pct 47.2

Views
-----

``make gds abstract views`` on R25's ``final.odb`` streamed the GDS (every
cell and via of the DEF in the stream), wrote the abstract (812 pins, 1,286
reserved M7 tracks open), extracted each corner's SPEF in a session of its
own and wrote each corner's Liberty view on it, and showed each bad case
failing: the stream without its LEF, the broken abstract, the swapped views
(FLW-0071), the SPEF missing (FLW-0073) and the SPEF cut after its first net
(FLW-0074, 71,332 loaded drivers unannotated). Each view read its SPEF with
1,105 drivers without a load left out. Excerpt of the port arcs::

    view: slow cw_tvalid     clk_core  setup_rising     72.6 ps
    view: slow burst_tvalid  clk_core  rising_edge     754.8 ps at 10 fF
    view: fast cw_tvalid     clk_core  hold_rising     132.0 ps
    view: fast burst_tvalid  clk_core  rising_edge     451.0 ps at 10 fF
    view: fast cfg_s_tvalid  clk_sched hold_rising      73.0 ps
    view: all 774 clock-to-output arcs shorter at the fast corner, at most 0.61 of the slow value

Sign-off of revision A
----------------------

The same checkout, pulled to ``3577bd6`` (flow and constraints as at
``b520923``), ran ``signoff run signoff/qeshm_ubd.toml --record`` on R25's
``final.odb`` while revision B's stage ran beside it. Its pending list was
empty, since the four power and IR rows had left it at ``73643f0``::

    FAIL  slack        41 of 42 items passed, 1464 s
            fail setup/func/SS: -0.000214 ns (at least 0), burst_tready to u_core.u_egress.tail_q[206]$_DFFE_PP_/D; 1 of 23010 endpoints miss, by 0.000214 ns in all
    PASS  power        4 of 4 items passed, 1173 s
    PASS  ir           2 of 2 items passed, 2127 s
    SIGNOFF FAIL qeshm_ubd (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: design, bench, coverage, mutants, gatesim (24 of
24), size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, drc (125 of 625 windows), lvs, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions and goals. Lock is not applicable
in that checkout, since no locked copy lies beside it. The run wrote A's 15
figures to ``runs/signoff.csv``. Items of note:

- Setup: +113.1 ps at TT and +170.1 ps at FF; in shift mode +134.1 ps at
  SS. Hold: +8.8 ps at FF in both modes (a context memory's write address
  into its macro), +20.5 ps at TT and +27.2 ps at SS.
- Shift mode, with ``scan_mode`` free, times every clock pin (10,336 in the
  tree check of each mode) and met every item at every corner.
- Power 90.42 mW at TT on the workload run, 61.8 mW of it the macros'
  Liberty power. IR drop 1.31% on VDD (9.2 mV) and 0.85% on VSS (5.98 mV)
  at the 276 and 250 feed points of the bump array.
- Port skew 40.8 ps (clk_core) and 11.9 ps (clk_sched) at SS; worst data
  slew 123.3 ps at SS.

The failing path comes from the input ``burst_tready`` through the egress
stall logic into ``tail_q[206]``. Its capture flop became SLVT in the swap
step and its clock leaf is RVT, and the path's start is a port, so the swap
step had no candidate left on it. The flow's own extraction of the same
database read +0.2 ps for the worst path, 0.4 ps from the sign-off run's.
The miss is listed in ``signoff/pending``.

Revision B
----------

``make b-views`` on R25's ``final.odb`` began beside A's sign-off run, at
the memory killer's highest priority. B's edits and plan ran (12_eco: 0.20%
of cells changed, 178 nets destroyed, 292 routed again), and in its routed
ECO the router's session was ended by SIGKILL twice at about 28 GB, while
the sign-off run's tools held most of the rest of the 47 GB, so the stage
stopped::

    [ERROR FLW-0097] eco: session flow/eco_route.tcl died twice (CHILDKILLED 15136 SIGKILL {kill signal})

B's stage was started again alone after A's sign-off run had ended, in the
same checkout. Its first routing round left 27 held nets on markers, and it
was in its second round when this record was written.

Trial: slowing the capture clock above the leaf
-----------------------------------------------

To give the swap planner a candidate on paths like the failing one, a trial
copy of ``flow/eco_plan.tcl`` also tried, for each short path, the three
clock buffers above the capturing flop's leaf (LVT to RVT), each kept only
where the paths' shortfall fell and hold through every register below it
stayed above the 12 ps floor. It ran on R25's ``12_eco_fixed.odb`` in a
scratch folder, followed by ``eco.tcl`` and ``final.tcl``. It kept 86 swaps
(24 of them buffers above a leaf) against the planner's 139, and the flow's
report on its final database read -2.9 ps setup at SS and +8.6 ps hold at
FF, against R25's +0.2 ps and +8.8 ps. The buffer above the failing path's
leaf (``clkbuf_7_127__f_clk_core_port_regs``) was not kept, since hold
below it fell from 12.9 to 9.8 ps. Taken early in the first pass, the
upper buffers' swaps left fewer flop and leaf swaps that paid, so the trial
is worse than the planner as it stands, and the planner was not changed.
