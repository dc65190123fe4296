R26: the swap planner's clock-buffer pass on R25's routed ECO
=============================================================

R26 is revision A of the RTL at ``850efbd`` with one flow change: the swap
planner (``flow/eco_plan.tcl``) gained a pass that slows the clock buffers
above a capturing leaf for the paths still short once its flop and leaf
passes have settled (``c8516c4``, mended at ``d1506d5``). It ran in R25's
checkout, by the stages' content stamps: ``make final`` reran only the
planner, the swaps and the final stage on R25's routed ECO
(``12_eco_fixed.odb``), which is unchanged. Revision B was then run on
R26's ``final.odb``.

The path
--------

R25's sign-off run missed setup at SS by 0.214 ps at one endpoint:
``burst_tready`` through the egress stall logic into
``u_core.u_egress.tail_q[206]``, the next four endpoints of the same input
at +0.3 to +1.6 ps. Every data cell on the path was SLVT, its capture flop
SLVT and its clock leaf (``clkbuf_leaf_616``) RVT, and a path from a port
has no launching flop or leaf, so the flop and leaf passes had nothing left
to give it. Its capture clock runs through ``clkbuf_7_127__f``, an LVT
BUFx12f that drives seven leaves and 51 registers.

An OpenSTA session of one corner, on R25's ``final.odb`` with the sign-off
run's own SPEF and its written SDC, timed that buffer as LVT and as RVT
(scratch script, not in the tree):

.. list-table::
   :header-rows: 1

   * - item
     - LVT (R25)
     - RVT
   * - setup into ``tail_q[206]``, SS, func
     - -0.21 ps
     - +6.21 ps
   * - worst setup launched from the 51 registers, SS
     - +208.2 ps
     - +200.5 ps
   * - worst hold into the 51 registers, FF, func and shift
     - +15.9 ps
     - +13.8 ps
   * - worst hold into the 51 registers, TT, func
     - +22.2 ps
     - +22.2 ps

R25's trial of such swaps (``r25-new-rtl.rst``) had tried the buffers above
the leaves inside the first passes and under the 12 ps hold floor, and
rejected this one at 9.8 ps of hold on its own extraction. The new pass
comes after the flop and leaf passes, tries up to three levels above the
leaf for each path still short, and keeps a swap where the setup shortfall
falls and hold below the buffer stays above 8 ps. That floor keeps the
7 ps for the final extraction but not revision B's 5 ps of added
uncertainty, since B's ECO repairs hold to its own margins.

Planner and final layout
------------------------

The first run of the new pass (``c8516c4``) kept ``clkbuf_7_127__f`` and
then stopped with a segmentation fault in ``getProperty``: it read paths
found before its first swap, which the swap had invalidated. ``d1506d5``
keeps only the endpoints' names across the pass, and a scratch test of the
pass on the sign-off SPEF ran to its end. Rerun, the planner kept R25's
139 flop and leaf swaps and then two buffers above leaves::

    eco: 139 flop and clock leaf swaps kept
    eco: clkbuf_7_127__f_clk_core_port_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, setup shortfall -4.2 to -0.7 ps, hold 15.9 to 13.8 ps
    eco: clkbuf_7_119__f_clk_core_port_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, setup shortfall -0.7 to -0.2 ps, hold 17.1 to 13.8 ps
    eco: 2 clock buffer swaps above the leaves kept
    eco: 630 cells to swap in place, written to build/qeshm_ubd/12_eco.swaps

The swap list is R25's 628 lines and these two. The flow's report on
``final.odb``::

    timing: final clk_core worst setup slack 1.9 ps
    timing: final clk_sched worst setup slack 169.4 ps
    timing: final clk_core worst hold slack 8.8 ps
    timing: final clk_sched worst hold slack 13.1 ps
    figure: final cells 69842
    figure: final cell_area_um2 9992
    figure: final utilization_pct 47.2

A Vt swap changes no cell's outline or wire, so R26's layout picture is
R25's (``r25-final.png``). ``make gds abstract views`` wrote the GDS, the
abstract and each corner's view from that corner's extracted SPEF, with
each bad case failing as it must.

Sign-off of revision A
----------------------

The first whole sign-off run on R26 (checkout at ``d1506d5``) ran beside
revision B's routed ECO at the memory killer's highest priority. Its slack
check found nothing under the pending row of R25's setup miss, which it
reports as a failure of its own::

    fail pending/setup/func/SS: nothing fails under the pending row qeshm_ubd:slack:setup/func/SS: remove the row

The memory killer then ended one of its tools, and the run stopped.
``88a99e4`` empties ``signoff/pending``, and the second run,
``signoff run signoff/qeshm_ubd.toml --record -j 3`` in the same checkout,
again beside B's routed ECO, passed every check::

    PASS  slack        42 of 42 items passed, 2160 s
    PASS  power        4 of 4 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 2346 s
    PASS  gatesim      24 of 24 items passed, 2705 s
    SIGNOFF PASS qeshm_ubd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable there, since no locked copy lies beside that
checkout. Figures of this run (``runs/signoff.csv``, written by it):

- Setup at SS +1.9 ps (``burst_tready`` to ``u_core.u_egress.tail_q[291]``),
  +115.4 ps at TT and +169.6 ps at FF; in shift mode +134.1 ps at SS.
- Hold +8.8 ps at FF in both modes (a context memory's write address into
  its macro), +20.5 ps at TT and +27.2 ps at SS, as in R25.
- Power 90.42 mW at TT; IR drop 1.31% on VDD (9.2 mV) and 0.85% on VSS
  (5.98 mV); port skew 40.7 ps (clk_core); worst data slew 123.3 ps at SS.

``make own-checks`` on this run's parasitics then ended PASS, each check
with its bad case failing as it must: clock slew 58.7 ps at SS and 55.5 ps
at TT, SLVT 4.3% (3,012 of 69,842), hold cells 5.89%, utilization 47.20%,
M7 1,285 of 1,285 reserved tracks free, IR 1.3147% and 0.8541%, as R25's.

Revision B on R26
-----------------

``make b-views`` on R26's ``final.odb`` ran beside A's two sign-off runs,
with no session of its own dying. B's routed ECO rounds took the
full-database check to 0 markers, and its repair round routed 3 nets
again. The swap step found no flop swap that paid and swapped 4 slew
drivers. ``make b-count``::

    figure: b cells_added 109
    figure: b cells_resized 34
    figure: b cells_moved 3
    figure: b cells_changed 146 of 3492 allowed (0.21% of revision A's cells)

The flow's report on B's ``final.odb``, on B's constraints::

    timing: final clk_core worst setup slack -0.9 ps
    timing: final clk_sched worst setup slack 169.4 ps
    timing: final clk_core worst hold slack 10.7 ps
    timing: final clk_sched worst hold slack 13.1 ps
    figure: final cells 69951
    figure: final cell_area_um2 10006

Its worst setup path is again one from ``burst_tready``, into
``burst_tdata[138]`` (the next at +3.1 ps). B's swap step tries flops and
slow drivers only, not the buffers above a leaf. ``make b-views`` wrote
B's GDS, abstract and views, each bad case failing as it must. B's whole
sign-off run (``signoff run signoff/qeshm_ubd_b.toml --record``, beside
``make own-checks`` of A and a CI trial) failed its slack check on that
path::

    FAIL  slack        41 of 42 items passed, 946 s
            fail setup/func/SS: -0.001208 ns (at least 0), burst_tready to burst_tdata[138]$_DFFE_PP_/D; 1 of 23010 endpoints miss, by 0.001208 ns in all

The miss is listed in ``signoff/pending``. The run ended SIGNOFF FAIL
with 27 checks passed and slack the only one failing, power and IR among
those passed. ``make own-checks-b`` on its parasitics then ended PASS, each
check with its bad case failing as it must: SLVT 4.4% (3,069 of 69,951),
hold cells 5.89%, utilization 47.23%, M7 1,285 of 1,285 reserved tracks
free, IR 1.3147% on VDD and 0.8541% on VSS, and the frozen layout (20
macros and 176,820 supply shapes as in A).

B's second routed ECO round on R26
----------------------------------

STA of one corner on A's and B's ``final.odb`` with the sign-off
parasitics (scratch script, not in the tree) put B's loss on that path in
its clock leaf net ``net35974_tree_0_7``, which B's first round had routed
again: +2.7 ps and +3.1 ps on its two stages, against A's +5.2 ps at the
same endpoint. Every data cell on the path was already SLVT, so the swap
step had nothing left to swap, and a clock buffer may not change in B.

``02dd11f`` adds a second routed ECO round to B's stage
(``flow/eco_edits_b_setup.tcl``): it reads the first round's routed
database and its extracted parasitics and runs ``repair_timing -setup``
with 3 ps of margin, then hold repair, with data cells only, and routes
again only the nets that it changes. Run in this checkout on R26's B with
the two files of ``02dd11f`` copied in, it swapped the inputs of the path's
``OA211x2`` (+19 ps on that arc), added 3 cells and routed 8 nets again,
with 0 markers on the full-database check. The flow's report then read
+1.6 ps setup at SS, and hold +5.7 ps (clk_core) and +10.7 ps. The swap
step swapped one slew driver, and B's GDS, abstract and views were written,
each bad case failing as it must.

B's whole sign-off run on it (``signoff run signoff/qeshm_ubd_b.toml
--record -j 3``) ran beside R27's detailed routing. Its checks size,
structure, design, equivalence, crossings, placement, grid, frozen (6 of
6), LVS, bench, coverage, power, electrical, parasitics, slack (42 of 42)
and corners passed; the IR check's Python was killed by the kernel for
memory beside the router, and the run was stopped with the machine while
its gate-level runs went on. It has no verdict,
and its build folder and logs were lost with the machine, so R26's B with
the second round has no sign-off run that ended.
