Run 39: clean-checkout sign-off of the seven releases
=====================================================

Run 39 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit cf0d89d, whose
sources, flow, checks and configurations are release 3.1's. The build folder and home were
empty, only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``LANG`` were
set, and the locked limits stood beside the checkout, so the lock check ran. It rebuilt release
1.0 from synthesis to GDS, release 1.1's ECO on it, release 2.0 from its own synthesis, release
2.1's change on 2.0's final DEF, and releases 2.2 and 3.1 from their own synthesis, with the
project's checks and the hand-off set of each, in one call of 175 min 34 s on a host of 15 cores.
To save time, ``make lp-final`` and ``make wm-final`` were started in the same checkout while
release 2.0 was being signed off, so the later steps of the call found those two layouts built.
CI ran beside the call for its first 16 minutes::

    SIGNOFF PASS bottrop_vre: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre-eco1: 31 passed; not applicable: rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre_100: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre_100-eco1: 31 passed; not applicable: rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre_100-lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre_100-widemap: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

The record check is not applicable because ``--record`` wrote the figures. The
``runs/signoff.csv`` it wrote differs from cf0d89d's only in 3.1's rows and equals the one that
run 38 committed (5fc01de), so 3.1's rows are those of the working tree and the other
releases' rows are unchanged.

=======  ==============  ============  =============  ==============  ==============  =========
Release  Final DEF MD5   Equal to      Faults caught  Setup at ss     Hold at ff      power_mw
=======  ==============  ============  =============  ==============  ==============  =========
1.0      4b144d2f        run 36        9 of 9         +0.724 ns       +0.085 ns       86.76
1.1      a97f6f86        run 36        8 of 8         +0.724 ns       +0.103 ns       86.79
2.0      6c6e45b3        run 36        19 of 19       +0.274 ns       +0.096 ns       93.86
2.1      e3116771        run 36        5 of 5         +0.272 ns       +0.096 ns       93.86
2.2      44a1053e        run 36        18 of 18       +0.347 ns       +0.100 ns       70.01
3.1      1077d324        run 38        27 of 27       +0.525 ns       +0.092 ns       69.81
=======  ==============  ============  =============  ==============  ==============  =========

``signoff run signoff/bottrop_vre_100_widemap.toml --release`` was first started on the same
checkout while the call above still signed off release 2.0, before that checkout had 3.1's
hand-off set or renewed record. It failed on both, which was an error of order and no fault of
the release::

    ERROR faults       26 of 27 items passed
        error moved_lef_pin: the command fails without the fault: make[2]: *** [handoff.mk:130: handoff-check] Error 1
    FAIL  record       19 of 20 items passed
        fail excepted_endpoints: 1782, recorded as 1734 (within 0.02)

Run again on the working tree of run 38 (commit 5fc01de with documents only changed, the same
final DEF 1077d324, its hand-off built and its record renewed), it passed in 25 min 30 s::

    SIGNOFF PASS bottrop_vre_100-widemap: 31 passed; not applicable: frozen, rebuilt, levels

The release run was not repeated on the clean checkout.

CI
--

``.ci/run`` on a clean checkout of commit 5fc01de (release 3.1's sources with runs 37 and 38)
with an empty home passed every step, beside the first part of the call above::

    ci: 34 passed, 0 failed

It took 16 min 20 s.

Not run
-------

Release 3.0 (commit 06eaf92) was not built again, since ``make wm-NAME`` now builds 3.1, and
its sign-off stands in runs 35 and 36.
