R21: the release build from a clean checkout
============================================

R21 is the build for release 1.0: ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout whose build folder began empty. ``make signoff`` rebuilds
revision A from the RTL (synthesis, floorplan, scan, placement, clock trees,
routing, the routed ECO, the swap ECO, fill, GDS, abstract and timing
views), runs A's whole sign-off and ``make own-checks``, then revision B's
stage on A's new ``final.odb``, B's views, B's whole sign-off and ``make
own-checks-b``. It is the build of release 1.0, at ``48d6c9a`` (the flow of
``d93c459``; the commits between change only docs and the pending list's
wording). The build spanned three sessions, each stop resumed by make in the
same checkout, and B's stage was started again with ``make b-views`` after
OpenROAD aborted inside B's routed ECO (see Faults and Cause of the abort).
Neither revision is signed off: each ends SIGNOFF OPEN with only the power
and IR checks open, which are 'tool:' rows.

How the run went
----------------

- The checkout was made at ``c619558`` with an empty build folder.
  Synthesis to detailed route ran there, and the detailed router's
  violation counts matched R18's at every iteration.
- The first try at A's routed ECO was ended by the kernel's out-of-memory
  killer while another sign-off run shared the machine, and the second was
  stopped before it ended. Neither left a stage stamp.
- The checkout was then brought to ``d93c459`` with ``git pull``. The
  commits between change B's swap step (its report parser and footprint
  check moved into procs; the swaps it writes are the same), the ECO
  sessions' retry, and docs. A third try, begun at ``6b5b2a8``, was stopped
  after three minutes to take up ``d93c459``.
- At ``d93c459``, ``make signoff SIGNOFF_ARGS=--record`` kept synthesis to
  detailed route by their content stamps and ran everything after them:
  A's routed ECO from its start, the swap ECO, fill, GDS and views, A's
  sign-off and own checks, and B's stage, which stopped in its routed ECO.
- ``make b-views`` at ``d93c459`` ran B's stage again from its routed ECO to
  its views.
- The checkout was brought to ``48d6c9a`` (docs and the pending list's
  wording), and ``make signoff SIGNOFF_ARGS=--record`` ran once more. It
  found A's stages up to date by their content stamps and B's by their
  dates, so it ran A's whole sign-off and ``make own-checks``, then B's whole
  sign-off and ``make own-checks-b``, and ended without an error.

Revision A
----------

A's ``final.def`` equals R20's byte for byte, and its swap
list (``12_eco.swaps``) equals R20's. The routed ECO's rounds left 44, 17 and
2 held nets on markers, as in R20. The flow's report on ``final.odb``::

    timing: final clk_core worst setup slack 2.0 ps
    timing: final clk_sched worst setup slack 132.4 ps
    timing: final clk_core worst hold slack 10.7 ps
    timing: final clk_sched worst hold slack 18.3 ps
    figure: final cells 70691

A's whole sign-off run, ``signoff run signoff/qeshm_ubd.toml --record``::

    SIGNOFF OPEN qeshm_ubd (not signed off): 25 passed; open: power, ir;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Lock is not applicable in a checkout outside the project's working tree,
  since no locked copy lies beside it. ``signoff lock`` in the working tree
  at ``d93c459`` gives LOCK PASS (0 of 2 locked files missing or changed).
- The 14 figures written to ``runs/signoff.csv`` equal R20's row for row
  (setup +2.041 ps, hold +10.661 ps, 48,678 synthesized cells, 60,887 um2 of
  die).
- Power and IR stay open as 'tool:' rows: "power.macro_mw: fakeram_256x64
  must be a macro of the layout, with a power above zero".

``make own-checks``: PASS, each check with its bad case failing as it must.
IR drop 1.33% on VDD (9.31 mV) and 0.97% on VSS (6.82 mV); clock slew 58.0
ps at SS (a grant macro's clock pin) and 54.7 ps at TT; SLVT 3.3% (2,299 of
70,691); hold cells 6.40% (8,799); utilization 47.25%; M7 1,285 of 1,285
tracks free; reset and scan shift.

Release bars
------------

``signoff run --release`` runs every check and allows nothing open (it
refuses ``--only``: "a release runs every check"). It ran on R20's database
for A, which is the same layout as R21's, and on B2's for B, in the working
tree at ``d93c459``::

    SIGNOFF FAIL qeshm_ubd (not signed off): 27 passed; failed: power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL qeshm_ubd_b (not signed off): 28 passed; failed: power, ir;
    not applicable: antenna, rebuilt, levels, faults

Every check passes at the release bars, lock and record included, except
the two 'tool:' rows, which a release turns from open to failed. Neither
revision can pass the release bars while the command refuses the locked
macro power of 0.

Revision B
----------

B's stage began on R21's ``final.odb`` and followed B2 round by round: its
routed ECO's rounds left 30 held nets on markers (12 across changed cells),
then 3, then 1 check marker, as B2's did. After the third round's check
session had ended, the ECO's own OpenROAD session aborted::

    figure: 12_eco check_markers 1
    eco: 1 held nets lie on router or check markers
    double free or corruption (fasttop)
    Signal 6 received
    Stack trace:
    malloc_consolidate(): unaligned fastbin chunk detected

and make stopped ``make signoff`` there (error 134). B's sign-off and own
checks did not run in R21.

B's stage was started again from its routed ECO with ``make b-views`` in the
same checkout at ``d93c459``. It ran to its end without an abort: the same
rounds and repair rounds (check markers 0 at the end), the same 39 swaps as
B2 (32 flops, 5 slew drivers, 2 data cells), 174 of the 3,534 allowed cells
changed (111 added, 63 resized, 0 moved), and a ``final.def`` equal to B2's
byte for byte, with B's GDS, abstract and timing views.

B's whole sign-off run at ``48d6c9a``, ``signoff run signoff/qeshm_ubd_b.toml
--record``::

    SIGNOFF OPEN qeshm_ubd_b (not signed off): 26 passed; open: power, ir;
    not applicable: lock, antenna, rebuilt, levels, faults, record

- Frozen passes (6 of 6 items) against A's ``final.odb`` of this build, and
  the goals pass (5 of 5), the count of changed cells among them.
- The 15 figures written to ``runs/signoff.csv`` equal B2's row for row
  (setup +1.059 ps, hold +5.646 ps, 174 cells changed).
- Lock is not applicable here for the reason given for A.

``make own-checks-b``: PASS, each check with its bad case failing as it
must. Reset and scan shift; clock slew 58.0 ps at SS; SLVT 3.4% (2,379 of
70,802); hold cells 6.39% (8,799); utilization 47.27%; M7 1,285 of 1,285
tracks free; IR drop 1.33% on VDD (9.31 mV) and 0.97% on VSS (6.82 mV); the
frozen layout, 20 of 20 macros and 176,820 of 176,820 supply shapes as in A.

Verdict
-------

Release 1.0 is this build at ``48d6c9a``. Revision A: SIGNOFF OPEN, 25
checks passed; revision B: SIGNOFF OPEN, 26 passed; in both only power and
IR are open, as 'tool:' rows in ``signoff/pending``, and both revisions' own
checks pass. Neither revision is signed off, and ``signoff run --release``
fails both on those two rows (see Release bars). The release goes on from
these databases, whose layouts equal R20's and B2's.

Faults
------

- The abort is in the session that runs ``flow/eco_cells.tcl`` itself, not
  in one of its child sessions, so the retry of ``d93c459`` (a child session
  that dies by a signal or outlasts 45 minutes is run once more) does not
  cover it. The line that the session prints next, after reading the check's
  markers, did not appear, so the heap was found corrupt between the child's
  end and that line; the corruption itself may come from any earlier step
  of the session.
- This is the second such abort in B's routed ECO, and both came after
  ``c619558``: in B2 the same session aborted at its exit, after its last
  command, and then hung in its abort handler. No run of A's routed ECO has
  aborted. The step that B's edits gained in ``c619558`` (the trees'
  dont_touch nets released to ``repair_design`` and held again) was tested
  for stale net handles in a scratch session on R21's B database:
  ``repair_design`` removed none of the 1,032 released nets (72,337 nets
  before, 72,338 after), so the nets are held again through valid handles.

Cause of the abort
------------------

The ECO's wire procedures in ``flow/eco_common.tcl`` and ``flow/eco_hold.tcl``
made each wire decoder and encoder in the class form (``[odb::dbWireDecoder]``)
and freed it with ``odb::delete_dbWireDecoder``. The class form also makes a
Tcl command, named after the object's address, that owns the object. The
delete frees the object and leaves that command. When a later decoder is
given the same address, Tcl replaces the command, the old command's deleter
frees the new decoder, and the next delete frees it a second time. Three
lines show it on this machine's OpenROAD (``tests/cases/swig_owned_delete.tcl``)::

    swig_owned_delete: decoder 1 at _70e391244f560000_p_odb__dbWireDecoder
    swig_owned_delete: decoder 2 at _70e391244f560000_p_odb__dbWireDecoder
    free(): double free detected in tcache 2
    Signal 6 received

Whether a later decoder lands on a freed one's address depends on what the
session allocated in between, which is why the abort came only in some
runs. In R21 it came between the third round's check and the next line
that the ECO's own session prints, and the only step there that makes a
decoder is ``nets_over_boxes``, which had made one in each earlier round; in
B2 it came at the session's exit.

From ``5125aa2``, every decoder and encoder is made by ``odb::new_*``, which
leaves the object unowned, so only ``odb::delete_*`` frees it.
``make check-flow-guards`` runs the three-line case in a session of its own
and expects SIGABRT, runs 2,000 decoders and encoders made by ``odb::new_*``
and freed, and expects a clean end, and scans the 48 flow and check scripts
for an object made in the class form and freed by ``odb::delete_*`` (FLW-0099,
shown stopping on the three-line case).

B3 is B's stage at ``5125aa2``, run by ``make b-signoff`` in the working tree
on R20's ``final.odb`` (whose ``final.def`` equals R21's A byte for byte). It
ran to its end without a session dying, so ``flow/retry_signal.sh`` ran
nothing again: the same four rounds as R21's (30, 3 and 1 held nets released
on markers, and 1 check marker left after the fourth, which the repair
rounds took to 0), the same 39 swaps, 174 of
the 3,534 allowed cells changed, and a ``final.def`` equal to B2's and R21's
byte for byte. Its sign-off run::

    SIGNOFF OPEN qeshm_ubd_b (not signed off): 28 passed; open: power, ir;
    not applicable: antenna, rebuilt, levels, faults

Lock passes there, and record compares B's 15 figures with its row in
``runs/signoff.csv`` and passes. ``make own-checks-b`` ends PASS with R21's
figures. One clean run cannot show that a fault that came only in some runs
is gone; the three-line case shows its mechanism, and the scan
shows that no flow or check script uses the form any more.

A's stage at ``5125aa2`` was started in the working tree with ``make
final``, whose content stamps rerun A's routed ECO from its plan. Its four
rounds ran with no session dying, and every figure line of
``flow/eco_cells.tcl`` equals R21's (46, 16, 2 and 6 check markers after the
four rounds; 44, 17 and 2 held nets released between them). Its repair
rounds, swaps and final database had not ended in that session, whose stop
ended the run during its repair rounds.

R22 is that run resumed in the next session: ``make final`` in the same
working tree at ``13edf76`` (flow as at ``5125aa2``), which reran the repair
rounds, swaps and final stage. No session died. The stages took::

    flow: eco_fix done in 2204 s
    flow: eco_plan done in 716 s
    flow: eco done in 126 s
    flow: final done in 175 s
    timing: final clk_core worst setup slack 2.0 ps
    timing: final clk_core worst hold slack 10.7 ps

The routed ECO's wires, changes and route lists equal R21's, the swap list
``12_eco.swaps`` equals R21's, and ``final.def`` equals R20's and R21's byte
for byte (MD5 ``80ffa2847815584db27908521bb808ce``). Revision A at
``5125aa2`` therefore has R20's layout, and every figure of R20 stands for
it. ``make gds abstract views``, the whole sign-off run with ``--record`` and
``make own-checks`` then ran on it in the same tree::

    SIGNOFF OPEN qeshm_ubd (not signed off): 26 passed; open: power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: PASS

The run wrote its 14 figures to ``runs/signoff.csv`` unchanged.

B4 is B's stage run again by ``make b-signoff SIGNOFF_ARGS=--record`` in the
same tree at ``5761787`` (flow as at ``5125aa2``), on R22's ``final.odb``.
No session died, so ``flow/retry_signal.sh`` ran nothing again. Its rounds
released the same held nets as B3's (30, 3 and 1), its repair rounds routed
2, 2 and 3 nets and ended with no check marker and no router violation::

    figure: 12_eco_fix check_markers 0
    figure: 12_eco_fix nets_rerouted 4
    figure: b cells_changed 174 of 3534 allowed (0.25% of revision A's cells)

B4's ``final.def`` equals B2's and B3's byte for byte (MD5
``6c4a2132dae3528538121615ed1fd114``). Its sign-off run::

    SIGNOFF OPEN qeshm_ubd_b (not signed off): 27 passed; open: power, ir;
    not applicable: antenna, rebuilt, levels, faults, record

It wrote B's 15 figures to ``runs/signoff.csv`` unchanged. ``make
own-checks-b`` on B4's ``final.odb`` was stopped by the end of a session
after its M7 track check; run again in full on the same database, every
check passed with its bad case failing as it must::

    ir_check: VDD 1.3294 % (9.31 mV) at FILLER_852_1190 (65.394, 231.390), 276 feed points, 90.360 mW
    ir_check: VSS 0.9740 % (6.82 mV) at wire21261 (138.240, 217.080), 250 feed points, 90.360 mW
    own checks: b_frozen_layout pass, bad case fails-as-it-must, listed as pending: no
    own checks: PASS

The power and ir rows were tried once more with the command at 1.6d
(``signoff run ... --only power,ir``, each with its own ``--out``), on
R22's and on B4's database. Both were refused as before::

    error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

In the next session the same two rows were tried again at 1.6d on the
same two databases (R22 and B4, own ``--out`` each), and were refused
with the same line.
They were tried a third time on R22 and B4 in the session after R23
(command still at 1.6d, own ``--out`` each), and were refused with the
same line in 216 s and 215 s.
