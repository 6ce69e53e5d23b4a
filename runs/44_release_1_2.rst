Run 44: release 1.2, the aligner mends at 80 MHz
=================================================

Run 44 is release 1.2: release 1.1's function at 12.5 ns with the lane-alignment patches of
releases 3.1 to 3.3, its bench on copies of releases 1.1 and 1.2 with the sign-off's bench check
alone, a new layout (``make al-final``) and ``make al-signoff SIGNOFF_FLAGS=--record`` in the
working tree at commit 4793527.

Why a new layout
----------------

The mends add registers in the aligner and the lane buffers' read side, which release 1.0's
layout has no spare flops for, so a functional ECO on release 1.1's database would have placed
new flops and stitched them into the chains by hand. A new layout with the grade's rules at
12.5 ns, release 1.0's constraints and outline, release 2.2's spare groups (two scan flops
each) and an inverter clock tree without memory gates took 2 min 21 s to route on 8 threads.
Release 1.1's ECO script and patches stay in the tree and still build release 1.1.

Bench
-----

``align80/tb.patch`` brings ``lane_reset_rejoin``, ``short_lane_reset``, ``core_reset_rejoin``,
``backlog_rejoin``, ``stop_after_marker`` and ``fresh_lane_rejoin`` to release 1.1's bench,
chained after base tests as at 10 ns, and ``align80/tb_drained.patch`` and
``align80/tb_second.patch`` add ``drained_rejoin`` and ``fresh_lane_second_slot``. The two first
trials of ``backlog_rejoin`` pass on release 1.1's sources at 12.5 ns, so the test has a third,
in which the late lane is reset from word 8 of one profile to word 2 of the one after the next.

==========================  ==========================================  ========================
Test                        Release 1.1's sources                       Release 1.2's sources
==========================  ==========================================  ========================
``lane_reset_rejoin``       timeout (0x00004002), then a volume ended   both trials pass
                            387 cycles late
``short_lane_reset``        ``sequence_break`` (0x00001002) before the  both trials pass
                            frame start, both trials
``core_reset_rejoin``       timeout, 4,106 cycles after the last word   done, 1024 profiles
``backlog_rejoin``          third trial: frame start skipped, volume    every trial passes
                            ended 236 cycles late
``stop_after_marker``       timeout in two trials, 69 to 78 cycles in   10 to 18 cycles
                            four (bound 40)
``fresh_lane_rejoin``       six of ten trials: frame start missed       every trial passes
``fresh_lane_second_slot``  passes (coverage only)                      every trial passes
``drained_rejoin``          not run                                     every trial passes
==========================  ==========================================  ========================

The sign-off's bench check gave ``FAIL bench 14 of 19`` on release 1.1's sources with
``align80/tb.patch`` and ``PASS bench 19 of 19`` on release 1.2's with all three patches. With
``fresh_lane_one_wait`` applied to release 1.2, every trial of ``fresh_lane_second_slot`` ends by
the timeout (0x00014002), and with ``slot_wait_live_lanes_only`` the first two trials of
``drained_rejoin`` fail and the third passes, a listed miss.

Layout and sign-off
-------------------

The layout met its plans at the first run: core_clk 2.781 ns and 0.313 ns at the clock tree
stage, setup +0.60 ns and hold +0.08 ns before the ECO stage, which added 31 hold buffers.
``make al-signoff SIGNOFF_FLAGS=--record`` then passed, beside release 3.3's sign-off and a CI
run on a host loaded to about 30::

    PASS  bench        19 of 19 items passed, 1501 s
    PASS  mutants      2 of 2 items passed, 1835 s
    PASS  faults       22 of 22 items passed, 2453 s
    SIGNOFF PASS bottrop_vre-align80: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

======================================  ====================  ====================
Figure                                  1.1 (run 12)          1.2
======================================  ====================  ====================
setup slack, func and shift, ss         +0.724 ns             +0.727 ns
hold slack, every mode, ff              +0.103 ns             +0.096 ns
power_mw on the workload                86.8                  87.01
core_clk insertion, skew at ss          2.632, 0.344 ns       2.890, 0.410 ns
lane clocks at ss, at most              1.248, 0.137 ns       1.588, 0.239 ns
clock pin slew at tt                    not recorded          143.3 ps
static drop                             0.041%, pins held     0.262%, strap ends
synthesized, placed cells               13,095, 17,861        13,142, 18,362
coverage, lines and branches            100%, 100%            100%, 100% (633, 231)
mutants                                 29 of 30, 19 of 20    27 of 30, 19 of 20
planted faults                          8 of 8                22 of 22
timer gap                               1.6 ps                1.9 ps
DRC, LVS, antennas                      0, pass, 0            0, pass, 0
======================================  ====================  ====================

Every project check passed (floorplan at 46.01% of release 1.0's core, clocks, Gray skew with a
worst spread of 0.106 ns, scan shift through all eight chains, four-state on the RTL and the
placed and routed netlists, capture hold), and the hand-off's abstract and pin order file equal
release 1.0's. The five aligner faults each fail the bench, and the eight flag faults of release
1.1 and the project-check faults are caught as in release 2.0.

The mutant check leaves two survivors beyond mutants 10 and 92, which are equivalent at the ports
as in release 1.0: mutant 28 keeps a lane's fresh flag set when it joins the group, and mutant
30 holds bit 1 of the sequence number of the profile in progress at 1 after a skip. No test was
written against them in this run, and both stay open.
