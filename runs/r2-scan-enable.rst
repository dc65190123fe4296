R2: scan enable strung into a chain
===================================

R2 repeated R1 with one tie cell for each constant bit and with ``scan_mode``
bounded like the resets. Placed timing was much worse than in R1, and the
worst paths at global placement all started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk_sched)
    Endpoint: u_core.u_header_checker.g_entry[2].data_q[109]$_DFF_P_
        11   12.9   21.0   45.4  272.0 v wire9453/Y (BUFx12f_ASAP7_75t_R)
        11   12.8   24.7   33.1  305.1 v load_slew9440/Y (BUFx6f_ASAP7_75t_L)
        ...
    -2895.8   slack (VIOLATED)

The timing-driven global placement buffers nets as it goes, and it strung the
10,600 scan enable loads into one chain of about a hundred buffers, each
driving a dozen pins. Repair afterwards brought the path to -273 ps but did
not rebuild the net. The first run avoided this only by chance.

The first attempt to bound ``scan_mode`` without any input delay also showed
the flow's guard at work: the clock gates' test enables became unconstrained
endpoints, and global placement stopped::

    [ERROR FLW-0003] constraints: check_setup reports 62 unconstrained endpoints and 0 unclocked registers

``scan_mode`` now has a zero input delay on clk_core, which clocks those
enables, and the 800 ps bound covers all its other paths.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - clk_core WNS at global placement (ps)
     - -304.1
     - -2725.8
   * - clk_core WNS after repair (ps)
     - -87.5
     - -267.4
   * - clk_sched WNS after repair (ps)
     - +203.5
     - +150.6
   * - SLVT share
     - 1.5%
     - 0.6%

R3 placed without timing-driven buffering (168 s instead of 315 s) and let
repair buffer by gain. It failed: ``repair_design -buffer_gain 4.0`` stopped
with ``[ERROR EST-0104] inconsistent parasitics state`` once parasitics were
estimated, and run before the estimate it left ``scan_en`` at -999 ps. The
flow was returned to the R2 settings, which place and repair end to end. The
scan enable still needs a tree of its own, built ahead of placement (for
example one buffer per chain strip, driven from the south pin), and it is
listed as open.

.. list-table::
   :header-rows: 1

   * - figure
     - R2 detailed placement
   * - clk_core WNS (ps)
     - -269.7
   * - clk_sched WNS (ps)
     - +150.6
   * - cells
     - 51,627
   * - cell area (um2)
     - 8,045
   * - utilization
     - 50.4%
   * - global route overflow
     - 0
