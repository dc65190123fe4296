R7 and R8: the RTL timing fixes
===============================

The RTL changes for the grant-to-leftover and header-checker-to-grant paths
arrived in several steps. R7 synthesized before the last change to the
leftover cache, so R8 repeats it on the finished RTL (11,263 flops, 821 um2
of scan growth). Both runs add two repair steps that R5 had shown to be
needed: a buffer at every output port ahead of repair_design, and a second
repair_design after repair_timing. Output slew misses fell from 132 to none.

Neither of the two fixed paths is among the worst any more. Placed setup
slack on clk_core is -17.1 ps, within the 50 ps bar for going past placement.
The worst paths left are these::

    Startpoint: scan_mode (input port clocked by clk_core)
    Endpoint: burst_tvalid (output port clocked by clk_core)
    ... net31318_tree_2_0_buffer, _1_1_, _0_11_ ...   241.1
    -38.0   slack (VIOLATED)

    Startpoint: u_core.u_context_engine.x3_first$_SDFF_PN0_
    Endpoint: u_core.u_concatenator.m4_last$_SDFFCE_PP1P_
    -17.1   slack (VIOLATED)

The first goes from the south pin through the reset bypass and three levels of
the synchronized reset's tree to the handshake gate at the east edge, against
the 300 ps that the 800 ps bound leaves after the output budget.
``cfg_m_tvalid`` and ``cw_tready`` miss the same bound by 11.9 and 10.5 ps. The
second is ``x3_first`` (500 loads), whose tree feeds about 20 levels of the
concatenator's count and keep logic. Below these, ``x3_op`` reaches the grant
macros' addresses with -10.7 ps. 46 endpoints fail in all.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R7
     - R8
   * - clk_core WNS at global placement (ps)
     - -285.8
     - -207.7
     - -346.6
   * - clk_core WNS placed (ps)
     - -60.7
     - -6.5
     - -17.1
   * - clk_sched WNS placed (ps)
     - +169.1
     - +206.3
     - +195.8
   * - worst bounded path placed (ps)
     - -9.4
     - -34.7
     - -38.0
   * - TNS placed, all groups (ps)
     - -6,405
     - -72
     - -340
   * - pins over the slew limit
     - not counted
     - 4
     - 15 (worst 172.6 ps)
   * - cells
     - 50,784
     - 51,791
     - 52,137
   * - cell area (um2)
     - 7,913
     - 8,168
     - 8,282
   * - utilization
     - 50.2%
     - 50.3%
     - 50.4%
   * - SLVT share
     - 1.7%
     - 0.9%
     - 0.6%
   * - global route overflow
     - 0
     - 0
     - 0

The fifteen slew misses are inputs of gates and placement buffers, and none is
a port. Some sit on tree branches that repair_timing reloaded after removing
buffers, such as ``net02627_tree_1_1``, which was left with 44 loads, and the
second repair_design did not split them. The ``make
ci-flow`` checks passed on R8's global placement. Stage times add up to about
9 minutes for the CI flow (global placement 382 s). Hold, the clock tree and
routing were not run.

.. image:: r8-placement.png
