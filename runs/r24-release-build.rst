R24: a second clean release build at 0ce6d11
============================================

R24 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
``0ce6d11`` whose build folder began empty, the same command as R23 at the
commit that adds the sign-off configurations' ``patience = 2``. It repeats
R23 to show a second clean build of the routed ECO after the fix of its
wire procedures (``5125aa2``). Only revision A's part, with its own
checks, had ended when this record was written. Revision B's stage, views,
sign-off and own checks are not recorded here.

Revision A
----------

The command ran synthesis to detailed route, the routed ECO's four rounds,
its repair rounds, the swap ECO, fill, GDS and views in one pass, with no
stop. No OpenROAD session died: the console log and the ECO sessions' logs
hold no retry line, and no "double free". The stages took these times:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - ``eco_cells`` (plan and four rounds)
     - 4,778
   * - ``eco_fix`` (repair rounds)
     - 1,639
   * - ``eco_plan`` (swap plan)
     - 458

Each of A's 125 ``timing:`` and ``figure:`` lines equals R23's, in the same
order (R23's 95 before its stop and the 30 of its resumed command). The
repair rounds' check found 6, 2, 2 and 0 markers and rerouted 8 nets, and
the final database has setup +2.0 ps and hold +10.7 ps on clk_core. The
final DEF equals R20's byte for byte::

    80ffa2847815584db27908521bb808ce  build/qeshm_ubd/final.def

A's whole sign-off run ended as R23's did, with ``runs/signoff.csv``
rewritten with the same rows (the checkout's tree stayed clean)::

    SIGNOFF OPEN qeshm_ubd (not signed off): 25 passed; open: power, ir;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 748 s

Lock is not applicable in that checkout, since no locked copy lies beside
it. ``make own-checks`` then passed, each check with its bad case failing
as it must, and the IR check gave R23's figures::

    ir_check: VDD 1.3294 % (9.31 mV) at FILLER_852_1192 (65.502, 231.390), ... 276 feed points, 90.351 mW
    ir_check: VSS 0.9740 % (6.82 mV) at wire21261 (138.240, 217.080), ... 250 feed points, 90.351 mW
    own checks: PASS

Revision B's stage had begun on R24's ``final.odb`` when this record was
written.
It did not finish. The build folder of that checkout was lost before the
next session, so revision B's part of R24 was never run to its end, and
nothing of it is recorded.
