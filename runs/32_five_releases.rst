Run 32: clean-checkout sign-off of the five releases
====================================================

Run 32 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 3a33214, with an
empty build folder and home, only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set, and the locked
limits beside the checkout, so the lock check ran. It rebuilt release 1.0 from synthesis to GDS,
release 1.1's ECO on it, release 2.0 from its own synthesis, release 2.1's change on 2.0's final
DEF and release 2.2 from its own synthesis, with the project's checks and the hand-off set of
each, in one uninterrupted call of 116 min 12 s::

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

The record check is not applicable because ``--record`` wrote the figures. The
``runs/signoff.csv`` it wrote equals the committed file, so the checkout stayed clean, and
release 2.2's rows equal those of run 31.

=======  ==============  ============  =============  ==============  ==============  =========
Release  Final DEF MD5   Equal to      Faults caught  Setup at ss     Hold at ff      power_mw
=======  ==============  ============  =============  ==============  ==============  =========
1.0      4b144d2f        run 28        9 of 9         +0.724 ns       +0.085 ns       86.76
1.1      a97f6f86        run 28        8 of 8         +0.724 ns       +0.103 ns       86.79
2.0      6c6e45b3        run 28        19 of 19       +0.274 ns       +0.096 ns       93.86
2.1      e3116771        run 28        5 of 5         +0.272 ns       +0.096 ns       93.86
2.2      44a1053e        run 31        18 of 18       +0.347 ns       +0.100 ns       70.01
=======  ==============  ============  =============  ==============  ==============  =========

Release 2.2 meets its goal of at most 72 mW with 1.99 mW to spare. Its memory clock gates,
clock tree and spare groups are those of runs 30 and 31, and every project check passed on
its layout: the floorplan check, the clock check with the macro pins, the Gray pointer skew,
the scan shift through all eight chains, the four-state checks on the RTL and the stitched
placed netlist, capture hold, and the hand-off check with the abstract and pin order file
equal to release 2.0's.

On the same build, ``signoff run signoff/bottrop_vre_100_lp.toml --release`` passed the release
bars with nothing open, the faults check and the record included::

    PASS  faults       18 of 18 items passed, 307 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre_100-lp: 31 passed; not applicable: frozen, rebuilt, levels

CI (``.ci/run`` on a clean checkout of the same commit, empty home) ran beside this sign-off
and passed, ``ci: 27 passed, 0 failed``, in 8 min 25 s.
