R1: first placement of the design
=================================

The first full synthesis of the RTL gave 42,624 cells and 6,152 um2 with
10,609 flops, against the 48,000 cells and about 10,000 flops of the plan. The
floorplan came out at 254.1 x 204.7 um (aspect 1.24), because the macro row
sets the width. All 10,609 flops took their SDFH twins, and eight reset
synchronizer flops with an asynchronous reset were kept without scan. The
chains hold 1,350 or 1,351 flops on clk_core and 1,154 on clk_sched, with all
20 synchronizer first stages stitched just ahead of their second stages.

.. list-table:: Stage times on 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 35
   * - floorplan
     - 20
   * - scan replacement
     - 18
   * - power grid
     - 95
   * - global placement and stitching
     - 422
   * - repair
     - 359
   * - detailed placement and global route estimate
     - 134

Placed setup slack missed the 50 ps bar on clk_core. Two causes were found in
the worst paths.

Test mode input
---------------

The worst paths started at ``scan_mode``, which the implementation
constraints had given an input delay on both clocks. Through the reset bypass
it reached the handshake outputs of the other domain, so each became a
crossing bounded at 800 ps less a 500 ps output budget::

    Startpoint: scan_mode (input port clocked by clk_sched)
    Endpoint: burst_tvalid (output port clocked by clk_core)
      459.3   data arrival time
      300.0   data required time
     -159.3   slack (VIOLATED)

Neither sign-off mode has this path, since both hold ``scan_mode``. The
implementation constraints now give ``scan_mode`` the resets' 800 ps bound
instead of a clocked budget, which still times and repairs its paths.

Slot fan-out into the cache
---------------------------

The worst register path runs from ``u_context_engine.x3_slot[6]`` through a
chain of eleven buffers, about 600 ps, into the data of every cache way::

    u_core.u_context_engine.x3_slot[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   67.8
    ... 11 buffers ...                                                      673.4
    u_core.u_leftover_cache.g_way[3].data_q[12]$_DFF_P_/D                  1042.6
    -95.6   slack (VIOLATED)

One register drives the slot compare and select of all ways across the
256-bit word. The fix belongs in the RTL: a copy of the slot register for each
way (or each group of byte lanes), placed with its loads.

Tie cells
---------

308 pins broke the 150 ps slew limit, all of them the context macros'
``wmask_in`` pins, driven at 1.4 ns by one shared TIEHI cell. Synthesis now
gives each constant bit its own tie cell.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - clk_core WNS (ps)
     - -304.1
     - -95.6
   * - clk_sched WNS (ps)
     - +203.5
     - +201.9
   * - worst path delay group (ps)
     - -212.0
     - -159.3
   * - cells
     - 
     - 51,268
   * - cell area (um2)
     - 
     - 7,916
   * - utilization (cells, taps, macros)
     - 
     - 50.3%
   * - SLVT share
     - 
     - 1.5%
   * - global route overflow
     - 
     - 0

Hold, the clock tree and routing were not run.

.. image:: r1-placement.png
