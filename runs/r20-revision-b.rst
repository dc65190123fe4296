Revision B on R20
=================

Revision B's stage ran twice on R20's ``final.odb``. The first round (B1,
flow of ``6685940``) is described at the end of ``r20-corner-spacing.rst``.
Its whole sign-off run ended SIGNOFF FAIL. The second round (B2, flow of
``c619558``) adds a swap step after the routed ECO and releases the fanout
trees' dont_touch nets to B's slew repair.

B1's sign-off run
-----------------

``make b-signoff`` on B1 (console output, the run folder was later emptied
by another run)::

    FAIL  electrical   7 of 13 items passed, 810 s
    FAIL  slack        41 of 42 items passed, 812 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL qeshm_ubd_b (not signed off): 25 passed; failed: slack, electrical, record; open: power, ir

- setup/func/SS: -3.83 ps, ``u_core.candidate_valid`` to
  ``u_core.u_grant_resolver.drain_data[12]``, 34 of 22,996 endpoints, 66 ps
  in all.
- slew/func/SS: 18 pins over 110 ps, worst 120.8 ps at
  ``u_core.g2_header[5]/SE``.
- record: ``runs/signoff.csv`` had no row for ``qeshm_ubd_b``, since B's
  sign-off had not yet been run with ``--record``.

Frozen, routing, DRC, LVS and the allowance passed. Hold passed at both
corners with B's 10 ps of uncertainty.

Diagnosis
---------

Setup. Every data cell on the failing paths was SLVT already. The launching
flop ``candidate_valid`` and the capturing ``drain_*`` flops were LVT. B's
setup repair had left +8.8 ps on placement estimates, and the routed wires of
its new cells took 12.6 ps of that. In a scratch session on B1's database with
the sign-off SPEF, an SLVT ``candidate_valid`` took the worst slack to
-2.15 ps, and the next launching flop was ``x3_loaded``, also LVT.

Slew. The 18 pins are on one leaf net of the scan-enable fanout tree
(``net375_tree_0_88``, 41 loads, ``BUFx12f_ASAP7_75t_L``). The buffer's
output slew is 60.3 ps. The wire to its far loads makes the rest::

    u_core.g2_header[5]$_DFFE_PP_/SE ^ 99.57:120.84 v 91.15:115.66
    net375_tree_0_88_buffer/Y        ^ 22.02:60.32  v 17.99:45.17

The tree's leaf nets are dont_touch, so that placement-time repair does not
string them into chains, and repair_design skips them. A swap of the leaf
buffer to SLVT alone left 116.1 ps at the same pin.

Frozen clock tree. A scratch copy of B1's ``final.odb`` with
``candidate_valid`` and one scan-enable leaf buffer swapped to SLVT passed
``signoff run --only frozen`` (6 of 6 items, 182 s), so a sink flop's Vt
swap and a data buffer's swap do not count as clock-tree changes.

Fix
---

- ``flow/eco_edits_b.tcl`` releases every dont_touch signal net (1,032) to
  the slew repair on the flow SDC and holds them again after it. The repair
  found 1 slew violation and inserted 1 buffer.
- ``flow/eco_swap_b.tcl`` runs after the repair rounds. On B's extracted
  wires it swaps data cells (repair_timing's Vt swaps), then the launching
  and capturing flops of paths short of 3 ps, then the drivers of pins over
  104.5 ps, to SLVT of the same footprint. A flop swap is kept where it cuts
  the setup shortfall by at least 0.5 ps and hold through the flop stays
  above 3 ps (or its figure before the swap). The worst hold of B's
  functional and shift SDCs is checked after the swaps. ``flow/eco.tcl``
  applies the swaps to ``12_eco_fixed.odb``, as in A.

The swap step was tried first on B1's database (build/bswap): setup at SS
went from -3.8 to +1.1 ps with 32 flop swaps, but 19 pins stayed over
104.5 ps after 6 leaf swaps, which led to the release of the dont_touch nets.

B2 (flow of ``c619558``)
------------------------

.. list-table:: B2 against B1
   :header-rows: 1

   * - figure
     - B1
     - B2
   * - cells added, resized, moved (of 3,534 allowed)
     - 110, 24, 0 (134)
     - 111, 63, 0 (174, 0.25% of A's 70,691)
   * - check markers after rounds 1 to 4, then repair rounds
     - 40, 1, 0
     - 39, 6, 1, 1, then 2, 2, 0 (4 nets rerouted)
   * - swaps after routing
     - none
     - 39 (32 flops, 5 slew drivers, 2 data cells)
   * - setup at SS, flow's extraction, before and after the swaps
     - -3.8
     - -3.8, +1.1 ps
   * - setup at SS (sign-off)
     - -3.83 ps, 34 endpoints
     - +1.06 ps (``x3_first_beat`` to ``drain_key[5]``)
   * - hold at FF (sign-off, 10 ps of uncertainty)
     - passed
     - +5.6 ps (``cw_tdata[41]``)
   * - worst data slew (sign-off, limit 110 ps)
     - 120.8 ps, 18 pins
     - 104.5 ps, none over

The sign-off figures of B2 come from ``signoff run --only slack,electrical``
(build/signoff/b2_timing), and the whole run below gave the same.

``make b-signoff SIGNOFF_ARGS=--record`` on B2::

    PASS  frozen       6 of 6 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  electrical   13 of 13 items passed, 863 s
    PASS  slack        42 of 42 items passed, 868 s
    PASS  drc          3 of 3 items passed, 982 s
    OPEN  power        0 of 1 items passed, 993 s
    OPEN  ir           0 of 1 items passed, 993 s
    PASS  routing      6 of 6 items passed, 2022 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN qeshm_ubd_b (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record

Power and IR are the 'tool:' rows of ``signoff/pending``: the command refuses
the locked macro power of 0. The goal ``eco_cells_changed`` reads 174 against
3,534, and ``runs/signoff.csv`` now has B's row.

``make own-checks-b`` then passed every check and failed every bad case:
clock slew 58.0 ps at SS and 54.7 ps at TT, SLVT 3.4% (2,379 of 70,802),
hold cells 6.39% of the cell area, utilization 47.27%, 1,285 of 1,285 M7
tracks free, IR drop 1.33% on VDD and 0.97% on VSS, and all 20 macros and
176,820 supply shapes as in A.

Faults and gaps
---------------

- ``flow/eco_cells.tcl``'s session aborted in its exit with "double free or
  corruption" after its last command (the splice had written
  ``12_eco.odb`` and printed its figures), and then hung. It was stopped,
  and ``eco_cells_report.tcl`` and ``eco_fix.tcl`` were run by hand with the
  rule's commands and environment, after which make went on from the swap
  step. B1's run of the same script had exited normally.
- The swap step's slew report parser and footprint check were moved into
  ``flow/eco_swaps.tcl`` after B2, and ``make check-flow-guards`` shows each
  stopping on a broken input (FLW-0090, FLW-0092). The hold check after the
  swaps has not been shown failing on a bad input.
- The hold floor of 3 ps is about all that B's shift SDC leaves: its worst
  hold on the flow's extraction was 3.1 ps before and after the swaps.
