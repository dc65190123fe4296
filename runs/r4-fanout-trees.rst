R4 and R5: fan-out trees built by location
==========================================

R2 showed the cause of the scan enable chain. The timing-driven global
placement buffers ``scan_en`` by its Steiner tree, one buffer every dozen
loads along the wire, which gives a chain about a hundred buffers deep across
the 10,609 flops. Repair only resizes that chain. The same happens, on a
smaller scale, to every register that drives a whole 256-bit word.

R4: scan enable tree
--------------------

R4 builds a tree for ``scan_en`` after the first placement and the chain
stitching, before the timing-driven placement. Recursive cuts across the
longer side split the flops into 266 leaves of 40, then 34 and 5 branch
buffers and one root on the port. Every net of the tree is marked dont_touch,
so the placer only moves the buffers::

    fanout: scan_en level 0, 266 buffers for 10609 loads
    fanout: scan_en level 3, 1 buffers for 5 loads

The scan enable paths then left the worst list. Their worst slack was
+78.7 ps, against -271.6 ps in R2. The worst path became the slot fan-out into
the cache, which R1 had already shown::

    u_core.u_context_engine.x3_slot[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    81.9
    ... 12 buffers placed by the timing-driven placement ...               638.2
    u_core.u_leftover_cache.g_way[0].data_q[78]$_DFF_P_/D                 1007.5
    -60.7   slack (VIOLATED)

``x3_slot[6]`` drives 502 loads and ``x3_slot[7]`` 317, so this was the same
chain again. R4 also broke the slew limit on scan enable pins (up to 414 ps),
because the leaves had been drawn from the first placement and the second
placement stretched some of them to 144 um. Held nets are not repaired.

R5: trees rebuilt after placement, for every large net
------------------------------------------------------

R5 builds a tree for ``scan_en`` and for each of the other 76 signal nets
with 128 or more loads (clock nets left out). It places with every tree net
held, then removes the trees and builds them again from the final locations,
which brings the leaves of the scan enable down to a median of 13.8 um and a
maximum of 30.4 um of half-perimeter. Only the scan enable's leaves stay held
after that. The branches of every tree, and the leaves of the data nets, are
left to repair. A first attempt that held the data nets' leaves stopped in
repair_timing, which swaps the inputs of a gate on a held net::

    [ERROR ODB-0372] Attempt to disconnect iterm _41584_/B of dont_touch net net15548_tree_0_4

R5 ran on the RTL while its timing fixes were landing: the resolver, context
engine and core were new, but the header checker and cache were not. Its
figures are therefore not a clean comparison with R4, and R8 repeats it on the
finished RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R4
     - R5
   * - clk_core WNS at global placement (ps)
     - -2725.8
     - -285.8
     - -195.5
   * - clk_core WNS placed (ps)
     - -269.7
     - -60.7
     - -1.7
   * - clk_sched WNS placed (ps)
     - +150.6
     - +169.1
     - +187.6
   * - TNS placed, all groups (ps)
     - -1,423,478
     - -6,405
     - -23
   * - worst scan enable slack (ps)
     - -271.6
     - +78.7
     - +236.6
   * - cells
     - 51,627
     - 50,784
     - 50,983
   * - cell area (um2)
     - 8,045
     - 7,913
     - 8,092

R5 still left 186 pins over the 150 ps slew limit. 132 were output ports
(``burst_tdata``, ``burst_tkeep``, ``cfg_m_tdata``) driven over about 110 um
by a small buffer that repair_design did not resize, and one was a branch net
whose leaves repair_timing had removed, leaving 48 loads on it. R7 and R8 add a
buffer at each output and a second repair_design after repair_timing.
