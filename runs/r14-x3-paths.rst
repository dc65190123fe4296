R14: the X3 paths into the leftover macros and the ingress buffer
=================================================================

R13's global route left the worst setup paths at the leftover macros'
enables, from the X3 operation through the way decision, ``hold_x3`` and the
read request (-124 ps), and R12's placement left them at the ingress
entries' load enables, from the same decision through ``adv_g1`` (-86 ps).
R14 changes both (row D8 of the design review) and places the result with
R13's flow. It ran in a build folder of its own while R13 routed, and was
not taken past detailed placement.

- G2 reads the leftover macro in every cycle that it holds a miss, and an
  eviction waiting on the same macro drains first while X3 holds for that
  cycle. The macro enable then comes from G2's registers.
- The ingress buffer's two entries are written and read in turn through
  pointer flops, so a pop moves only the read pointer.

::

    timing: 6_repair clk_core worst setup slack -75.9 ps
    timing: 7_place clk_core worst setup slack -73.8 ps
    timing: 7_place clk_sched worst setup slack 197.6 ps
    figure: 7_place cells 57186
    figure: 7_place utilization_pct 47.1
    figure: 7_place overflow 0

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R14
   * - placed WNS clk_core (ps)
     - -86.2
     - -73.8
   * - worst path
     - X3 operation to the ingress entries' enables
     - G2 key compare through the X3 write-back patch to ``g2_entry``
   * - placed cells
     - 56,119
     - 57,186

The new worst path starts at ``g2_key``, compares it with the key of the
operation leaving X3, and patches the G2 grant word with X3's write-back,
about 30 cells. Placement still misses the -50 ps bar by 24 ps.

The bench passes every run with the same figures. Mutants pass their bars,
with a new survivor: ``!g2_op.command`` stuck at 1 in ``g2_lookup`` lets a
command in G2 issue a leftover read and, after an eviction, a hold of one
cycle. Neither changes an output; the hold shows only as a stall beyond the
cache's interleave, where the interface allows stalls, so no test can catch
it. The cache pipeline's Murphi model still states the old read rule.

R15: the same RTL with the denser grid
--------------------------------------

R15 runs the flow of commit ``f262ed0``: R14's RTL, macros moved onto the M4
tracks in the floorplan, M7 straps every 0.96 um and 20 ps of hold margin.
The grid passed its connectivity checks. At the time of this record R15 had
reached global routing::

    timing: 7_place clk_core worst setup slack -64.9 ps
    timing: 7_place clk_sched worst setup slack 193.3 ps
    figure: 7_place cells 57117
    figure: 7_place utilization_pct 47.1
    figure: 7_place overflow 0
    clock: 8_cts clk_core flops at slow, 9134 pins, 313.8 to 405.0 ps, mean 345.5 ps
    clock: 8_cts clk_core macros at slow, 20 pins, 268.9 to 333.7 ps, mean 308.9 ps
    timing: 8_cts clk_core worst setup slack -117.9 ps

Repair after the tree, with 20 ps of hold margin, doubled the hold buffers
against R13's 10 ps and took utilization past the outline's 48%::

    [INFO RSZ-0046] Found 6094 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9788 hold buffers.
    timing: 9_cts_repair clk_core worst setup slack -90.7 ps
    timing: 9_cts_repair clk_core worst hold slack 19.8 ps
    figure: 9_cts_repair cells 70057
    figure: 9_cts_repair utilization_pct 49.3

Global routing then found no overflow, and before its repair the estimate
stood at -176.7 ps on clk_core and +95.8 ps on clk_sched; the repair had not
finished when this record was written::

    figure: 10_global_route overflow 0
    timing: 10_global_route_before_repair clk_core worst setup slack -176.7 ps

The margin that revision B needs thus costs about 4,800 more hold buffers
(about 380 um2, 4% of the cell area) and 0.6 points of utilization.

The worst placed path runs from the X3 first-beat flag of the context
engine into the M4 data register's enable; after the tree it runs from the
grant write-back key to the ingress ready flop. The placed WNS differs from
R14's by the placer's spread, not by the RTL. Not run yet: routing, the IR
analysis of the new grid and sign-off.
