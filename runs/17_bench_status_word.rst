Run 17: the bench of release 2.1's status word, and a read with a toggling slice_ready
======================================================================================

Release 2.1 changes two functions of the status word. ``ARM`` clears every flag, ``bad_opcode``
included, where release 2.0 keeps ``bad_opcode`` through an ``ARM``. Bits 31:28 of every status
beat carry the revision, 4'h1, where releases 1.0, 1.1 and 2.0 read 0. Bits 27 and 15 stay
reserved, and bit 28 of every ``ENFACE``, ``BSCAN`` and ``SURFACE`` beat is still data. The
bench for these changes is a patch on release 1.1's bench patch
(``eco/status_word/tb.patch``), which make applies to release 2.1's copy. The base bench gained
one read for design review row 14, which releases 1.0, 1.1 and 2.0 also run. No RTL changed in
this run. Every bench run below is the sign-off's design and bench check at 10.0 ns unless a
period is named, run in the working tree with the base bench of commit b7045ce, the 2.1 bench
patch of commit 187751b and the faults of commit c4b40aa.

Cases of release 2.1
--------------------

All of them sit in existing runs, since the bench already has the sign-off's twelve.

- The port monitor clears its record of ``bad_opcode`` on every accepted ``ARM``, as it does
  on a ``STATUS`` and a core reset. In the first trial of ``arm_collide`` an unknown opcode
  waits behind a ``BSCAN`` and is accepted in the cycle after its last beat, and the ``ARM`` in
  the cycle after that (the bench checks both cycles). The ``STATUS`` presented in the cycle
  after the ``ARM``, held off to the end of the volume, must read 0x2002 in bits 15:0. In
  ``stalls`` the unknown opcode sent before the first ``ARM`` now expects ``bad_opcode`` at 0
  in the next ``STATUS``.
- After that volume's read-back, ``arm_collide`` sends an unknown opcode and two ``STATUS``
  requests. The first must report ``bad_opcode`` and the second must not.
- The monitor checks every status beat of every run for 4'h1 in bits 31:28 and 0 in bits 27
  and 15, and the model's status check does the same. A ``STATUS`` in the first cycle after a
  core reset (``resets``) must read 0x10000000. The ``resets`` run now ends with an unknown
  opcode, a core reset and such a ``STATUS``, so the reset of ``bad_opcode`` is checked. It
  comes last so that the run's earlier stimulus does not change.
- Bit 28 of a slice beat is compared with the model as before. The monitor also counts each
  value, and a run fails if it saw no status beat or never saw both values of bit 28. On
  release 2.1 each run saw 2 to 24 status beats, 1,568 to 11,464 slice beats with bit 28 at 0
  and 135 to 2,668 with it at 1 (``make sw-bench``).

The twelve runs took 6.1 to 8.1 s of simulation together (the sum of the simulator's wall
times over several runs), and the bench check 26 to 30 s including the build.

Release 2.0's sources against release 2.1's
-------------------------------------------

We ran the 2.1 bench on a copy with release 2.0's patches and ``eco/status_word/tb.patch`` but
without ``eco/status_word/rtl.patch`` (``signoff run signoff/bottrop_vre_100_eco1.toml -D
release21=build/sw_bench_on_20 --only design,bench``), and on the full 2.1 copy
(``build/sw_bench_on_21``, and ``make sw-bench``)::

    FAIL  bench        0 of 12 items passed, 28 s        (2.0's sources)
    PASS  bench        19 of 19 items passed, 30 s       (2.1's sources)

Every run fails on 2.0 at its first status beat. Two runs also miss the flag cleared by the
``ARM``:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0's sources (first message, and the flag case)
     - Release 2.1's
   * - every run
     - ``status beat 001e2002: expected revision 1 in bits 31:28 and 0 in bits 27 and 15``
       (from ``skew``; the other runs alike)
     - pass
   * - ``test=resets``
     - also ``STATUS after a core reset gave 00000000, expected 10000000``
     - pass
   * - ``test=arm_collide``
     - also ``STATUS after ARM gave 002a200a, expected frame error, bad_opcode cleared by the
       ARM, and 40 to 42 profiles``
     - pass
   * - ``test=stalls``
     - also ``status 0098200a has unexpected bits 0008 (allowed 2002)``
     - pass

The case of an unknown opcode after the volume passes on both sources, because that function
did not change.

Row 14: a registered slice_ready
--------------------------------

Until this run only ``stalls`` read with ``slice_ready`` toggling, so the planted
``tests/cases/registered_slice_ready.patch`` was caught by one run. The ``errors`` run now ends
with one more ``ENFACE`` read of the whole volume, with ``slice_ready`` low on a drawn 20 to 70%
of its cycles, compared with the model. The read comes after the run's last check, so the runs
of releases 1.0, 1.1 and 2.0 do not change before it, and the workload run is untouched.

.. list-table::
   :header-rows: 1

   * - Copy with the fault
     - Bench before (b030a67)
     - Bench after (b7045ce)
   * - Release 2.0 (``build/sw_fault_rsr``)
     - ``stalls`` (watchdog after ``slice_valid fell before the beat was transferred``)
     - ``errors`` (540 mismatches), ``errors`` seed 2 (828), ``stalls``
   * - Release 2.1 (``build/sw_fault/registered_slice_ready``)
     - not run
     - ``errors``, ``errors`` seed 2, ``stalls``

The first mismatch in ``errors`` is ``slice beat changed while stalled: ca9d0e0e/0 became
a18866ac/0``.

The new bench passes on every earlier release, and the figures of the workload run are those of
the last sign-offs (volume 24,380 cycles at 10.0 ns and 19,503 at 12.5 ns, first voxel 7,
``ENFACE`` 261, ``BSCAN`` 133, ``SURFACE`` 517):

.. list-table::
   :header-rows: 1

   * - Command
     - Sources and period
     - Bench check
   * - ``make bench``
     - 1.0 at 12.5 ns
     - 19 of 19
   * - ``make eco-bench``
     - 1.1 at 12.5 ns
     - 19 of 19
   * - ``make grade-bench``
     - 2.0 at 10.0 ns
     - 19 of 19
   * - ``make bench-period PERIOD_NS="10.0 11.0" BENCH_SOURCES="1.0 1.1"``
     - 1.0 and 1.1 at 10.0 and 11.0 ns
     - 19 of 19 in each of the four

Faults in the status word
-------------------------

Each fault patches ``rtl/packet_port.sv`` of release 2.1's copy after its build, and the
configuration of release 2.1 lists them, with ``registered_slice_ready``, under its faults. We
applied each to a scratch copy under ``build/sw_fault/`` and ran the bench there:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First message
   * - ``status_arm_keeps_bad_opcode``
     - ``arm_collide``, ``stalls``
     - ``STATUS after ARM gave 102a200a, expected frame error, bad_opcode cleared by the ARM``
   * - ``status_revision_0``
     - all 12
     - ``status beat 04000001: expected revision 1 in bits 31:28 and 0 in bits 27 and 15``
   * - ``status_revision_every_beat``
     - all 12
     - ``request 20000004 beat 1 byte 3 (column 7 x 7 y 0): expected 8b, seen 9b``
   * - ``status_revision_bit_27``
     - all 12
     - ``status beat 0c000001: expected revision 1 in bits 31:28 and 0 in bits 27 and 15``
   * - ``registered_slice_ready``
     - ``errors``, ``errors`` seed 2, ``stalls``
     - ``slice beat changed while stalled``

A scratch copy whose ``bad_opcode`` keeps its value through a core reset (not a committed
fault) fails ``resets`` with ``status 10000008 has unexpected bits 0008 (allowed 0000)``.
The count of bit 28 fails on its own as well. With ``status_revision_every_beat`` the workload
run prints ``slice beats with bit 28 at 0: 0, at 1: 4480``, and a scratch copy of the bench that
prints every mismatch, not the first 40, shows ``the run needs status beats and slice beats with
bit 28 at both values`` in all 12 runs.

Coverage and mutants
--------------------

``make sw-coverage`` reached 616 of 616 lines and 223 of 223 branches. ``make sw-mutants``
caught 29 of 30 and 19 of 20, with two set aside by rule. The survivors are release 2.0's:
mutant 10 (``u_lane_rx1.u_overflow_sync.meta`` inverted) and mutant 92
(``u_surface_detect.hit_valid`` never reset), both equivalent at the ports in functional use by
the reasoning of run 05. The draw placed no mutant in the new logic, so the faults above are what tests it.

An earlier form of the patch sent the unknown opcode at the start of ``resets``. That moved the
run's random draws, and mutant 17 (``'head_seq[lane] == current_seq'`` inverted in the aligner's
``trailed``), which only ``resets`` had caught, survived. With the case at the end of the run it
is caught again.

As a probe we also drew another set with ``--seed 2``. It catches 23 of 30 (the check asks for
85%) and 15 of 20 (70%) on release 2.1, and exactly the same on release 2.0 with its own bench. Its earlier
survivor in the new logic, ``u_packet_port.bad_opcode`` never reset, is caught by the case at the
end of ``resets``, and the survivors are then the same twelve on both releases. Six of the seven
in the whole draw are in the lane receivers and the aligner (a read pointer synchronizer bit, a
write pointer bit in the full test, the flush and skip logic, a bit of the sequence distance, the
pop of a lane ahead), and the seventh is ``test_mode`` stuck at 0 at a lane clock mux, which
functional use does not show. The five of the control draw are in the aligner and the volume
writer. None of them was analysed or answered with a test in this run, so they stand as a
weakness of the bench that predates release 2.1.

Not run
-------

- The sign-off's faults check, which runs in the whole sign-off of release 2.1.
- The bench on release 2.1's netlists (gatesim), and release 2.1's bench at any period but
  10.0 ns.
- The bench at other seeds. Each case runs at one seed, and the ``ARM`` fault fails two runs
  only.
- A directed case for mutant 17 of the default draw. It is caught by the random stimulus of
  ``resets`` alone, as in release 2.0.
