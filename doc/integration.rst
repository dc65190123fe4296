Qeshm-UBD integration notes
===========================

The chip carries two instances of Qeshm-UBD, each serving 48 of the 96
upstream OFDMA channels. Both instances are the same block. The A stepping
uses ``qeshm_ubd`` and the B stepping ``qeshm_ubd_b``, which has the same
outline, pins, power grid and abstract, and differs only in timing repair.
This page gives what you must provide around the block and what you receive
from it. The ports and registers are in Qeshm-UBD interface, and the floorplan
figures behind these notes in Qeshm-UBD specification, section Floorplan.

Placement
---------

Place each instance with its west edge toward the decoder cluster, which
abuts it, and its east edge toward the spine that leads to the MAC. Use
orientation R0, or MX where the south pins must face north. MX keeps the M7
tracks in place. MY and rotations move the ingress and egress sides and the
reserved tracks, and are not supported.

The outline is square. The core is 244.6 x 244.6 um inside a die of
246.7 x 246.8 um. The exact size is given by the LEF abstract.

Clocks and resets
-----------------

.. list-table:: Clocks and resets you must provide
   :header-rows: 1
   :widths: 18 82

   * - pin
     - requirement
   * - ``clk_core``
     - 1.0 GHz in functional mode, 200 MHz in scan shift
   * - ``clk_sched``
     - 800 MHz in functional mode, 200 MHz in scan shift, asynchronous to
       ``clk_core``, the same clock as the scheduler's configuration port
   * - ``rst_core_n``
     - active low, asserted asynchronously, held low for at least 20 ns (16
       ``clk_sched`` cycles) with both clocks running
   * - ``rst_sched_n``
     - as ``rst_core_n``

The block synchronizes the release of each reset itself, so you may release
them at any time. You may pulse either reset alone. Keep the following in
mind when you do:

- A core reset drops every open burst without a last word. Reset the MAC's
  reassembly state for this instance's bursts with it.
- A scheduler reset discards a response in progress on ``cfg_m``. Reset the
  scheduler's own configuration port with it.

Every port is timed as driven by a BUFx4_ASAP7_75t_R. Drive the clock pins at
least as strongly, so that the block's clock tree sees the slew it was built
for.

Pins
----

.. list-table:: Pin sides and layers
   :header-rows: 1
   :widths: 12 48 14 26

   * - edge
     - ports
     - layers
     - place
   * - west
     - ``cw_*``
     - M4, M6
     - central band
   * - east
     - ``burst_*``
     - M4, M6
     - between the corner macros
   * - south
     - ``cfg_s_*``, ``cfg_m_*``, ``clk_core``, ``clk_sched``,
       ``rst_core_n``, ``rst_sched_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - the widest gap between the south macros, beside the context macro
   * - north
     - none
     -
     -

The LEF abstract gives every pin's position.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's port
registers. The minimum outside delay is 0 on every port. The Liberty views
give the block's own side of each path.

.. list-table:: Outside delays the block is built for
   :header-rows: 1
   :widths: 22 14 18 16 30

   * - ports
     - clock
     - input and output delay
     - load
     - neighbour
   * - ``cw_*``
     - ``clk_core``
     - 400 ps
     - 4 fF
     - decoder cluster, abutting
   * - ``burst_*``
     - ``clk_core``
     - 500 ps
     - 10 fF
     - MAC, across the spine
   * - ``cfg_*``
     - ``clk_sched``
     - 550 ps
     - 4 fF
     - scheduler
   * - resets
     - none
     - asynchronous
     - 4 fF
     -
   * - scan
     - both, shift only
     -
     - 4 fF
     - chip scan controller

Your side of each path must fit within the outside delay at the slow corner
(SS, 0.63 V, 100 C), and hold with no minimum delay at the fast corner.

Power
-----

The block's grid ends in M8 and M9 straps, which carry power only. The chip
must feed it from one regular bump array whose phase is fixed to the block's
origin, the lower left corner of the die:

- a VDD bump at every point 50 um apart in both axes from the origin, the
  first one on the origin itself,
- a VSS bump 25 um on from each VDD bump in both axes, so also 50 um apart,
- each bump landing a 16 um pad on the block's M9 straps of its own net.

The block's edges cut the array wherever they fall. A pad that straddles an
edge feeds the straps under its part inside the die, and the block's IR
figures count only that part. Place the instance so that this array lies on
the chip's bump array. A bump array at another phase is not covered by the
block's sign-off, and you must then analyse the drop again. The block is built
to hold its static IR drop within 2% of the supply on each rail, from the pads
down. Drop in the bumps, package and chip-level distribution is yours and adds
to it. Take each SRAM macro at 2.5 mW at 1 GHz for your own budget, an
estimate. Route nothing over the block on M8 or M9.

M7 tracks
---------

Every third M7 track over the whole block is kept free for the egress bus of
the other instance, about 315 signals, which crosses the block from north to
south. About 1,240 tracks are free across the block's width. The block uses
no part of them, and the LEF abstract leaves them open over the full height
while it obstructs the rest of M7. Use them for that bus only, and place the
instance so that its M7 tracks fall on the chip's M7 track grid (64 nm
pitch). Otherwise the open tracks lie between yours.

The block's timing was extracted without the bus above it. Check the
coupling between the bus and the block's M6 and M7 wires in your own
analysis.

Scan
----

The block has 8 scan chains of SDFH flops. Chains 0 to 6 are on
``clk_core`` and chain 7 on ``clk_sched``. Connect ``scan_in[k]`` and
``scan_out[k]`` of chain *k* to the chip's scan controller.

.. list-table:: Scan control
   :header-rows: 1
   :widths: 24 16 16 44

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - note
   * - functional
     - 0
     - 0
     -
   * - shift
     - 1
     - 1
     - both clocks at 200 MHz, resets held high
   * - capture
     - 1
     - 0
     - clock gates open, reset pins act directly

Each flop inverts, so a chain's output is its input inverted when the chain
has an odd number of flops. The final netlist gives each chain's length and
order. The chains hold about 1,200 flops each in the plan's estimate.

Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed tools,
for A from the final database and for B from the ECO's database. They are
built into the build tree and are not committed.

.. list-table:: Views
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the full layout with fill, through KLayout with the kit's layer map
   * - LEF
     - abstract with outline, pins, supply straps on M9, obstructions on M1
       to M6, and on M7 everywhere except the reserved tracks
   * - Liberty
     - timing model of the block at the slow, typical and fast corners,
       functional mode, each written in a session with that corner alone,
       on that corner's parasitics extracted from the final layout, and
       without the ports' driving cell
   * - netlist
     - Verilog of the final block with scan inserted
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of the functional and shift modes, with the port
       budgets above

The macros have only typical timing, derated by 10% in sign-off, so figures
on macro paths in the Liberty views are estimates. The GDS keeps the 20
macros as empty cells, since the kit has no layout for them; drop in the
memory layouts at the chip's stream-out. ``make gds``, ``make abstract`` and
``make views`` write the GDS, the LEF (``qeshm_ubd.lef``) and the three
Liberty files (``qeshm_ubd_slow.lib`` and so on) into ``build/qeshm_ubd``,
and ``make b-views`` writes B's into ``build/qeshm_ubd_b``. The netlist is
``final.v`` in each folder. ``make views`` extracts the SPEF of each corner
(``parasitics/slow.spef`` and so on in the same folder) with the kit's
extraction rules, as sign-off does, and writes that corner's Liberty view on
it. A view is not written unless its SPEF is read and annotates every driven
net. A and B share the LEF abstract's outline and pins. Their GDS, netlist,
SPEF and Liberty differ.

Release 1.0 hands over the views that ``make signoff`` builds at its commit
(see the README), of the RTL frozen at commit ``3cfe102``. Neither stepping
is signed off in it: the sign-off runs of both end with the power and IR
checks open, since the sign-off command then refused the locked macro power.
The current RTL is that of commit ``daffbc2``, which carries the grant
resolver's change of commit ``850efbd`` and the configuration engine's
change; no layout of it is signed off yet, for either stepping. The only
signed-off layout is stepping A of the RTL of commit ``850efbd`` (SIGNOFF
PASS, with power and IR among its checks: 1.31% drop on VDD and 0.85% on
VSS), which lacks the change of commit ``daffbc2``. Stepping B of that RTL
has no passing sign-off run. The README gives the state of each.
