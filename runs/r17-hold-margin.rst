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

Fix
---

Hold is repaired again on the extracted parasitics in the routed ECO stage,
to revision B's 10 ps of uncertainty plus a margin, with the SDC read again
after the SPEF. The repair after the tree keeps a larger margin (25 ps for
R16's 16.3 ps of loss), so that the ECO has few endpoints left.
