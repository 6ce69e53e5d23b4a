Run 13: the bench at core periods from 10.0 to 12.5 ns, and the open items of release 1.1
=========================================================================================

The next grade of release 1.1's function runs ``core_clk`` at 10.0 ns with the lanes
unchanged, and its bench will be held while that grade is closed. A probe ran release 1.1's
bench at 10.0 ns and four of its twelve runs failed with a watchdog on correct sources. The
bench sized its volume watchdogs and several waits at 20 core cycles a profile, which is
250 ns at 12.5 ns against a profile of 17 lane words (236.1 ns). At 10.0 ns a profile is
23.6 core cycles and at 11.0 ns 21.5, so a 1,024-profile volume outlived its watchdog. This
run changes verification only. ``rtl/``, ``flow/``, ``constraints/``, the RTL patch of
release 1.1 and both layouts are as in run 12.

Lane-paced budgets
------------------

Every wait, window and watchdog of the bench that stands for lane traffic now comes from one
function, ``profile_cycles(n)``, which allows 18 lane words a profile (the 17 words and one for
slower lanes, paused clocks and the gaps of skew changes) at the run's core period, rounded
down. At 12.5 ns it gives 20 cycles a profile for every count that the bench uses, so each
budget equals the constant that it replaces and the bench behaves there exactly as before.
At 10.0 ns it gives 25 cycles a profile.

.. list-table::
   :header-rows: 1

   * - Budget (test)
     - Paced by
     - Was
     - At 12.5 ns
     - At 10.0 ns
   * - Whole volume (``workload``)
     - lane
     - (1024 + 12) x 20 + 400
     - 21,120
     - 26,300
   * - Short volume of n profiles (``short_volume``)
     - lane
     - (n + 8) x 40 + 400
     - the same
     - (n + 8) x 50 + 400
   * - Skew sweep volume (``skew``)
     - lane
     - (3n + 8) x 20 + 400
     - the same
     - (3n + 8) x 25 + 400
   * - Random ARM point in the sweep (``skew``)
     - lane
     - 0 to 680
     - 0 to 680
     - 0 to 850
   * - Settling after the lanes start (``skew``)
     - lane
     - 6 x 20
     - 120
     - 150
   * - Skew past the buffer from profile s (``skew``)
     - lane
     - (s + 30) x 20 + 400
     - the same
     - (s + 30) x 25 + 400
   * - Error endings and lane resets (``errors``, ``lane_resets``)
     - lane
     - (s + 40) x 20 + 400
     - the same
     - (s + 40) x 25 + 400
   * - Whole volume after the error endings (``errors``)
     - lane
     - (1024 + 40) x 20
     - 21,280
     - 26,600
   * - Fast lane volume (``errors``)
     - lane
     - (s + 60) x 20 + 400
     - the same
     - (s + 60) x 25 + 400
   * - Lanes settled after the fast lane (``errors``)
     - lane
     - 200
     - 200
     - 250
   * - Slice held off for a whole volume (``arm_collide``)
     - lane
     - (1024 + 40) x 20
     - 21,280
     - 26,600
   * - Request held off for a short volume (``arm_collide``)
     - lane
     - (n + 10) x 40
     - the same
     - (n + 10) x 50
   * - Trailing lane volume (``lane_resets``)
     - lane
     - (n + 10) x 40 + 400
     - the same
     - (n + 10) x 50 + 400
   * - Frame after a lane reset (``frame_restart``)
     - lane
     - (n + 12) x 20 + 400
     - the same
     - (n + 12) x 25 + 400
   * - Lanes streaming before the first ARM (``stalls``, ``lane_resets``, ``resets``)
     - lane
     - 60, 100, 100
     - the same
     - 75, 125, 125
   * - Lane back after its reset (``resets``)
     - lane
     - 120
     - 120
     - 150
   * - Beats of a slice, STATUS beat, first voxel and slice latencies
     - core
     - cycles
     - the same
     - the same
   * - Aligner limits: leave after 4, wait 12, timeout 4096
     - core
     - cycles
     - the same
     - the same
   * - End of a volume after a fault or a stop (40)
     - core
     - cycles
     - the same
     - the same
   * - ARM placement against a frame start (70 and 2)
     - core
     - cycles
     - the same
     - the same
   * - Status windows around an event (-40, +3, +4)
     - core
     - cycles
     - the same
     - the same
   * - Random spacing of requests and ARMs
     - core
     - cycles
     - the same
     - the same

The counts in core cycles are pipeline latencies, the aligner's limits, the port cycles of the
interface specification and the end of a volume after a fault, which the RTL counts at its own
clock. The lane-side part of the status windows and of the fast lane's overflow window is
already in picoseconds. The fast lane's comment tied its 88 MHz to the core clock and now
ties it to the other lanes, since at 10 ns it is slower than the core.

At 12.5 ns every check, ``FIGURE`` line and printed figure of the twelve runs on both sources
is unchanged (the logs of both runs were compared line by line). The only new lines are the
worst-phase case at the end of ``skew``, which moves that run's last cycle from 44,128 to
45,404 (seed 1) and from 43,287 to 44,831 (seed 2). ``eco/no_surface/tb.patch`` was cut again
from the new bench, and its added and removed lines are the same as before.

Bench at three periods
----------------------

``make bench-period BENCH_SOURCES="1.0 1.1" PERIOD_NS="10.0 11.0 12.5"`` runs the sign-off's
``design`` and ``bench`` checks on a copy of each design description with that ``core_clk``
period, each into its own folder under ``build/bench_period/``.

.. list-table::
   :header-rows: 1

   * - Sources, core period
     - Before (bench of run 12)
     - After
   * - 1.0, 10.0 ns
     - 8 of 12 (workload, errors at two seeds and arm_collide fail)
     - 12 of 12
   * - 1.0, 11.0 ns
     - 8 of 12 (the same four fail)
     - 12 of 12
   * - 1.0, 12.5 ns
     - 12 of 12
     - 12 of 12
   * - 1.1, 10.0 ns
     - 8 of 12 (the same four fail)
     - 12 of 12
   * - 1.1, 11.0 ns
     - 8 of 12 (the same four fail)
     - 12 of 12
   * - 1.1, 12.5 ns
     - 12 of 12
     - 12 of 12

The four failures before were each a watchdog of the bench::

    fail run/test=workload: MISMATCH cycle 21160 (211595000): volume armed at cycle 39 has not ended after 21120 cycles
    fail run/test=errors: MISMATCH cycle 28664 (286635000): volume armed at cycle 7383 has not ended after 21280 cycles
    fail run/test=arm_collide: MISMATCH cycle 21353 (213525000): request 20000005 not accepted within 21280 cycles

After the change no run fails, so no failure is left to class as a fault of the RTL at
10 ns. The figures were the same at every period: first voxel 7, en-face 261, B-scan 133 and
surface map 517 cycles. The whole volume took 24,380 cycles from the ARM at 10.0 ns, 22,162 at
11.0 ns and 19,503 at 12.5 ns. CI runs the 10.0 ns bench of the patched copy
(``eco_bench_10ns``).

Cases for the 100 MHz grade
---------------------------

*Worst lane phase at 8 words.* A case at the end of ``skew`` stops the head and the lane
clocks, arms a volume, and restarts the lanes so that three lanes write the marker of a frame
start into their buffers 1.5 ns before a core edge and the fourth sends its marker 8 words and
12 ns later. The late marker is then written 13 core edges after the others at 10.0 ns and 10
at 12.5 ns. The review expected it to fail at 10.0 ns, since the group waits 12 cycles at a
slot. It passes at both periods on release 1.1's sources (and on release 1.0's)::

    1.1, 10.0 ns: bench: worst phase: lane 0 marker 123112 ps after the others', written 13 core edges after theirs
                  BENCH PASS
    1.1, 12.5 ns: bench: worst phase: lane 0 marker 123112 ps after the others', written 10 core edges after theirs
                  BENCH PASS

A trace of the aligner in a scratch copy of the bench shows why. The early heads show their
markers, the group stalls at the slot for 12 cycles (``wait_count`` 0 to 11) and then the late
lane leaves the group. Because every member has run empty since the last slot, the group then
waits again for that lane as a quiet one, for up to 12 more cycles. The late marker came in the
second cycle of that wait, the lane joined at the slot, and the profile was merged. The same
scratch copy, with the late phase as a plusarg, merged the profile at up to 23 edges at 10 ns
and lost it at 24 edges (230 ns, against 125 ns for 8 words and one word of phase). So the
review's case does not arise in this aligner from idle lanes. The case stays in the bench for
the grade, whose aligner is re-timed.

*Planted faults.* Two patches in ``tests/cases/`` plant faults that the grade is likely to
bring, into the patched copy (``patch -p1 -d build/eco/no_surface``):

- ``aligner_pop_late.patch`` takes each lane's pop from a register of the aligner's decision, so
  a lane pops at most every other cycle. All twelve runs fail at 10.0 ns and at 12.5 ns, for
  example ``skew`` at 10.0 ns::

      MISMATCH cycle 198 (1975000): volume started at profile -1, expected the frame start 8
      MISMATCH cycle 202 (2015000): status 000000f2 lacks bits 2000 (expected at least 2002)

- ``registered_slice_ready.patch`` frees the slice head register with a registered
  ``slice_ready``. Only ``stalls`` fails, at both periods, with a lost beat first::

      MISMATCH cycle 5275 (52754500): slice_valid fell before the beat was transferred
      BENCH FAIL: watchdog

  Every other slice read of the bench holds ``slice_ready`` high, where the registered copy
  equals the pin.

Release 1.1's open items
------------------------

*Faults in the flag logic.* The eight faults of design review row g are kept as
``tests/cases/flag_*.patch`` and listed under ``[[fault]]`` in ``signoff/bottrop_vre_eco1.toml``,
each planted in the patched copy by its build command and expected to fail ``bench``. The
sign-off of run 13 caught all eight, each first by ``workload``. In scratch runs of the bench,
seven failed all twelve runs and ``flag_at_default`` ten.

*Cells added.* The ECO placed 94 new cells: the edit list's 32 gates and 2 flops, 50 electrical
buffers, 5 hold buffers and 5 antenna diodes (its change lists). The frozen check of run 12
counted 89, which is that number without the diodes, and the same check counted run 08's 21
hold buffers. We take it that the figure counts buffers and leaves out antenna diodes and fill,
since the sign-off's help does not define it and its report lists no cells. The picture's label
now gives the two apart (89 cells and 5 antenna diodes), and the README, the integration notes
and the goal's comment say the same.

Sign-off
--------

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4df8af2, with an
empty build folder and home, only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set, and the flow's
fixed thread counts. It took 48 minutes, with a CI run beside it for the first seven. No input
of either layout changed since run 12: the commits since touch none of ``rtl/``, ``flow/``,
``constraints/``, ``tools/``, the RTL patch or the ECO's layout scripts. The ``final.def`` of
each came out byte for byte equal to the working build's, made from the same inputs on the day
of runs 11 and 12 (MD5 4b144d2fd51953938f2ab4e655bca679 for 1.0 and
a97f6f866b517d00c3947cb8075e2c92 for 1.1). Run 12 kept no hash of its own layouts, so the
match with run 12 rests on those unchanged inputs and on the figures, which equal run 12's in
every digit that its record gives. ``runs/signoff.csv`` came out unchanged::

    PASS  faults       9 of 9 items passed, 57 s
    SIGNOFF PASS bottrop_vre: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 136 s
    SIGNOFF PASS bottrop_vre-eco1: 31 passed; not applicable: rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

The figures equal run 12's: setup +0.724 ns in both releases, hold at ff +0.085 ns (1.0) and
+0.103 ns (1.1), 89 cells added, 70 removed, none resized or moved and 291 nets rerouted,
coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20, power 86.8 mW, and the
bench figures above. The bench check took 66 s of the release's run and 42 s of the ECO's
(60 s and 41 s in the working build's sign-off of run 12). Every project check passed on both
layouts as in run 12.

Then ``signoff run CONFIG --release`` ran on that build for each configuration, each into
its own folder (17 and 19 minutes). Both passed with nothing open, and the record check held
every figure against ``runs/signoff.csv``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       8 of 8 items passed, 149 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre-eco1: 32 passed; not applicable: rebuilt, levels

What was not run
----------------

- The bench at periods other than 10.0, 11.0 and 12.5 ns.
- Gate-level simulation at 10.0 ns. The sign-off runs it at 12.5 ns.
- A layout, a closure table or constraints at 10 ns (row 16 of the design review belongs to the
  grade).
- The sweep of the late lane's phase ran in a scratch copy of the bench with a plusarg that the
  committed bench does not have.
