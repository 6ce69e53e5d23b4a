Run 24: the second mutant draw's survivors
==========================================

The sign-off's mutant check passes its bars at the configured draw, but run 17's probe draw with
``--seed 2`` caught 23 of 30 (bar 85%) and 15 of 20 (bar 70%) on releases 2.0 and 2.1 alike. Its
twelve survivors are in the lane receivers and lane clock muxes (11, 13, 31), the aligner (16,
25, 28, 29, 96, 103, 109) and the volume writer (90, 107). This run analyses each one and adds
directed tests. No RTL changed, and the draw and the mutant settings are as they were.

Bench changes
-------------

- Three directed tests, each in an include file beside the bench: ``lanes``
  (``tb/bottrop_lane_cases.svh``), ``align_markers`` (``tb/bottrop_align_cases.svh``) and
  ``write_sequence`` (``tb/bottrop_write_cases.svh``). The specification's section Verification
  describes each.
- The sign-off's design check allows twelve runs, and the bench already had twelve. A first try
  with the directed tests as runs of their own failed it (``fail bench/runs: 13 runs (at most
  12)``). A run can now go on with more tests (``+then=NAME,NAME``). Before each chained test the
  bench stops the head, applies both resets and returns every setting to that of a new run. The
  runs are ``+test=resets +then=lanes``, ``+test=frame_restart +then=write_sequence`` and
  ``+test=stalls +then=align_markers``. Chaining base tests after base tests (for example
  ``skew`` after ``errors``) passed unchanged, and an unknown chained name fails the run.
- The reset monitor's check that ``req_ready`` stays low for three edges after the core reset's
  release stands aside in test mode, which bypasses the reset synchronizer.
- Every base test prints what it printed before up to its end (the logs of the twelve old runs
  on release 2.0 were compared line by line), and the workload figures are unchanged on all four
  releases: volume 19,503 cycles at 12.5 ns and 24,380 at 10.0 ns, first voxel 7, ``ENFACE``
  261, ``BSCAN`` 133, ``SURFACE`` 517. The twelve runs take about 8 s of simulator wall time
  together (release 1.0 7.9 s, release 2.1 8.0 s).

Survivors
---------

Two of the twelve change no port in any mode: 16 in the aligner and 90 in the writer. Their
reasons are worked in the specification, section Bench results, and they stay survivors of the
draw. The other ten are caught by the new tests. Mutant 103 is also caught by ``write_sequence``.

.. list-table:: Survivors of the ``--seed 2`` mutant draw in the lane receivers and lane clock muxes
   :header-rows: 1
   :widths: 8 26 42 24

   * - Mutant
     - Mutated line (``mutants.csv``)
     - Why no existing run caught it
     - Run that catches it, first failure
   * - 11 (all)
     - ``rtl/sync_2ff.sv:14``: ``u_lane_rx1.u_read_gray_sync.sync[3]`` stuck at 0 (Yosys's
       ``$aldff``, pin Q, bit 3 of 6)
     - Bit 3 of lane 1's synchronized read pointer feeds only lane 1's full compare. With it at 0,
       the compare sees a false full where 17, 19, ... 31 words are stored and the synchronized
       read pointer is 15, 14, ... 8 (write pointer 32 to 39) or 47 to 40 (write pointer 0 to 7),
       and misses a true full of 32 words while the read pointer is 8 to 23 or 40 to 55. Either
       shows at the ports only through a dropped word, so lane 1 must hold 17 or more words at
       those pointer values or reach 32. In no existing run does lane 1 store more than 19 words
       at 10.0 ns or 26 at 12.5 ns (scratch monitor on the 2.0 sources, not committed). The fast
       lane case picks lanes 3 and 2 (seeds 1 and 2). The 35-word leads of lane 1 in
       ``skew`` and ``errors`` make the group wait 15 cycles at the next slot, after which the
       late lanes leave it and lane 1 drains alone, and either ending (``sequence_break`` or
       ``lane_overflow[1]``) is accepted there.
     - ``lanes``: ``lane 1 full: volume ended at cycle 4929 before the lead rose past 27 cycles,
       with at most 19 words stored, so no word may be dropped`` (2.0 and 2.1)
   * - 31 (all)
     - ``rtl/lane_rx.sv:83``: ``u_lane_rx1.write_gray[1]`` stuck at 0 in ``write_gray ==
       {~read_gray_lane[POINTER_BITS-1:POINTER_BITS-2], read_gray_lane[POINTER_BITS-3:0]}``, in
       the logic of ``u_lane_rx1.full`` (Yosys's ``$eq``, pin A, bit 1 of 6)
     - Only lane 1's full compare changes. It sees a false full with 29 words stored and the
       synchronized read pointer at 7, 15, ... 63, and with 31 stored at 6, 14, ... 62, and misses
       a true full of 32 while the read pointer is 2 to 5 modulo 8. Lane 1 must therefore hold 29
       to 32 words, which no existing run reaches (at most 19 at 10.0 ns and 26 at 12.5 ns, same
       monitor), for the reasons given for mutant 11.
     - ``lanes``: ``lane 1 full: volume ended at cycle 5104 before the lead rose past 27 cycles,
       with at most 30 words stored, so no word may be dropped`` (2.0 and 2.1)
   * - 13 (all)
     - ``rtl/clock_mux.sv:9``: ``u_lane_rx0.u_write_reset.test_mode`` stuck at 0 at pin S of
       ``u_lane_clock_mux1.u_mux``
     - Pin S is ``test_mode``, which every existing run holds at 0, so the mutant equals the
       design in all of them. With ``test_mode`` at 1 lane 1's registers stay on
       ``lane_clk[1]`` instead of ``core_clk``. That is seen at the ports only if the lane words
       are taken at core edges with the lane clock pins unused, which no run did.
     - ``lanes``: ``volume armed at cycle 130 has not ended after 1750 cycles`` (the test mode
       volume, lane clocks held low; 2.0 and 2.1)

.. list-table:: Survivors of the seed 2 draw in the lane aligner (``rtl/lane_align.sv``)
   :header-rows: 1
   :widths: 6 22 44 28

   * - Mutant
     - Mutated line (mutants.csv)
     - Why no existing run caught it
     - Run that catches it, first failure (release 2.0, ``--seed 2``)
   * - 16 (all)
     - lane_align.sv:217: ``'!flushing'`` stuck at 1, in the logic of ``start_merge``
     - Equivalent at the ports in every mode. A merge during a flush needs a valid compare of
       four equal markers in a flushing cycle. Every marker is popped while the flush flag is
       set, so the compare can be valid only in the first flushing cycle, with the markers of
       the break-up cycle. A break-up with four markers needs their compare valid and unequal
       (equal ones merge instead), and a head that is not popped keeps its word. The reason is
       added to the specification, section Bench results.
     - None. Answered by reasoning.
   * - 25 (all)
     - lane_align.sv:57: ``head_seq[3]`` bit 3 stuck at 0 in ``head_seq[j] - head_seq[i]``
       (the lane 2 and lane 3 pair)
     - The distance is read only without a group, when all four markers reach the heads in one
       cycle. With lane 3's bit 3 set and lanes 2 and 3 equal, the pair gives lane 3 as behind.
       Markers 32 apart then no longer drop on every lane, a group forms from lane 0, breaks up
       at the next slot, and the profile after is lost. The only such stimulus, the start of
       ``skew``, arms six profiles later, so a lost profile there is never checked, and its
       second profile has lane 3 behind lanes 0 and 1 as well, which the mutant leaves alone.
     - ``align_markers``: ``request 30000000 beat 0 byte 0 (column 0 x 0 y 0): expected 11,
       seen 19`` (the volume started one frame late)
   * - 28 (all)
     - lane_align.sv:296: ``skip_count[0]`` stuck at 0 in the hold input of the
       ``form_group`` branch
     - Bit 0 is cleared in every cycle that assigns no count, so the count never passes 1 and
       the break-up at the fifth skip never happens. Five skips in a row occur only in
       ``quiet``, where a lane is down, no profile can merge either way and the volume ends on
       the timeout in both. The break-up shows only where the flush discards something that a
       skip would keep, here a marker held as the one after the expected.
     - ``align_markers``: ``status 00011002 lacks bits 2000 (expected at least 2002)`` (a
       merged profile mixing lane 3's samples of p+4 with p+5, then a sequence break)
   * - 29 (all)
     - lane_align.sv:250: ``ahead[1]`` stuck at 0 in ``!ahead[lane]`` of ``pop``
     - A group lane is ahead at a skip only when its own marker carries the next number. The
       bench's marker faults cleared flags (a cleared marker is a sample at the slot) or moved
       lane 3's number back, so lane 1 never showed a forward number as a group lane.
     - ``align_markers``: ``status 00082002 lacks bits 1000 (expected at least 1002)`` (lane 1
       dropped its marker and the frame was merged whole)
   * - 96 (control)
     - lane_align.sv:242: ``flushing`` stuck at 0 in ``!flushing`` of ``form_group``
     - A marker seen during a flush forms a one-lane group, its marker is popped by the flush,
       and when the lane's next word arrives the group breaks up and the flush restarts. On
       lanes that keep running this only lengthens the flush by a few cycles, which moves no
       port. It shows when the lane falls silent after that marker: the group then waits for it
       without limit while the other lanes hold their next markers. No run stopped a lane at
       that point.
     - ``align_markers``: ``marker in a flush: volume ended 229 cycles after the ARM, expected
       4096 to 4112`` (lanes 1 and 2 overflowed, status ``00000062``)
   * - 103 (control)
     - lane_align.sv:235: ``all_markers`` inverted in ``!all_markers`` of ``disband``
     - With no group lane showing the expected number, the group must break up while not all
       four heads show markers, and wait for the compare when they do. In the existing runs
       that case arose only with four markers whose compare was already valid, where both
       forms break up. The case needs group lanes with a wrong number and a head that is not a
       marker, here a renumbered profile with lane 1's flag lost. The mutant then holds every
       head and the lanes overflow.
     - ``align_markers``: ``status 000000f2 lacks bits 2000 (expected at least 2002)``
   * - 109 (control)
     - lane_align.sv:293: ``'lane_reset == '0'`` stuck at 0, in the logic of ``skip_count``
     - The count never rises, so as for mutant 28 the break-up at the fifth skip never
       happens, and the existing runs never needed it at a port.
     - ``align_markers``: ``status 00011002 lacks bits 2000 (expected at least 2002)``

.. list-table:: Survivors of the ``--seed 2`` draw in the volume writer (``rtl/volume_write.sv``)
   :header-rows: 1
   :widths: 8 22 46 24

   * - Mutant
     - Mutated line
     - Why no existing run caught it
     - Run that catches it, first failure
   * - 107 (control)
     - ``rtl/volume_write.sv:98``: ``'state == IDLE'`` inverted, in the logic of
       ``u_volume_write.have_previous``
     - The mutant clears ``have_previous`` in every cycle outside ``IDLE``, and in ``IDLE`` the
       set branch cannot be taken because ``listening`` is low. The writer's own number check
       (``profile_last && have_previous && profile_seq != previous_seq + 1``) then never fires,
       and a merged profile whose number does not follow the previous one is taken as the next
       column instead of ending the volume with ``error`` and ``sequence_break``. The aligner
       merges a profile only when all four markers agree, so only a number that changes on all
       four lanes at once reaches this check. Every broken number in the existing runs is on
       one lane (a lost flag, the markers 32 apart and behind in ``skew``, lane resets, a lane
       35 words ahead), and the aligner reports those as a skip or an abort, which set
       ``sequence_break`` through their own terms. ``frame_restart`` restarts at 0 after 63,
       which is consecutive. The one path that reaches the check, a lost marker in the
       ``trailing_lane`` case of ``lane_resets``, accepts either a sequence break or a volume
       from the next frame start, so the mutant passes there with the second outcome.
     - ``write_sequence``: ``31 numbers skipped at profile 10 of the volume: volume ended 199
       cycles after the last word of profile 15, expected 1 to 40``, then ``status 00122002
       lacks bits 1000 (expected at least 1002)`` (release 2.0, ``runs/107.log``; 2.1 gives
       ``status 10122002``)
   * - 90 (control)
     - ``rtl/volume_write.sv:64``: ``'merge_valid && merge_start'`` inverted as the condition of
       ``end else if (merge_valid && merge_start) begin``, in the logic of
       ``u_volume_write.profile_seq``
     - Equivalent at the ports. ``profile_seq`` and ``profile_frame`` are read only in a cycle
       with ``profile_last``. The aligner loads ``merge_seq`` and ``merge_frame`` only on
       ``start_merge``, which needs it outside a profile, and its ``in_profile`` stays set up to
       the step of the last beat, so in the cycle before a last beat they still hold that
       profile's number and F. The mutant copies them in that cycle (it is never a first beat),
       the unmutated register took the same values at the first beat. A profile cut short
       never reaches a last beat. The aligner and the writer share the core reset, and
       ``test_mode`` and ``scan_en`` do not reach this logic. The sign-off's proof sees the
       writer alone with free merge inputs, so it cannot replace the mutant.
     - none possible. Scratch probe: a check of the registers against the merge outputs of the
       cycle before, at every ``profile_last``, found no difference in any of the 13 runs at
       10.0 and 12.5 ns, and fired on a planted aligner fault that reloads ``merge_seq`` at
       every beat

Figures
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 2.0, before
     - Release 2.0, after
     - Release 2.1, after
   * - ``--seed 2``, all modules (bar 85%)
     - 23 of 30
     - 29 of 30
     - 29 of 30
   * - ``--seed 2``, control (bar 70%)
     - 15 of 20
     - 19 of 20
     - 19 of 20
   * - configured draw, all modules and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (run 28)
     - 29 of 30, 19 of 20 (run 28)

The commands are ``signoff run signoff/bottrop_vre_100.toml --only mutants --seed 2`` (and the
same with ``signoff/bottrop_vre_100_eco1.toml``) in the working tree at commit c439a7c, and the
configured draw is run 28's whole sign-off. Coverage stays at 616 of 616 lines and 223 of 223
branches. The gate-level check of release 2.1 passed 24 of 24 on the synthesized and final
netlists with the new bench (``--only gatesim``, 525 s).

Checks on the tests
-------------------

- Each new case was seen to fail on its mutant with the first message in the tables, and the
  three tests passed at seeds 1 to 30 or 40 on a scratch mutant bench at 10.0 and 12.5 ns on
  the correct sources.
- The hold check of the lane fill failed on mutants 11 and 31, and the test mode volume's end
  check on mutant 13. The test mode check that ``req_ready`` rises within 5 cycles of the
  release, and the one-edge tolerance of the predicted drop edge, were never seen to fail.
- A scratch check of mutant 90's reasoning compared ``profile_seq`` and ``profile_frame`` with
  the merge outputs of the cycle before at every last beat. It found no difference in any run at
  10.0 and 12.5 ns and fired on a planted aligner fault. A scratch k-induction proof of mutant
  16's reasoning on the aligner of releases 1.0 and 2.0 passed, reached its cover statements
  and failed without its assumption on held heads. Neither is committed, and neither is taken
  as a proof of the sign-off's kind.
- The bounds of the lane fill (27 cycles without a drop, 31 with one) rest on the lags worked in
  the specification. The figure of at most 19 stored words in lane 1 in the old runs (26 at
  12.5 ns) came from a scratch monitor, not committed.

Not run
-------

- The ``--seed 2`` draw on releases 1.0 and 1.1.
- Any test written against ``--seed 3``. That draw is run once as a probe in run 27.
