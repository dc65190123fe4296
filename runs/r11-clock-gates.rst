R10 and R11: four cache entries, the new outline and the first clock tree
========================================================================

Cache entries and outline (R10)
-------------------------------

R9 placed 52,175 cells at ``CACHE_ENTRIES`` = 6 with placed timing inside
the bar, so the entry count was decided. A trial synthesis at 4 gave 40,779
cells against 44,134 at 6, about 1,680 a step, and placement adds about 18%.
R10 placed the design at 4 on a new outline: the core is sized for the
routed cell area (a growth of 1.25 over the scan netlist, against 1.14 seen
from the scan netlist to placement in R9), and the south pins sit over the
leftover macros on M5, so the 10 um pin gap is gone.

::

    floorplan: core 244.080 x 224.640 um (54830 um2), aspect 1.09, macro row needs 244.1 um
    timing: 7_place clk_core worst setup slack -23.0 ps
    timing: 7_place clk_sched worst setup slack 215.9 ps
    figure: 7_place cells 48620
    figure: 7_place utilization_pct 47.2
    figure: 7_place overflow 0

R11 is R10 with two fixes to the flow's SDC (the bounded ``scan_mode``
paths no longer take the tree's latency through a reference pin, and
``scan_en`` is timed against each domain's own clock only) and M9 straps at
12 um per net, so that every 16 um bump pad covers a strap of its own net.
It placed 48,633 cells at -49.9 ps and +209.8 ps, overflow 0. Legalization
lost 50 ps on a path from the sequence queue's valid bits to a grant
macro, which repair had met.

The first clock tree (R11)
--------------------------

The tree stage takes the 22 macro clock pins off the root, builds both trees
with level balancing, and gives each macro pin a buffer fed from the
register tree. R11 then timed the tree at SS::

    clock: 8_cts clk_core flops at slow, 9132 pins, 313.0 to 377.6 ps, mean 344.1 ps
    clock: 8_cts clk_core macros at slow, 20 pins, 310.3 to 413.1 ps, mean 381.0 ps
    clock: 8_cts clk_sched flops at slow, 1158 pins, 220.8 to 232.0 ps, mean 227.9 ps
    timing: 8_cts clk_core worst setup slack -251.9 ps

A count of the failing endpoints after the tree (on R10's placement, with
the stock handling of the macros) gave 1,477, and the worst of them were
the enable checks of the clock gates:

.. list-table::
   :header-rows: 1

   * - clock gate
     - enable
     - worst slack (ps)
   * - ``u_leftover_cache.g_way[*].u_gate``
     - way fill or carry load
     - -277
   * - ``u_ingress.u_head_gate``
     - ``load_head``
     - -236
   * - ``u_grant_resolver.u_g1_gate``, ``u_c2_gate``
     - ``adv_g1``
     - -217, -212
   * - ``u_concatenator.u_data_gate``
     - ``adv_m4 && adv_x3``
     - -200
   * - ``u_leftover_cache.u_evict_gate``, ``u_x3_gate``
     - eviction, ``adv_x3``
     - -196, -182
   * - ``u_header_checker.g_entry[*].u_gate``
     - queue load
     - -178
   * - ``u_grant_resolver.u_g2_gate``, ``u_x3_gate``, ``u_drain_gate``
     - ``adv_x3``, drain move
     - -161, -138, -125

A gate's clock pin arrives one gate delay and one subtree ahead of the flops
that it gates, about 120 ps at SS here, and the ICGx1 needs 85 ps of setup.
The flops that launch the enable sit at the tree's mean. At placement, with
ideal clocks, these enables met timing by a few picoseconds, so no repair
could recover the 120 ps.

Fix
---

The pipeline registers now load through enable multiplexers (row D7 of the
design review). Synthesis rises from 40,779 to 47,183 cells, and the bench
gives the same results before and after, stall counts included. Clock gates
stay where the enable comes straight from a flop. R12 places and routes the
new RTL.

Not checked in R10 and R11: hold, routing, and the clock tree's slew.
