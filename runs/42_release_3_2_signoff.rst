Run 42: clean-checkout sign-off with release 3.2
================================================

Run 42 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7af8ca1, release
3.2's, with an empty build folder and home, only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``LANG`` set, and the locked limits beside the checkout. It rebuilt releases
1.0, 1.1, 2.0, 2.1, 2.2 and 3.2 with the project's checks and hand-off sets and signed each off,
in one call of 179 min 33 s on a host of 15 cores. CI ran beside it for 19 minutes, and the
``--release`` run of 3.2 below for 29::

    SIGNOFF PASS bottrop_vre: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS bottrop_vre-eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS bottrop_vre_100: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS bottrop_vre_100-eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS bottrop_vre_100-lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS bottrop_vre_100-widemap: 30 passed; not applicable: frozen, rebuilt, levels, record

Each call was followed by ``TIMER GAP PASS``. The ``runs/signoff.csv`` it wrote equals the one
committed with run 41 (9488a34), so 3.2's rows repeat those of the working tree and the other
releases' rows are unchanged.

=======  ==============  ============  =============  ==============  ==============  =========
Release  Final DEF MD5   Equal to      Faults caught  Setup at ss     Hold at ff      power_mw
=======  ==============  ============  =============  ==============  ==============  =========
1.0      4b144d2f        run 39        9 of 9         +0.724 ns       +0.085 ns       86.76
1.1      a97f6f86        run 39        8 of 8         +0.724 ns       +0.103 ns       86.79
2.0      6c6e45b3        run 39        19 of 19       +0.274 ns       +0.096 ns       93.86
2.1      e3116771        run 39        5 of 5         +0.272 ns       +0.096 ns       93.86
2.2      44a1053e        run 39        18 of 18       +0.347 ns       +0.100 ns       70.01
3.2      bed427d7        run 41        28 of 28       +0.149 ns       +0.095 ns       70.27
=======  ==============  ============  =============  ==============  ==============  =========

``signoff run signoff/bottrop_vre_100_widemap.toml --release`` ran on the working tree of run 41
(commit 9488a34 with its hand-off built and its record renewed) and passed in 28 min 33 s::

    PASS  faults       28 of 28 items passed
    SIGNOFF PASS bottrop_vre_100-widemap: 31 passed; not applicable: frozen, rebuilt, levels

The release run was not repeated on the clean checkout. ``.ci/run`` on a clean checkout of
9488a34 with an empty home passed 34 of 34 steps (``ci: 34 passed, 0 failed``) in 19 min 5 s
beside this call. Its longest steps were release 3.2's bench (391 s) and mutants (274 s).
