R17: hold margin lost on the input paths after the tree's repair
==================================================================

R16's hold repair after the tree left every endpoint with at least 19.8 ps
at its 20 ps margin, and the flow's report after global route still read
20.0 ps. Sign-off read 3.7 ps at FF on the input path ``cw_tdata[18]`` to
``u_core.u_ingress.slot_q[0][18]``, and revision B's extra 5 ps of
uncertainty would miss there by 1.3 ps.

The same path was timed on R16's databases at each stage, with the SDC read
again after the parasitics, so that the input delay's reference pin sits at
the mean clock arrival of those parasitics, as in sign-off.

.. list-table:: ``cw_tdata[18]`` to ``slot_q[0][18]`` at FF, ps
   :header-rows: 1

   * - stage and parasitics
     - reference pin
     - capture clock
     - data from the reference
     - slack
   * - after the tree's repair, placement estimates
     - 194.2
     - 220.7
     - 56.1
     - 19.9
   * - after global route, routed estimates
     - 199.9
     - 233.3
     - 59.8
     - 16.5
   * - routed, extracted SPEF
     - 186.2
     - 220.5
     - 47.8
     - 3.7

Two causes add up. The data path's two wire buffers and the wire to the
flop were estimated 12 ps slower than they extracted, and estimates that are
too slow hide hold misses. The capture flop sits on a late leaf, 34 ps after
the mean arrival that the input delay counts from, and routing spread the
tree a little further (26.5 ps at placement). The flow's own reports read
20.0 ps after global route and 9.8 ps on extracted wires because the SDC was
read once, before the parasitics, and kept a reference pin chosen on the
estimates.

R17: a larger margin
--------------------

R17 first raised the repair margin after the tree from 20 to 25 ps, for
R16's 16.3 ps of loss. The repair then found 11,330 endpoints and inserted
10,355 hold buffers (R16: 6,514), and it still gave up on 125 scan inputs of
clock-gated flops, whose gated clocks arrive about 100 ps after the flop
that feeds them::

    [INFO RSZ-0046] Found 11330 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10355 hold buffers.
    timing: 9_cts_repair clk_core worst hold slack -28.0 ps

The hold cells would have passed 10% of the cell area, so R17 was stopped
in global route.

Fix
---

The margin after the tree is back to 20 ps, and the repair after the tree
and global route's repair read the SDC again once their parasitics are
estimated, as the diagnosis above did. The routed ECO reads it again after
the SPEF (``extract_and_read``), so that its timing and any repair on the
extracted wires see sign-off's figures. R18 repaired 6,716 endpoints with
8,549 hold buffers after the tree (6.30% of the cell area) and left
+19.6 ps of hold.
