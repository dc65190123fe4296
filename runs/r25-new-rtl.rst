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
