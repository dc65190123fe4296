R29: both revisions of the RTL of daffbc2, built again from an empty folder
===========================================================================

R29 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
``6a4ec1b``, whose build folder began empty, on a machine with 15 cores of
2.0 GHz and 47 GB. Its RTL is that of ``daffbc2``, and its flow is R28's
after ``c83e6ed``: the routed ECO's splice carries a wire's non-default
rule. The flow runs at its 8 threads.

Every stage to global route gave R28's figures to the tenth of a
picosecond and the same cell counts:

.. list-table::
   :header-rows: 1

   * - stage, clk_core at SS unless named
     - R29
   * - synthesis, cells
     - 48,745 (10,308 flops)
   * - repair after global placement, setup
     - -25.6 ps
   * - detailed placement, setup (overflow)
     - -25.5 ps (0)
   * - clock tree, setup
     - -116.0 ps (clk_sched +168.2 ps)
   * - clock-tree repair, setup / hold
     - -47.4 ps / +19.6 ps, 69,568 cells
   * - global route, setup / hold (overflow)
     - -33.0 ps / +19.9 ps (0); clk_sched +166.7 ps / +17.0 ps
   * - cells, cell area and utilization after global route
     - 70,353, 10,003 um2, 47.2%

It took 1 h 44 min from synthesis to the end of global route (R28: 1 h
8 min); the clock-tree repair took 32 min and global route 38 min.

Detailed routing took 2 h 43 min at 8 threads (R28: 94 min), with a peak
of 38.5 GB. Its iterations left 24,613, 3,602, 2,549 and 82 violations, and
0 at the end. The flow's report on ``11_route.odb`` read -33.0 ps setup and
+14.9 ps hold for clk_core at SS, and +163.8 ps and +19.0 ps for clk_sched,
as in R28. The routed ECO's plan (``eco_cells_plan``, 277 s) read -33.0 ps
setup and +10.3 ps hold at FF before its edits, and the routed ECO
(``eco_cells``) started from it. Its first round routed the 1,021 nets
beside its edits in 41 min (2,284 violations after the first pass, 60 at
its end), left 39 held nets on the router's markers and wrote and spliced
the wiring of the 1,021 nets; its check and repair rounds were running when
this record was last written. Still to come: the ECO's remaining rounds,
its repair (``eco_fix``), the swaps, the final stage, views, A's sign-off
run and ``make own-checks``, then B's stage with both routed ECO rounds,
B's sign-off run, ``make own-checks-b`` and B's count. At this machine's
speed A's chain from an empty folder takes longer than one working day of
the machine, so R29 finishes only where its build folder is kept.
