Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with the
implementation constraints, 5% derates and the locked uncertainties. Setup
slack is the worst of each clock, clk_core first and clk_sched second. TNS
covers every path group, the crossing and reset bounds included. Hold is not
repaired before the clock tree, so it is not reported at placement. Overflow
is the global router's total after detailed placement. DRC is counted only
once the design is routed.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 22 16 12 8 10 8 10 8

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - R1
     - detailed placement
     - -95.6 / +201.9
     - -45,745
     - not run
     - 0
     - not run
     - 7,916
     - 51,268
   * - R2
     - detailed placement
     - -269.7 / +150.6
     - -1,423,478
     - not run
     - 0
     - not run
     - 8,045
     - 51,627
   * - R3
     - repair stopped (EST-0104)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - not reached
   * - R4
     - detailed placement
     - -60.7 / +169.1
     - -6,405
     - not run
     - 0
     - not run
     - 7,913
     - 50,784
   * - R5
     - detailed placement, RTL fixes in part
     - -1.7 / +187.6
     - -23
     - not run
     - 0
     - not run
     - 8,092
     - 50,983
   * - R6
     - power grid stopped (PSM-0069)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - not reached
   * - R7
     - detailed placement, RTL fixes but one
     - -6.5 / +206.3
     - -72
     - not run
     - 0
     - not run
     - 8,168
     - 51,791
   * - R8
     - detailed placement
     - -17.1 / +195.8
     - -340
     - not run
     - 0
     - not run
     - 8,282
     - 52,137
   * - R9
     - detailed placement
     - -21.5 / +208.9
     - -206
     - not run
     - 0
     - not run
     - 8,261
     - 52,175
   * - R10
     - detailed placement, ``CACHE_ENTRIES`` = 4, new outline
     - -23.0 / +215.9
     - not recorded
     - not run
     - 0
     - not run
     - 7,625
     - 48,620
   * - R11
     - clock tree (stopped in repair)
     - -251.9 / +170.1 after the tree
     - not recorded
     - not run
     - 0 at placement
     - not run
     - 8,146
     - 51,693
   * - R12
     - detailed placement, enable multiplexers
     - -86.2 / +197.6
     - not recorded
     - not run
     - 0
     - not run
     - 8,634
     - 56,119
   * - R13
     - routed, GDS, whole sign-off run (R12's placement, second tree)
     - -90.2 at SS, both clocks
     - -85,880
     - +0.7 at FF
     - 0
     - 0
     - 9,622
     - 65,063
   * - R14
     - detailed placement, X3 paths changed
     - -73.8 / +197.6
     - not recorded
     - not run
     - 0
     - not run
     - 8,668
     - 57,186
   * - R15
     - repair after the tree, denser grid, macros on the M4 tracks
     - -64.9 / +193.3 placed; -90.7 / +106.8 after the tree's repair;
       -176.7 at global route before its repair
     - not recorded
     - +19.8 / +19.7
     - 0
     - not run
     - 9,891
     - 70,057

   * - R16
     - routed, routed ECO, GDS, whole sign-off run (see its record)
     - -3.1 / +163.5 placed; -0.5 after the tree's repair; +0.9 at global
       route; -6.0 / +92.1 extracted after routing; +2.3 at SS after the
       ECO (sign-off)
     - -3.1 placed
     - +3.7 at FF (sign-off)
     - 0
     - 0
     - 9,913
     - 69,540
   * - R17
     - repair after the tree at 25 ps of hold margin, stopped in global
       route
     - -18.0 / +172.6 placed; -5.4 after the tree's repair
     - not recorded
     - -28.0 / +12.9 after the tree's repair (125 scan inputs of gated
       flops left)
     - 0
     - not run
     - 10,022
     - 71,563
   * - R18
     - routed, footprint-swap ECO, GDS, whole sign-off run (see its record)
     - -18.0 / +172.6 placed; -5.4 after the tree's repair; -26.3 at
       global route; -17.9 / +133.1 extracted after routing and after the
       ECO
     - -567.6 after the ECO
     - +10.3 at FF, +23.5 at SS (sign-off)
     - 0
     - 1
     - 9,999
     - 70,533
   * - R19
     - R18's route, routed ECO with new cells, swap ECO, GDS, whole
       sign-off run (see its record)
     - -17.9 / +133.1 extracted before the ECO; -19.7 after the routed
       ECO; +2.1 / +132.4 after the swaps
     - 0 after the swaps
     - +10.7 at FF (flow's extraction)
     - 0
     - 3
     - 10,019
     - 70,691
   * - R20
     - R18's route, routed ECO with corner spacing seen and repair rounds,
       swap ECO, GDS, whole sign-off run (see its record)
     - -19.2 / +132.4 after the routed ECO; +2.0 / +132.4 after the swaps
     - 0 after the swaps
     - +10.7 at FF (flow's extraction)
     - 0
     - 0 in the ECO's full-database check
     - 10,019
     - 70,691
   * - R21
     - release 1.0: clean checkout of ``d93c459`` (later ``48d6c9a``, docs
       only), synthesis to GDS, A's and B's whole sign-off runs and own
       checks; B's stage started again after an OpenROAD abort (see its
       record)
     - +2.0 / +132.4 after the swaps, as R20
     - 0 after the swaps
     - +10.7 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 10,019
     - 70,691
   * - R22
     - revision A at ``5125aa2`` in the working tree: routed ECO from its
       plan, swaps, GDS, views, whole sign-off run and own checks; the same
       ``final.def`` as R20 (see R21's record)
     - +2.0 / +132.4 after the swaps, as R20
     - 0 after the swaps
     - +10.7 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 10,019
     - 70,691
   * - R23
     - release 1.0: clean checkout of ``541f6a7``, synthesis to GDS, A's and
       B's whole sign-off runs and own checks, resumed once after a
       session's end; R20's and B2's ``final.def`` (see its record)
     - +2.0 / +132.4 after the swaps, as R20
     - 0 after the swaps
     - +10.7 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 10,019
     - 70,691
   * - R24
     - second clean release build at ``0ce6d11``: revision A's part,
       synthesis to GDS, whole sign-off run; R20's ``final.def`` (see its
       record); B not yet run
     - +2.0 / +132.4 after the swaps, as R20
     - 0 after the swaps
     - +10.7 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 10,019
     - 70,691
   * - R25
     - RTL of ``850efbd`` (grant resolver change): clean checkout, synthesis
       to GDS, views, whole sign-off run and own checks of revision A;
       revision B's stage stopped (see its record)
     - -41.0 / +160.1 after detailed route; -23.0 / +169.4 after the routed
       ECO; -0.2 (sign-off) / +169.4 after the swaps
     - -0.2 (sign-off)
     - +8.8 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 9,992
     - 69,842
   * - R26
     - R25's routed ECO with the swap planner's clock-buffer pass
       (``d1506d5``): swaps, final, views, whole sign-off run of revision A;
       revision B's stage and views on it
     - +1.9 (sign-off) / +169.4
     - 0 (sign-off)
     - +8.8 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 9,992
     - 69,842
   * - R27
     - RTL of ``daffbc2`` (``MAP_BEGIN`` answers): clean checkout of
       ``35df64a``, synthesis to global route; stopped with the machine in
       detailed routing, its build lost
     - -33.0 (clk_core) after global route
     - not kept
     - not run
     - 0
     - not run
     - not kept
     - 70,353
   * - R28
     - RTL of ``daffbc2``: clean checkout of ``02dd11f``, ``make signoff
       SIGNOFF_ARGS=--record``, revisions A and B; routed (0 violations);
       its routed ECO stopped on a clock net's rule, ran again at
       ``c83e6ed`` and was in its fourth round when the machine stopped;
       build lost
     - -33.0 / +163.8 after detailed route
     - not kept
     - +14.9 / +19.0 after detailed route
     - 0
     - 0 router violations
     - 10,003
     - 70,353
   * - R29
     - RTL of ``daffbc2``: clean checkout of ``6a4ec1b``, ``make signoff
       SIGNOFF_ARGS=--record``, revisions A and B, from an empty build
       folder; routed (0 violations); its routed ECO spliced 1,021 nets
       in its first round and was in its check rounds at the time of this
       row
     - -33.0 / +163.8 after detailed route
     - not kept
     - +14.9 / +19.0 after detailed route
     - 0
     - 0 router violations
     - 10,003
     - 70,353

Every run has a record in this folder, R3 with R2, R5 with R4, R7 with R8,
R9 in ``r9-grant-yield.rst``, R10 and R11 in ``r11-clock-gates.rst``, and R12
and R13 in ``r13-first-route.rst``, R14 and R15 in ``r14-x3-paths.rst``, R16 in ``r16-x3-flops.rst``, R17 in ``r17-hold-margin.rst`` (with ``r17-ir-drop.rst`` and ``r17-routed-eco.rst``, on R16's layout, the latter also with revision B's first round on R18's), R18 in ``r18-signoff.rst``, R19 in ``r19-closure.rst`` (with ``r19-routed-eco.rst``, revision B's rounds on R18), and R20 in ``r20-corner-spacing.rst`` (with ``r20-revision-b.rst``, revision B's rounds B1 and B2 on R20), R21, the first release build, and R22, revision A rebuilt at ``5125aa2``, in ``r21-release-build.rst``, R23, the release build at ``541f6a7``, in ``r23-release-build.rst``, R24, a second clean build at ``0ce6d11``, in ``r24-release-build.rst``, R25, the first layout of the grant resolver's change at ``850efbd``, in ``r25-new-rtl.rst``, R26, its swaps again with the planner's clock-buffer pass, in ``r26-port-path.rst``, R27 and R28, the layouts of the configuration engine's change at ``daffbc2``, in ``r27-map-begin.rst``, and R29, their clean build again, in ``r29-clean-build.rst``. R5 and R7 ran while the RTL's timing fixes
were still landing. R1 to R9 used a macro row 254.1 um wide, for an aspect of
1.23 to 1.24; from R10 on the row is 244.1 um and the aspect 1.09 (R10, R11)
1.05 (R12 to R14) and 1.04 (R15). R16's core is 244.6 um square, and from R17 on it is fixed at 244.566 x 244.620 um. Hold is given for clk_core and clk_sched.
