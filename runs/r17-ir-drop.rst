R17: static IR drop under the chip's bump array
===============================================

R16's whole sign-off run read 5.59% of drop on VSS and 2.06% on VDD, with
each macro taken at its Liberty power plus 2.5 mW. The locked limits now add
nothing to the Liberty power, since the macros already draw about 2.8 mW each
on the workload. The sign-off command refuses a macro_mw of 0::

    ERROR power        0 of 1 items passed, 239 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 239 s

so the baseline below was taken with a scratch copy of the limits whose
macro_mw is 0.0001 mW, which adds nothing measurable. The command's power
check then passed at 90.3 mW (R16: 140.3 mW with the old 2.5 mW added).

Feed points
-----------

R16's feed points came from VDD bumps 25 um in from the lower left corner
and VSS bumps 25 um further on, 25 VDD and 16 VSS bumps, none of them VSS
within 50 um of an edge. The worst point was then a grant macro in the
south-west corner. The feed points now come from one bump array fixed to the
die's origin, VDD on every multiple of 50 um and VSS 25 um on in both axes,
which the edges cut wherever they fall. The integration notes give the chip
that array as a requirement, and ``scripts/power_sources.py`` writes the
points for it.

.. list-table:: Drop on R16's layout, macros at their Liberty power
   :header-rows: 1

   * - feed points
     - VDD
     - VSS
     - worst point
   * - R16's bumps (sign-off, scratch limits)
     - 1.46%
     - 3.27% (22.9 mV)
     - VSS at context macro ``g_bank[1]`` (129.7, 17.7)
   * - bump array at the origin (sign-off, scratch limits)
     - 2.14% (15.0 mV)
     - 1.84% (12.9 mV)
     - VDD at grant macro ``g_bank[6]`` (9.4, 22.3)

Cause
-----

With the array the drop is spread: a map of the worst pin per 10 um square
showed 2 to 7 mV over the logic and 8 to 15 mV at the macro rows, even at
macros under a bump. The current leaves the M8 rows, 25 um apart, and
reaches the cells along the M7 straps (32 nm, 12.5 ohm a micrometre) and the
M5 straps (0.12 um, 3.9 ohm a micrometre). Up to 12.5 um of that path lies
between an M8 row and the cells halfway to the next, and the macros draw
most of the power (56 mW of 90 mW) through it.

Fix
---

M8 is a supply layer only, so its rows can be dense at no cost to routing.
The grid was rebuilt on R16's placed cells with OpenROAD's solver, the same
sheet and via resistances as sign-off's and R16's instance powers. The
rebuilt R16 grid gave sign-off's figures exactly, so the comparison holds.

.. list-table:: Grid variants on R16's cells, bump array at the origin
   :header-rows: 1

   * - grid
     - VDD worst / mean (mV)
     - VSS worst / mean (mV)
   * - R16 (M8 every 25 um, M9 1.6 um)
     - 15.0 / 3.7
     - 12.9 / 3.7
   * - M8 every 6.25 um
     - 9.2 / 1.6
     - 6.0 / 1.2
   * - M8 every 6.25 um, M9 3.2 um wide
     - 9.1 / 1.5
     - 5.5 / 0.9

Wider M9 straps gain little, so only the M8 pitch changed (``m8_strap`` in
the flow settings). The worst VDD point then moves to cells in the channel
between the north grant macros at (65.5, 224.9).

Not checked
-----------

These figures are from R16's layout with a rebuilt grid. R17's own figures
come from its whole sign-off run and the project's IR check, which stands in
for the command's while it refuses the locked macro power.
