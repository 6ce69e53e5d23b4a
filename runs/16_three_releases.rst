Run 16: clean-checkout sign-off of releases 1.0, 1.1 and 2.0
=============================================================

Run 16 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit bbfbac9, with
an empty build folder and home and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set, at the
thread counts of ``tools/tools.mk``. It rebuilt release 1.0 from synthesis to GDS, release
1.1's ECO on it and release 2.0 from its own synthesis, ran the project's checks and the
hand-off set of each, and the whole sign-off of each configuration. It took 60 minutes::

    SIGNOFF PASS bottrop_vre: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre-eco1: 30 passed; not applicable: lock, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

The lock check was not applicable in that folder, which has no locked copy beside it, and the
record check because ``--record`` wrote the figures. The file it wrote equals the committed
``runs/signoff.csv`` byte for byte. The faults checks caught 9 of 9, 8 of 8 and 19 of 19.

The three final DEFs equal the working build's:

=======  ==================================  ==============================
Release  ``final.def`` MD5                   Equal to
=======  ==================================  ==============================
1.0      4b144d2fd51953938f2ab4e655bca679    run 13
1.1      a97f6f866b517d00c3947cb8075e2c92    run 13
2.0      6c6e45b3268fad00122ef94a4750d0e5    run 15
=======  ==================================  ==============================

So releases 1.0 and 1.1 are unchanged by the grade's changes to the shared flow (the floorplan
that takes an outline, the lane leaves and tree cells behind settings that 1.0 leaves unset, and
the spare stage that it does not run), and every figure of run 15 stands for release 2.0.

``signoff run signoff/bottrop_vre_100.toml --release`` on the working build of run 15 (the
same layout) gave ``SIGNOFF PASS bottrop_vre_100: 31 passed`` with lock 3 of 3, record 20 of
20 and nothing open.

Not run: ``--release`` on the 1.0 and 1.1 configurations, which run 13 passed on the same
layouts.
