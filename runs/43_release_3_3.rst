Run 43: release 3.3, a lane fresh from a reset while the members hold backlog
=============================================================================

Run 43 is release 3.3: its bench cases on copies of releases 3.2 and 3.3 with the sign-off's
bench check alone, a new layout with release 3.2's flow and settings (``make wm-final``), and
``make wm-signoff SIGNOFF_FLAGS=--record`` in the working tree at commit 4793527.

The fault
---------

Release 3.1 gave a missing lane the marker wait while every member had run empty since the last
slot, which was meant to cover a lane fresh from a reset. In a stream without idle words a
leading member keeps its lead as backlog, so the members never all run empty. A lane reset that
cut the lane's marker of a volume's last profile then left the lane the 2-cycle wait at the next
frame start whenever it trailed the last of the others by more than about two words. The frame
start was skipped and an armed volume waited a whole frame.

The mend gives a lane fresh from a lane or core reset the marker wait at each slot until it
joins. A reset can cut the lane's marker of the first slot after it, so the lane keeps the wait
for a second slot that runs out, and no more, which bounds the members' extra backlog at two
marker waits (about 22 words). A lane held in reset is outside the group's wait altogether.

Tests
-----

Three directed tests, each chained after a base test so that the bench still runs twelve times.
None uses a fork: a ``fork ... join_none`` that kept task variables made the simulator build the
testbench top as a class of its own, and the C++ build took 25 to 34 minutes against about 2.5.

=============================  ===========================  =====================================
Test                           Run                          What it catches
=============================  ===========================  =====================================
``fresh_lane_rejoin``          ``frame_restart`` then       the fault above, ten trials at 1 to 8
                               ``surface_words``            words, eight with backlog, two drained
``fresh_lane_second_slot``     ``skew`` at seed 2           a reset that cuts only the lane's
                                                            marker while the members are drained,
                                                            then a frame start with backlog where
                                                            the lane trails by 6 to 8 words
``drained_rejoin``             ``errors``                   a lane that left by a clock stall and
                                                            shows samples at a slot where every
                                                            member has run empty
=============================  ===========================  =====================================

``lanes`` leaves a process running that takes words from the lane model at every core edge, so
no test can follow it in its run. The first chains after it failed on every source.

Results of the sign-off's bench check (full twelve runs, one copy each):

=========================================  ==========================  =========================
Copy                                       Result                      Failing test
=========================================  ==========================  =========================
3.2                                        fail, 17 of 19              ``fresh_lane_rejoin``,
                                                                       ``fresh_lane_second_slot``
3.3                                        pass, 19 of 19
3.3 with ``fresh_lane_short_wait``         caught in the sign-off      (faults check)
3.3 with ``fresh_lane_one_wait``           fail, 18 of 19              ``fresh_lane_second_slot``
3.3 with ``slot_wait_live_lanes_only``     fail, 18 of 19              ``drained_rejoin``
=========================================  ==========================  =========================

On release 3.2's sources nine trials of ``fresh_lane_rejoin`` fail, with the volume left armed
and ended by the timeout after the frame::

    MISMATCH ...: status 10004002 lacks bits 0001
    bench: lane 1 reset over its last marker, 1 words behind, members with backlog: ...

The tenth (drained, 8 words, lane phase 5 ns later) passes on 3.2 and stays in as coverage.
Every trial of ``fresh_lane_second_slot`` fails on 3.2 and with the single-slot fault
(0x10014002, the volume ended about 4,106 cycles late), and passes on 3.3 (0x10012002, a frame
of 12 profiles). ``drained_rejoin`` fails with the quiet-lane fault in its first two trials
(timeout, and a volume ended 499 cycles late), and its third passes with it, a listed miss. Run
with the current bench before these tests, the quiet-lane fault had passed all twelve runs on
3.3, because the reset cases now get the wait as fresh lanes.

Layout and sign-off
-------------------

``make wm-final`` laid out release 3.3 on release 3.2's flow and settings in 2 min 16 s. The
clock tree stage met its plans (core_clk 2.945 ns and 0.172 ns, lanes at most 1.385 ns and
0.056 ns), and the ECO stage gave one core leaf the next larger inverter::

    clock drive: clkbuf_leaf_20_core_clk sky130_fd_sc_hd__clkinv_4 to sky130_fd_sc_hd__clkinv_8, 0.296 ns at ss
    eco: 2 cells changed (resized 1 added 1), 4 nets routed again

The first ``make wm-signoff SIGNOFF_FLAGS=--record`` ran beside release 1.2's sign-off and a CI
run, and the host ran out of memory during its faults check, which stopped it after every other
group had passed. The second, alone, passed every group but one, and ended in SIGNOFF FAIL::

    PASS  bench        19 of 19 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 1108 s
    FAIL  faults       29 of 30 items passed, 2832 s
            fail narrow_outline: the command exited with 2 and did not print 'FLOORPLAN CHECK FAIL'
    SIGNOFF FAIL bottrop_vre_100-widemap (not signed off): 29 passed; failed: faults
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

======================================  ==================  ==================
Figure                                  3.2 (run 41)        3.3
======================================  ==================  ==================
setup slack, func and shift, ss         +0.149 ns           +0.348 ns
hold slack, every mode, ff              +0.095 ns           +0.083 ns
power_mw on the workload                70.269              70.137
core_clk insertion, skew at ss          2.957, 0.312 ns     2.985, 0.324 ns
macro clock pins at ss, latest, skew    2.858, 0.309 ns     2.830, 0.275 ns
lane clocks at ss, at most              1.463, 0.286 ns     1.355, 0.060 ns
clock pin slew at tt                    144.8 ps            132.6 ps
static drop at the strap ends           0.222%              0.223%
synthesized, placed cells               13,207, 18,195      13,223, 18,539
coverage, lines and branches            100%, 100%          99.7%, 99.6% (626 of 628, 228 of 229)
mutants                                 29 of 30, 19 of 20  27 of 30, 19 of 20
planted faults                          28 of 28            29 of 30
timer gap                               0.7 ps              2.5 ps, run by hand
global route overflow                   35 tracks, 2 tiles  18 tracks, 2 tiles
DRC, LVS, antennas                      0, pass, 0          0, pass, 0
======================================  ==================  ==================

Every project check passed (floorplan at 45.82% of release 1.0's core, clocks, Gray skew with a
worst spread of 0.146 ns, scan shift through all eight chains, four-state on the RTL and the
placed and routed netlists, capture hold), and the hand-off's abstract and pin order file equal
release 2.0's. The worst setup path is no longer the ``slice_ready`` input of release 3.2 but a
path into the surface detector's smoothing registers (``u_surface_detect.smooth[38][8]``) at
+0.348 ns.

The mutant check leaves mutants 17 and 29 beside 11 and 91. Mutant 17 (a trailing lane's marker
compare inverted) had been caught by ``backlog_rejoin``'s first trial, whose reset lane now gets
the wait as a fresh lane, and mutant 29 holds bit 1 of the sequence number taken at a skip at
1. Coverage leaves two lines and one branch of the copy unreached. No test was written against
these in this run.

The missed fault
----------------

``narrow_outline`` makes the core 1.8:1 and must fail the floorplan check. On release 3.3 the
flow stops earlier, in detailed placement of the taller floorplan::

    [WARNING DPL-0005] Overlap check failed (3).
     spare_g02_nand2_0 (sky130_fd_sc_hd__nand2_2) overlaps spare_g01_sdfrtp_1 (sky130_fd_sc_hd__sdfrtp_1)
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Two cell clusters of that placement lie so close that the spare stage seats groups g01 and g02
on each other. The same fault passed on release 3.2's netlist (run 41) and on release 1.2 (run
44). The spare stage does not keep groups apart, and that is not mended here. The item stands in
``signoff/pending``, and release 3.3 is not signed off.
