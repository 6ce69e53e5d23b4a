Run 37: release 3.1's bench, the two aligner faults and their mends
===================================================================

Run 37 is the bench work of release 3.1 on copies built by ``make wm-copy``, each with the
sign-off's bench check (``make wm-bench``), coverage and mutant checks in folders of their own.
The sources are release 3.0's with or without ``widemap/rtl_resets.patch`` (the mend), and the
bench is release 3.0's with ``widemap/tb_resets.patch``.

The two faults
--------------

Both faults lose an acquired frame in legal use, and both are in every release up to 3.0.

- **Marker wait after a reset.** At a slot, while every member has run empty since the last
  slot, the interface gives the marker wait to any missing lane. The aligner gave it only to a
  ``quiet`` lane, one with an empty buffer that had shown a word since its last lane reset
  (``live``). A lane fresh from a lane reset between frames, or one whose head still showed
  samples of the profile that a core reset cut, got the 2-cycle wait, so the frame start was
  skipped. A scratch probe of the unmended aligner in the core reset case showed lane 0 forming
  a group alone, and the frame start skipped one cycle later while lanes 1 and 3 showed samples.
- **Short lane reset.** A reset of three lane periods is seen by the core for 3 to 5 cycles,
  and the read side took one word a cycle only while it was seen. The words that the lane
  wrote before its reset took effect stayed, among them a leading lane's marker. The probe
  showed lane 3 holding marker q, joining the group at q, and the merge aborting at beat 13 on
  marker q+1, which ends a volume armed in the meantime with ``sequence_break``.

The mend gives the marker wait to any missing lane while the members hold no backlog, which
removes ``quiet`` and ``live``, and adds a discard to the read side: while the reset is seen it
keeps the synchronized write pointer, and after it the head stays hidden until the read pointer
reaches that pointer. On the existing bench the mended copy passed 12 of 12 runs before any new
test was written.

Tests
-----

Three directed tests cover the faults at fixed lane phases (specification, section Bench and
results of release 3.1). On the copy without the mend each fails every trial::

    fail run/test=lane_resets,then=lane_reset_rejoin: BENCH FAIL: 337 mismatches in test lane_reset_rejoin seed 1
    fail run/test=lane_resets,seed=2,lost_marker_span=8,then=short_lane_reset: BENCH FAIL: 6 mismatches in test short_lane_reset seed 2
    fail run/test=stalls,then=align_markers,core_reset_rejoin: BENCH FAIL: 2 mismatches in test core_reset_rejoin seed 1
        MISMATCH cycle 55437 (554365000): status 10004002 lacks bits 0001 (expected at least 0001)

``lane_reset_rejoin`` and ``core_reset_rejoin`` end by the timeout 4,106 cycles after the
frame's last word with 0 profiles, and the second trial of ``lane_reset_rejoin`` 482 cycles
late with 20 profiles of the next frame. ``short_lane_reset`` ends in both trials the cycle
after the ``ARM`` with 0x10001002. The other nine runs passed. With the mend all twelve passed.
Each test run alone at seeds 1 to 6, and at 11.0 and 12.5 ns, passed with the mend and failed
without it (scratch runs).

The planted faults ``slot_wait_live_lanes_only`` and ``short_reset_keeps_words`` put back one
half of the old logic each. The first failed the runs that carry the first two tests and the
second the run with ``short_lane_reset``, and the sign-off's fault check caught both (run 38).

Coverage and mutants
--------------------

Coverage stayed at 100% of lines (617) and branches (225). The default mutant draw, which moves
with the RTL, caught 28 of 30 and 19 of 20 with a new survivor, mutant 17, which inverts the
marker compare of ``trailed``. With the wider wait, a lane that trails the group matters only
while the members hold backlog, and no test had that case. ``backlog_rejoin`` now makes it:
back-to-back traffic with one lane 3 words ahead, a late lane reset across a slot, and a frame
start two profiles later that needs the long wait for the trailing lane. With the mutant applied
by hand its first trial fails::

    MISMATCH ...: status 10004002 lacks bits 0001 (expected at least 0001)
    MISMATCH ...: volume ended 4106 cycles after the last word of profile 1352, expected 1 to 60

and the mutant check then caught 29 of 30 and 19 of 20, with release 3.0's two survivors left
(``u_lane_rx1.u_overflow_sync.meta`` inverted, ``u_surface_detect.hit_valid`` never reset).

=====================================  ===========  ===========  ===========
Figure                                 3.0          3.1, first   3.1
=====================================  ===========  ===========  ===========
bench runs passing                     12 of 12     12 of 12     12 of 12
lines, branches                        607, 223     617, 225     617, 225
mutants, default draw                  29/30 19/20  28/30 19/20  29/30 19/20
bench simulation, all runs             not read     13.6 s       14.6 s
=====================================  ===========  ===========  ===========

Not checked
-----------

- The second trial of ``backlog_rejoin`` fails with mutant 17 applied by hand but passes inside
  the mutant check, which starts from a random state, and so does the existing
  ``trailing_lane`` case of ``lane_resets`` at seed 2. The cause was not found. Only the first
  trial catches the mutant there.
- That the leading lane never runs empty in ``backlog_rejoin`` rests on how its pin times are
  built. No trace of the aligner was taken.
- The second and third mutant draws were not run on release 3.1.
