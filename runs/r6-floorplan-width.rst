R6: narrower macro channels
===========================

The north macro row sets the core width at 254.1 um, so the core for R7's
netlist is 254.1 x 206.6 um (52,489 um2 at 48%) with an aspect of 1.23. A near-square core of
aspect 1.1 or less at the same area is at most 240.3 um wide, so the row must
lose 13.8 um. R6 tried to find it in the pin channels and the south pin gap.

Channel widths from the buffers
-------------------------------

Each macro input needs about 55 ps of hold at the fast corner (the macros'
50 ps, derated by 10%), and revision B adds 5 ps of uncertainty, so 65 ps.
BUFx2_ASAP7_75t_R gives about 15 ps at the fast corner, so five buffers
(0.365 um2) are allowed for each input, and one BUFx4 (0.102 um2) for each
output. At 60% density over the macro's height, plus the 1.08 um keep-out on
both sides, that gives:

.. list-table::
   :header-rows: 1

   * - channel
     - driven inputs
     - outputs
     - buffer area (um2)
     - width needed (um)
     - width set (um)
   * - grant pair (42 um high)
     - 148
     - 128
     - 67.0
     - 4.8
     - 8.0
   * - context (33.6 um high)
     - 80, and 64 tied
     - 64
     - 38.5
     - 4.1
     - 8.0
   * - leftover pair (46.8 um high)
     - 514
     - 512
     - 239.6
     - 10.7
     - 12.0
   * - sequence (84 um high)
     - 138
     - 128
     - 63.4
     - 3.4
     - 8.0

Routing does not set these widths. The macros obstruct only M1 to M4, so wires
that a channel cannot carry cross the macros on M5 to M7, and global routing
after detailed placement has shown no overflow in any run.

The south pins can sit over the macros. They are on M5, which the macros do
not obstruct, and 156 pins at two tracks (0.096 um) need only 15 um of the
edge. R6 spread them over the whole south edge, and the pin placer put them
over the grant and context macros without a warning. The 10 um pin gap is
therefore not needed.

The power grid sets the channels
--------------------------------

R6 took R5's netlist and set the grant channels to 6.5 um and the context and sequence channels to
5.0 um, which made the row 233.6 um and the aspect 1.04. The grid check then
stopped::

    [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (98.8260 um, 1.3500 um) for VDD
    [ERROR PSM-0069] Check connectivity failed on VDD.

The macros' keep-outs cut the M1 and M2 rails, so the rows in each channel
are fed only by the M5 straps that cross them. The straps come in VDD and VSS
pairs 0.312 um wide at a 5.4 um pitch, so a channel holds a pair wherever it
lies only if its rows are at least 5.4 + 0.31 = 5.71 um wide. With the
keep-outs, that is a channel of 7.87 um, which the 8 um channels meet. The
6.5 um grant channel between 97.72 and 104.22 um had rows from 98.80 to
103.14 um, and the nearest straps fell just outside them.

Outcome
-------

With every channel at the grid's 8 um, the leftover channel at its 10.7 um and
no pin gap, the row is 242.9 um and the aspect 1.12. Without the pin gap
alone it is 244.1 um and 1.14. Neither reaches 1.1, so the floorplan was
returned to its R5 form (aspect 1.23). A near-square core would need a
different M5 strap pitch or channels fixed to the strap phase, which changes
the power grid, and this is left open.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 floorplan
     - R6 floorplan
     - best with 8 um channels
   * - macro row (um)
     - 254.1
     - 233.6
     - 242.9
   * - core (um)
     - 254.1 x 206.3
     - 233.6 x 224.6
     - 242.9 x 216.1
   * - aspect
     - 1.23
     - 1.04
     - 1.12
   * - power grid
     - connected
     - PSM-0069 on VDD
     - not run

R6 stopped at the power grid, so it has no timing figures.
