Run 22: clean-checkout sign-off of releases 1.0, 1.1, 2.0 and 2.1
=================================================================

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit db34b57, with an
empty build folder and home and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set, at the
thread counts of ``tools/tools.mk``. It rebuilt release 1.0 from synthesis to GDS, release
1.1's ECO on it, release 2.0 from its own synthesis and release 2.1's change on 2.0's final
DEF, with the project's checks and the hand-off set of each.

The first call ran for 60 minutes. Releases 1.0 and 1.1 signed off, and release 2.0's whole
sign-off passed every check but ``faults``, whose copies of the project ran out of disk space
(``[Errno 28] No space left on device``) while a release check and a CI run shared the disk
with old build folders. Fifteen of its 19 faults could not be planted, and the check failed::

    SIGNOFF PASS bottrop_vre: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre-eco1: 30 passed; not applicable: lock, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    FAIL  faults       4 of 19 items passed, 94 s
            error slow_gray_bit: the project could not be copied: [Errno 28] No space left on device
    SIGNOFF FAIL bottrop_vre_100 (not signed off): 28 passed; failed: faults

We removed old build folders of earlier runs outside the project (about 42 GB) and ran the rest of
the chain in the same checkout, ``make grade-signoff SIGNOFF_FLAGS=--record`` and then ``make
sw-signoff SIGNOFF_FLAGS=--record``. Make found every stage of 2.0 up to date and redid only
the sign-off, then built and signed off 2.1::

    PASS  faults       19 of 19 items passed, 142 s
    SIGNOFF PASS bottrop_vre_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    PASS  faults       5 of 5 items passed, 85 s
    SIGNOFF PASS bottrop_vre_100-eco1: 30 passed; not applicable: lock, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

The two calls took 60 min, 17 min and 18 min.

The lock check was not applicable in that folder, which has no locked copy beside it, and the
record check because ``--record`` wrote the figures. The ``runs/signoff.csv`` that the four
sign-offs wrote equals the committed one byte for byte, 2.1's rows included (written by run
21), so the checkout stayed clean. The faults checks caught 9 of 9, 8 of 8, 19 of 19 and 5 of
5.

The final DEFs:

=======  ==================================  ==============================
Release  ``final.def`` MD5                   Equal to
=======  ==================================  ==============================
1.0      4b144d2fd51953938f2ab4e655bca679    run 16
1.1      a97f6f866b517d00c3947cb8075e2c92    run 16
2.0      6c6e45b3268fad00122ef94a4750d0e5    run 16
2.1      e3116771a02c4c2e5e943639aa006359    run 21
=======  ==================================  ==============================

So the new synthesis stop, the floorplan check's trace and the bench changes leave the three
earlier layouts as they were, and every figure of runs 16 and 21 stands.

On a second clean checkout of the same commit, with an empty build folder and home, ``.ci/run``
gave ``ci: 20 passed, 0 failed`` in 11 min 45 s, beside this run and the release check of run
21.

Not run: ``--release`` on the 1.0, 1.1 and 2.0 configurations, whose layouts are run 16's, and
a single uninterrupted call of ``make signoff``.
