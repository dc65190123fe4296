R9: placement after the grant drain fix
=======================================

R9 places the RTL in which G1 yields its grant macro to the drain slot when
it can take its grant word from the queue or from a reader ahead of it. The
change adds one multiplexer level, with registered selects, between the C2
merge and the G2 entry register, so the run checks that placed timing still
holds. The flow is R8's.

::

    timing: 5_place_global clk_core worst setup slack -257.4 ps
    timing: 6_repair clk_core worst setup slack 0.0 ps
    timing: 7_place clk_core worst setup slack -21.5 ps
    timing: 7_place clk_sched worst setup slack 208.9 ps
    figure: 7_place cells 52175
    figure: 7_place utilization_pct 50.3
    figure: 7_place overflow 0

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R9
   * - synthesized cells
     - not recorded
     - 44,134
   * - placed cells
     - 52,137
     - 52,175
   * - WNS clk_core, clock group (ps)
     - -17.1
     - -21.5
   * - WNS clk_sched (ps)
     - +195.8
     - +208.9
   * - worst bounded port path (ps)
     - -38.0
     - -31.7
   * - TNS, all groups (ps)
     - -340
     - -206
   * - pins over the slew limit
     - 15
     - 23 (worst 180.5 ps)
   * - utilization
     - 50.4%
     - 50.3%
   * - overflow
     - 0
     - 0

The worst clock-group path now runs from the grant resolver's write-back
key to the leftover macros (-21.5 ps), the path that the added multiplexer
level lengthens. The bounded paths from ``scan_mode`` through the reset
bypass to ``burst_tvalid``, ``cw_tready`` and ``cfg_s_tready`` are still the
worst overall (-31.7, -24.1 and -23.8 ps against the 800 ps bound less the
output delay). Both are within the 50 ps that placement may miss by, and
neither is closed. The 23 slew misses are gate inputs on repaired tree
branches, as in R8. Hold, the clock tree and routing were not run.

.. image:: r9-placement.png
