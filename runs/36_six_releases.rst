Run 36: clean-checkout sign-off of the six releases
===================================================

Run 36 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e65ccb2, whose
sources, flow, checks and configurations are those of release 3.0's commit 06eaf92 (the commits
between change only the run records and documents). The build folder and home were empty, only
``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``LANG`` were set, and the locked limits
stood beside the checkout, so the lock check ran. It rebuilt release 1.0 from synthesis to GDS,
release 1.1's ECO on it, release 2.0 from its own synthesis, release 2.1's change on 2.0's final
DEF, and releases 2.2 and 3.0 from their own synthesis, with the project's checks and the
hand-off set of each, in one uninterrupted call of 304 min 23 s on a host of 15 cores, with the second
checkout below and three CI runs beside it for most of that time::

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
``runs/signoff.csv`` it wrote equals the committed file, so the checkout stayed clean, and
release 3.0's rows equal those of run 35.

=======  ==============  ============  =============  ==============  ==============  =========
Release  Final DEF MD5   Equal to      Faults caught  Setup at ss     Hold at ff      power_mw
=======  ==============  ============  =============  ==============  ==============  =========
1.0      4b144d2f        run 32        9 of 9         +0.724 ns       +0.085 ns       86.76
1.1      a97f6f86        run 32        8 of 8         +0.724 ns       +0.103 ns       86.79
2.0      6c6e45b3        run 32        19 of 19       +0.274 ns       +0.096 ns       93.86
2.1      e3116771        run 32        5 of 5         +0.272 ns       +0.096 ns       93.86
2.2      44a1053e        run 32        18 of 18       +0.347 ns       +0.100 ns       70.01
3.0      16dada33        run 35        25 of 25       +0.344 ns       +0.091 ns       69.84
=======  ==============  ============  =============  ==============  ==============  =========

Release 3.0 meets its goals: SURFACE in 261 cycles against at most 262, and power_mw 69.84
against at most 72.0. Its memory clock gates, read register, tree and spare groups are those of
runs 34 and 35, and every project check passed on its layout: the floorplan check with the map's
orientation, the clock check with the nine macro clock pins, the Gray pointer skew, the scan
shift through all eight chains with no SRAM clock edge in shift, the four-state checks on the
RTL, the stitched placed netlist and the routed netlist, capture hold, and the hand-off check
with the abstract and pin order file equal to release 2.0's.

Second checkout, release bars
-----------------------------

Beside this call, a second clean checkout of the same commit, with an empty home of its own,
ran ``make wm-signoff`` alone. It stopped after release 3.0's hand-off check had passed, at the
comparison with release 2.0's set, which that checkout did not hold yet::

    FAIL  no release 2.0 hand-off file build/grade100/handoff/bottrop_vre.lef

Each release's hand-off target compares with an earlier release's folder, and ``make signoff``
builds them in order, so the whole call is not affected. The README and the integration notes
now say that ``make handoff grade-handoff`` runs first. On that checkout ``make handoff
grade-handoff`` then passed in 14 min 37 s, and ``make wm-signoff`` passed in 48 min 9 s,
with release 3.0's final DEF at 16dada33 and nothing recorded::

    PASS  faults       25 of 25 items passed, 818 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre_100-widemap: 31 passed; not applicable: frozen, rebuilt, levels

and ``signoff run signoff/bottrop_vre_100_widemap.toml --release`` passed the release bars with
nothing open::

    PASS  faults       25 of 25 items passed, 670 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre_100-widemap: 31 passed; not applicable: frozen, rebuilt, levels

CI
--

``.ci/run`` ran on four further clean checkouts of e65ccb2, each with an empty home of its own,
and passed each time with ``ci: 34 passed, 0 failed``: in 19 min 7 s beside this call's
layout and sign-off of release 2.0, in 20 min 19 s beside its synthesis, layout and first checks
of release 3.0, in 17 min 2 s beside its last sign-off checks of release 3.0, and in
16 min 59 s alone on the idle host after it (156 min of user time). The longest lane is release
3.0's (1,018 s of steps alone), with ``make wm-mutants`` its longest step.
