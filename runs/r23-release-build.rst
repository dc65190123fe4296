R23: the release build at 541f6a7
==================================

R23 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
``541f6a7`` whose build folder began empty: the first clean rebuild of both
revisions with the ECO's wire procedures fixed (``5125aa2``, see R21's
record, Cause of the abort). ``make signoff`` rebuilt revision A from the
RTL (synthesis, floorplan, scan, placement, clock trees, routing, the routed
ECO, the swap ECO, fill, GDS, abstract and timing views), ran A's whole
sign-off and ``make own-checks``, then revision B's stage on A's new
``final.odb``, B's views, B's whole sign-off and ``make own-checks-b``.
Neither revision is signed off: each ends SIGNOFF OPEN with only the power
and IR checks open, which are 'tool:' rows.

How the run went
----------------

- The checkout was cloned at ``541f6a7`` and its build folder emptied.
  ``make signoff SIGNOFF_ARGS=--record`` ran synthesis to detailed route,
  the routed ECO's plan and its four rounds (``eco_cells``), and its
  report, and had begun the routed ECO's repair rounds (``eco_fix``) when
  the end of a session stopped every run. No stage had failed, and no
  OpenROAD session had died.
- The same command, run again in the same checkout at the same commit,
  found synthesis to ``eco_cells_report`` up to date by their content
  stamps and ran everything after them: ``eco_fix`` from its start, the
  ECO's plan and swaps, fill, GDS and views, A's sign-off and own checks,
  B's stage, B's views, B's sign-off and own checks.
- Nothing was run by hand between the two commands. No OpenROAD session
  died: the logs of both commands and of every ECO session hold no line of
  the ECO sessions' retry ("died ... and is run once more") or of B's
  (``flow/retry_signal.sh``, "retry: ... died").

Revision A
----------

Every stage gave what the working tree's build gave. Detailed placement's
``7_place.def`` and detailed route's timing report equal those of the
build in the working tree (R16's route lineage, R18 onwards) byte for byte;
detailed route ended with 1 violation beside ``g_bank[9]`` on M2, as
before. The routed ECO added 158 cells, resized 30 and moved 4 (0.27%),
destroyed 249 nets and routed 421 again; its rounds left 44, 17 and 2 held
nets on markers, and its repair rounds took the full-database check from 6
markers to 0, rerouting 8 nets. A's ``final.def`` equals R20's byte for
byte (md5 ``80ffa2847815584db27908521bb808ce``), and its swap list
(``12_eco.swaps``) equals R20's. The flow's report on ``final.odb``::

    timing: final clk_core worst setup slack 2.0 ps
    timing: final clk_sched worst setup slack 132.4 ps
    timing: final clk_core worst hold slack 10.7 ps
    timing: final clk_sched worst hold slack 18.3 ps
    figure: final cells 70691

A's whole sign-off run, ``signoff run signoff/qeshm_ubd.toml --record``::

    SIGNOFF OPEN qeshm_ubd (not signed off): 25 passed; open: power, ir;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in that checkout, since no locked copy lies beside
it; ``signoff lock`` in the working tree passes. The 14 figures written to
``runs/signoff.csv`` equal the committed rows. ``make own-checks``: PASS,
each check with its bad case failing as it must, with R20's figures: clock
slew 58.0 ps at SS and 54.7 ps at TT (a grant macro's clock pin), SLVT 3.3%
(2,299 of 70,691), hold cells 6.40%, utilization 47.25%, 1,285 of 1,285 M7
tracks free, and::

    PASS ir_check: VDD 1.3294 %, VSS 0.9740 % (limit 2.0 % of 0.7 V)

Revision B
----------

B's stage began on R23's ``final.odb``: 70,691 placed standard cells, so
3,534 allowed changes. Its routed ECO added 111 cells and resized 24,
destroyed 160 nets and routed 271 again, and its rounds left 30 (12 across
changed cells), 3 and 1 held nets on markers, as B2's did. The swap step
chose the same 39 swaps as B2 (``12_eco.swaps`` equal). The count::

    figure: b cells_changed 174 of 3534 allowed (0.25% of revision A's cells)

B's ``final.def`` equals B2's, B3's and B4's byte for byte (md5
``6c4a2132dae3528538121615ed1fd114``). The views of B were written, the
slow view failing as it must when compared as the fast one.

B's whole sign-off run, ``signoff run signoff/qeshm_ubd_b.toml --record``::

    SIGNOFF OPEN qeshm_ubd_b (not signed off): 26 passed; open: power, ir;
    not applicable: lock, antenna, rebuilt, levels, faults, record

The 15 figures written to ``runs/signoff.csv`` equal the committed rows, so
the file is unchanged by the whole run. ``make own-checks-b``: PASS, each check with its bad case failing as it
must: reset, scan shift, clock slew, SLVT 3.4% (2,379 of 70,802), hold
cells 6.39%, utilization 47.27%, M7 (1,285 of 1,285 tracks free), IR drop
and the frozen layout::

    PASS ir_check: VDD 1.3294 %, VSS 0.9740 % (limit 2.0 % of 0.7 V)
    PASS frozen_layout: 20 of 20 macros and 176,820 of 176,820 supply shapes as in the reference, 0 differences

The second command ended with status 0. After it the checkout's working
tree was clean: ``runs/signoff.csv`` was rewritten with the same rows.

Release bars
------------

``signoff run --release`` ran in the working tree at ``fc13072`` on R22's
database for A and B4's for B, whose ``final.def`` files equal R23's, the
two runs side by side, each with its own ``--out``, while a CI trial ran on
the same 15 cores::

    SIGNOFF FAIL qeshm_ubd (not signed off): 26 passed; failed: gatesim, power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL qeshm_ubd_b (not signed off): 28 passed; failed: power, ir;
    not applicable: antenna, rebuilt, levels, faults

A's gate-level simulation failed one item on a time-out::

    fail final/test=misfit,seed=4: fails from seed1, seed2: no verdict after 20 minutes

The misfit run drives every channel's counters through bits 14 and 15, and
is the bench's longest; in R23's sign-off, with the machine to itself, its
four gate-level runs on the final netlist took about 11 minutes. Run again
alone, ``signoff run signoff/qeshm_ubd.toml --only gatesim`` (own
``--out``) on the same database passed::

    PASS  gatesim      24 of 24 items passed, 648 s

So every check but the two 'tool:' rows passed at the release bars on
these layouts, A's gate-level simulation in a run of its own. The misfit
run's gate-level time is about half of the command's 20-minute limit, and
a loaded machine can exceed it.

Both configurations now set ``patience = 2`` (``6cf09d5``), which the
command documents for large designs and which doubles every tool's
time-out, the gate-level runs' to 40 minutes. Under the same load as
before, A's and B's ``--release`` runs side by side while a CI trial of
``6cf09d5`` ran, on the same layouts, both runs passed everything but the
two 'tool:' rows::

    PASS  gatesim      24 of 24 items passed, 1421 s
    SIGNOFF FAIL qeshm_ubd (not signed off): 27 passed; failed: power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 1466 s
    SIGNOFF FAIL qeshm_ubd_b (not signed off): 28 passed; failed: power, ir;
    not applicable: antenna, rebuilt, levels, faults

By the times of their command and log files, A's four misfit runs took
19 min 46 s to 20 min 2 s and B's 19 min 36 s to 20 min 23 s, at or over
the old limit. The doubled limit leaves about half of it free under this
load.

Conclusion
----------

One ``make signoff`` command, stopped once by the end of a session and run
again unchanged, rebuilt both revisions from the committed files of
``541f6a7`` and gave R20's and B2's layouts byte for byte, the same
sign-off verdicts and figures, and passing own checks, with no OpenROAD
session dying. Release 1.0 is this build. The power and IR checks of both
revisions stay open as 'tool:' rows, so neither revision is signed off.
