Run 12: sign-off of releases 1.0 and 1.1 with the goal on resized cells
=========================================================================

A review of release 1.1 after run 11 found that the ECO's sign-off configuration bounded no
resized cell of the release. The frozen items that would see one (``netlist``, ``logic`` and
``base_layers``) must stay out for a functional change, and ``placement`` counts only moved
and removed cells. A copy of the ECO layout with one release gate, ``_10636_``, changed from
``nand2_1`` to ``nand2_2`` passed the frozen check and every goal. Commit dd9f48a adds a goal of
no resized cell, and the same copy then fails it::

    FAIL  goals        3 of 8 items passed, 0 s
            fail cells_resized: 1 (at most 0)

(The other items of that ``--only frozen,goals`` run fail only for figures that it does not
measure.)

Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 22e22d7, set up
as run 11 was. Nothing that builds a layout changed since run 11, and both layouts came out
byte for byte the same as run 11's (``final.def`` of each). It took 36 minutes, and the
``runs/signoff.csv`` that it wrote equals run 11's, so the rows of release 1.0 are still those
of run 09::

    SIGNOFF PASS bottrop_vre: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    PASS  frozen       9 of 9 items passed
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bottrop_vre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

Every project check passed on both layouts, as in run 11: floorplan and chains, clock insertion
and skew, Gray pointer skew, scan shift, four-state, capture hold and the hand-off check, with
the 1.1 pin order file equal to 1.0's, and the equivalence proof of 1.0's placed netlist. The
frozen check counted 89 cells added, 70 removed, 0 resized, 0 moved and 291 nets rerouted, and
setup and hold are +0.724 ns and +0.103 ns for 1.1 (+0.724 ns and +0.085 ns for 1.0). The other
figures are those of run 11's table.

Commit 22e22d7 is release 1.1. ``signoff run --release`` was not run on the ECO configuration.

