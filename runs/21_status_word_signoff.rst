Run 21: sign-off of release 2.1 in the working tree
===================================================

Run 21 is ``make sw-signoff SIGNOFF_FLAGS=--record`` in the working tree at commit 98f4252, on
the layout of run 20 (final DEF MD5 e3116771a02c4c2e5e943639aa006359). Two faults had to be
mended before the chain could pass on the 2.1 layout:

- The floorplan check traced ``scan_en`` through inverters named ``inv`` and ``clkinv`` only.
  Release 2.0's repair had put ``bufinv_8`` cells into the scan enable tree, so on the routed
  DEF of 2.0 and of 2.1 the check found 4,140 flops with SCE off ``scan_en``. The grade had only
  ever run it on its placed DEF. The trace now takes ``bufinv`` cells as inverters too
  (commit 4551e7f), and the placed checks of 1.0 and 2.0 still pass.
- The 2.1 database was written from LEF and DEF alone, so its vias had no resistance, and the
  hand-off check failed ``spef corners`` (1,410 kohm at tt against 1,891). The database step
  now reads the Liberty and the platform's RC settings first, and the via resistances equal
  2.0's database (mcon 9.249, via 4.5, via2 3.369, via3 0.377 and via4 0.0058 ohm). The final
  DEF is unchanged.

The chain built the GDS, the parasitics, the picture, the project's checks and the hand-off,
then ran the whole sign-off and the timer against it. It took 16 min 49 s::

    FLOORPLAN CHECK PASS
    CLOCK CHECK PASS
    SCAN SHIFT PASS
    FOUR STATE PASS
    PASS  abstract build/eco/status_word/handoff/bottrop_vre.lef equals build/grade100/handoff/bottrop_vre.lef
    PASS  pin order equals release 2.0's build/grade100/handoff/bottrop_vre_pin_order.tsv, 133 ports
    PASS  frozen       9 of 9 items passed, 103 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 75 s
    SIGNOFF PASS bottrop_vre_100-eco1: 31 passed; not applicable: rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

``--record`` wrote the configuration's 18 figures into ``runs/signoff.csv`` (commit dae21a0),
so the record check was not applicable in this run.

=====================================  ==================  ==================
Figure                                 Release 2.0 (16)    Release 2.1 (21)
=====================================  ==================  ==================
setup slack, ss                        +0.274063 ns        +0.272387 ns
hold slack, ff                         +0.096315 ns        +0.096315 ns
setup slack, ``shift``, ss             +0.410569 ns        +0.410569 ns
power at the workload                  93.8565 mW          93.8579 mW
wire length                            1,087,650 um        1,088,240 um
synthesized cells                      13,121              13,108
placed cells                           18,588              18,588
cells added, removed, moved, resized   not applicable      0, 0, 0, 0
nets rerouted                          not applicable      8
DRC markers, LVS, antennas             0, pass, 0          0, pass, 0
coverage, lines and branches           100%, 100%          100%, 100%
mutants, all and control               29 of 30, 19 of 20  29 of 30, 19 of 20
=====================================  ==================  ==================

The largest gap between the repair's timer and the sign-off is 0.6 ps (hold, ``func``, ss).
No repair was run, since no cell can be added, and the timer figures stand for the layout as
the change left it. The synthesized cell count is the patched copy's own synthesis, which the
equivalence check compares with the layout; the layout's cells are 2.0's.

Release check
-------------

With those figures committed, ``signoff run signoff/bottrop_vre_100_eco1.toml -D
release21=build/eco/status_word -D grade=build/grade100 --release --out
build/signoff_sw_release`` on the same build compared the lock and the record too, and passed
with nothing open::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre_100-eco1: 32 passed; not applicable: rebuilt, levels

Not run
-------

- The four-state check on the routed netlist of 2.1.
- A bench run of 2.1 at any period but 10.0 ns.
