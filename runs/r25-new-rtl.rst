R25: revision A of the grant resolver's change, to the routed ECO
=================================================================

R25 is ``make final`` in a clean checkout of ``850efbd`` whose build folder
began empty. That commit changes the grant resolver after the RTL freeze
(specification, RTL freeze): a command waits behind the ingress entries
accepted before it, a ``MAP_ENTRY`` reads its old entry only where the
entry can be used, and write-queue admission counts only codewords 0 that
X3 may accept. The outline, macro placement and every flow setting are
R20's. R25 is the first layout of the new RTL, and it had reached the
routed ECO's first round (``eco_cells``) when this record was written.
Nothing after detailed route has been judged, and no sign-off run, view or
own check has run on it.

The flow's synthesis gave 48,844 cells and 10,316 flops (R20's RTL:
48,698 and 10,309). Placement and routing tracked R20's closely:

.. list-table::
   :header-rows: 1

   * - stage, clk_core at SS
     - R20's RTL
     - R25
   * - detailed placement, setup
     - -18.0 ps
     - -15.2 ps
   * - clock-tree repair, setup / hold
     - -5.4 ps / +19.6 ps
     - -23.0 ps / +19.5 ps
   * - global route, setup (overflow)
     - -26.3 ps (0)
     - -41.0 ps (0)
   * - cells after global route
     - 70,533
     - 69,663
   * - detailed route, violations
     - stopped before its end
     - 0 after 64 iterations at most (1 h 45 min, 38.7 GB peak)
   * - routed ECO's extracted timing before repair, setup / hold
     -
     - -37.9 ps (SS) / +8.7 ps (FF)

The R20 column is a run of the earlier RTL (``d0483e3``) in another clean
checkout at the same time, on the same settings and thread count, stopped
in detailed route to free memory for R25. The routed ECO's repair rounds and the swap step closed R20's
-19.2 ps before the swaps to +2.0 ps; whether they close R25's -37.9 ps is
the next result. ``r25-placement.png`` is R25's detailed placement.

R25's routed database (``11_route.odb``, before the routed ECO) also served
as the first test of the views on extracted parasitics and of shift mode
with ``scan_mode`` free. These are not sign-off figures. ``make views`` on a
copy of it took 7.7 min and showed each bad case failing: the swapped views
(FLW-0071), the SPEF missing (FLW-0073), the SPEF cut after its first net
(FLW-0074, 71,153 loaded drivers unannotated) and extraction without
detailed wires (FLW-0075). Against the placement estimates of the earlier
script, the port arcs moved by up to 25 ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS, estimate to extracted
     - FF, estimate to extracted
   * - ``cw_tvalid`` setup
     - 47.0 to 72.0 ps
     - 17.6 to 41.3 ps
   * - ``burst_tvalid`` clock to output
     - 779.0 to 754.3 ps
     - 463.0 to 450.5 ps

An OpenSTA script of one corner a session on the flow's extracted SPEF
timed shift mode with the old and the new shift SDC. With ``scan_mode``
held at 1, 3,328 of 10,308 scan inputs had no setup or hold check (the
2,674 gated flops and the chain links that they launch). With it free, none
lacked a check, and ``check_setup`` reported no unconstrained endpoint. The
worst shift slack was +130.1 ps setup and +27.2 ps hold at SS, and
+410.9 ps setup and +8.7 ps hold at FF. Whether this SPEF equals the
sign-off run's has not been compared.
