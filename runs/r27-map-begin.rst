R27 and R28: revision A of the configuration engine's change
=============================================================

R27 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
``35df64a`` whose build folder began empty. That commit changes the
configuration engine and the grant resolver after the RTL freeze
(specification, RTL freeze): the core answers ``MAP_BEGIN`` on
``rsp_valid``, and the parser sets its outstanding-read flag for it, so a
read never passes a MAP load that its length or a scheduler reset ended
before its ``MAP_END``. The outline, macro placement and every flow setting
are R25's, at 8 threads.

The flow's synthesis gave 48,745 cells (R25: 48,844) and the same 10,308
flops by instance name. The stages up to global route, against R25:

.. list-table::
   :header-rows: 1

   * - stage, clk_core at SS
     - R25
     - R27
   * - repair after global placement, setup
     - -16.5 ps
     - -25.6 ps
   * - detailed placement, setup (overflow)
     - -15.2 ps (0)
     - -25.5 ps (0)
   * - clock-tree repair, setup / hold
     - -23.0 ps / +19.5 ps
     - -47.4 ps / +19.6 ps
   * - cells after the clock-tree repair
     - 68,961
     - 69,568
   * - global route, setup (overflow)
     - -41.0 ps (0)
     - -33.0 ps (0)
   * - cells after global route
     - 69,663
     - 70,353

R27's detailed routing started from that global route and was stopped with
the machine while its first iterations ran; its build folder was lost with
the machine, so no stage of R27 after global route exists.

R28
---

R28 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
``02dd11f``, whose build folder began empty. Revision A's flow and RTL
there are those of ``35df64a``; the commits between them change the
testbench and revision B's stage. Every stage to global route gave R27's
figures above to the tenth of a picosecond, and the same cell counts: the
flow repeats at its 8 threads. Global route ended with 0 overflow, 70,353
cells, 10,003 um2 of cell area and 47.2% utilization, clk_core at -33.0 ps
setup and +19.9 ps hold, clk_sched at +166.7 ps and +17.0 ps. It took 1 h 8 min
from synthesis to the end of global route.

Detailed routing took 94 min at 8 threads, with a peak of 37.5 GB, and
ended with 0 violations after its optimization iterations (3,602 after the
first). The flow's report on ``11_route.odb`` read -33.0 ps setup and
+14.9 ps hold for clk_core at SS, and +163.8 ps and +19.0 ps for clk_sched.
The routed ECO (``make eco-cells``) then started from it. Its incremental
global route released, among the nets beside its new cells,
``clknet_0_u_core.u_egress.h5_clk``, a clock net whose wire carries the
tree's non-default rule ``CTS_NDR_2``. The ECO's router routed it again,
and writing the new wiring for the splice stopped after 25 min of routing::

    [ERROR FLW-0091] eco: net clknet_0_u_core.u_egress.h5_clk has wire step 11, which the splice does not carry

Step 11 is the rule that follows a path step. No earlier layout's ECO had
released a net with a rule. ``c83e6ed`` writes the rule's name on its path
line and has the splice give the path that rule again, stopping where the
rule is missing; a round trip of that net and six other clock nets with
rules on R28's ``11_route.odb`` gave each the same wire steps, rules
included, and ``make check-flow-guards`` holds a case of each
(``1379de0``). The same checkout, pulled to ``c83e6ed``, then ran ``make
signoff SIGNOFF_ARGS=--record`` again: every stage to detailed route was up
to date by its content stamps, and the routed ECO began again from its
plan.

In its second start the routed ECO's first round wrote and spliced the
wiring of 1,021 nets, that clock net among them, and went on to its check
and repair rounds. Its first round left markers on 67 held nets, 23 of
them across changed cells, which the second round released (26 router
violations after it, 18.8 min of routing); the second left markers on 28
held nets, 3 across changed cells (9 router violations); the third left
markers on 7 held nets, 2 across changed cells (15 router violations).
The machine stopped while the fourth round was routing, and R28's build
folder was lost with it, so no stage of R28 after detailed route exists.
R29 (``r29-clean-build.rst``) builds the same RTL again from an empty build
folder.
