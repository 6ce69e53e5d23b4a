Run 40: release 3.2's bench, a member lost before the first beat
================================================================

Run 40 is the bench work of release 3.2 on copies built by ``make wm-copy``, each with the
sign-off's bench check (``make wm-bench``) in a folder of its own. The sources are release 3.1's
with or without ``widemap/rtl_stop.patch`` (the mend), and the bench is release 3.1's with
``widemap/tb_stop.patch``.

The fault
---------

``lane_align`` registered ``merge_abort`` only while ``beat_count`` was not 0. A member that
leaves a merged profile before its first beat (a lane that stops right after its marker, found
by the 4-cycle stall limit, or lost words that bring the next marker where beat 0 is due) cut
the merge without a report. While armed, a cut frame start left the volume waiting for the
timeout. While acquiring, the break came only at the next slot, when the profile after it was
passed unmerged, so the end came as late as the next profile. The fault is in every release up
to 3.1.

The mend registers every abort. ``surface_detect`` only clears its own profile state on an
abort, and ``volume_write`` ends an armed or acquiring volume with ``sequence_break``, which is
what *BOTTROP-VRE interface*, section Volume, asks for a profile cut short. On release 3.1's
bench the mended copy passed 12 of 12 runs before the new test was written.

Test
----

``stop_after_marker`` runs after ``backlog_rejoin`` in the ``quiet`` run. Each of its six trials
lets all four markers of a profile reach the aligner and then stops one lane: it sends idle
words, its clock stops, or it loses the profile's samples so that its next marker comes on the
next edge. Three trials cut the frame start of an armed volume, three a profile inside an
acquiring one, with idle gaps of up to 29 words between profiles and 29 words after the cut
profile. Each trial checks that ``req_ready`` rises within 40 core cycles of the lane edge on
which the bench drives the first unsent or lost word (one lane period before the edge that
samples it), the status word (``error``, ``sequence_break`` and the profile count, nothing
else), the columns read back against the model, and the next volume.

On the copy without the mend every trial fails (``build/wm_old_so``)::

    bench: lane 3 sends idle words after its marker of the frame start while armed (sequence 37, marker spread 6481 ps): req_ready rose 4104 cycles after the lane edge of the first unsent word
    MISMATCH cycle 57249 (572485000): status 10004002 lacks bits 1000 (expected at least 1002)
    bench: lane 0 sends idle words after its marker of profile 714 of the volume (sequence 13, marker spread 50244 ps): req_ready rose 86 cycles after the lane edge of the first unsent word
    fail run/test=quiet,then=backlog_rejoin,stop_after_marker: BENCH FAIL: 8 mismatches in test stop_after_marker seed 1

=====  =========  ====  ============  ===================  ===================  ============
Trial  State      Lane  Stop          Profile              Without the mend     With it
=====  =========  ====  ============  ===================  ===================  ============
0      armed      3     idle words    frame start, seq 37  4104, 0x10004002     14, 0x10001002
1      armed      1     clock stops   frame start          4100, 0x10004002     11
2      armed      2     samples lost  frame start          96                   11
3      acquiring  3     clock stops   6 of the volume      80                   16
4      acquiring  1     samples lost  2 of the volume      95                   16
5      acquiring  0     idle words    714 of the volume    86                   17, 0x12CA1002
=====  =========  ====  ============  ===================  ===================  ============

The figures are core cycles from the fault edge to ``req_ready``. Without the mend the random
draws differ after the first timeout, so trials 3 and 4 cut other profiles than with it. The
other eleven runs passed on both copies. The case alone passed at seeds 1 to 6 at 10.0, 11.0
and 12.5 ns with the mend, at 10 to 19 cycles, and failed every trial without it (scratch runs,
not kept). It adds about 1.2 s to its run, which now ends at 1.138 ms of simulated time against
the bench's 1.5 ms watchdog.

The planted fault ``abort_after_first_beat`` puts the old condition back, and the sign-off's
fault check must see the bench fail on it (run 41).

Not covered
-----------

A marker is written into the lane buffer at the lane edge after the one that samples it. A lane
clock that stops between the two edges leaves the marker in the input register, and the
aligner sees a lane that went quiet before the profile. In a scratch run with the mend this
ended an armed volume by the timeout (0x10004002, about 4,101 cycles after the stop) and an
acquiring one with ``sequence_break`` 33 to 38 cycles after the edge of word 1. The
clock-stop trials therefore stop the clock two edges after the marker. The first outcome
conflicts with the specification's rule that a lane that stops inside a profile ends the volume
with ``sequence_break``, and it stays open.
