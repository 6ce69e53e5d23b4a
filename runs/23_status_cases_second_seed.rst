Run 23: release 2.1's status word cases at a second seed
========================================================

Release 2.1's status word cases ran at one seed, inside ``arm_collide``, ``resets`` and
``stalls`` (run 17), and the planted ``status_arm_keeps_bad_opcode`` failed two runs. The
sign-off's design check allows twelve bench runs and the bench has twelve, so no run could be
added. Release 2.1's bench patch (``eco/status_word/tb.patch``, commit c773b64) now gathers the
cases into one task, ``status_word_cases``, which draws from the run's own random stream and is
called at the end of ``errors``, after its last check. It therefore runs at seed 1
(``+test=errors``) and seed 2 (``+test=errors +seed=2``). The cases are:

- an unknown opcode waiting behind a slice, the ``ARM`` in the next cycle and a ``STATUS`` in the
  cycle after it, which must read 0x2002 in bits 15:0 once the short volume ends;
- an unknown opcode after that volume and two ``STATUS`` reads, of which only the first reports
  ``bad_opcode``;
- an unknown opcode and then an ``ARM``, after which the volume's ``STATUS`` reads
  ``bad_opcode`` at 0;
- an unknown opcode and a core reset, with a ``STATUS`` in the first cycle after it that must read
  0x10000000.

The cases in ``arm_collide``, ``resets`` and ``stalls`` are unchanged. No RTL changed. Every
other run prints what it printed before, and so do both ``errors`` runs up to the new task (the
logs were compared line by line).

Faults
------

The sign-off's faults check of release 2.1 (``signoff run signoff/bottrop_vre_100_eco1.toml
--only faults``) passed 5 of 5 in 230 s. Each fault fails these runs (before: run 21's
sign-off; after: this run):

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail, before
     - Runs that fail, after
   * - ``status_arm_keeps_bad_opcode``
     - ``arm_collide``, ``stalls``
     - ``arm_collide``, ``errors``, ``errors`` seed 2, ``stalls``
   * - ``status_revision_0``
     - all 12
     - all 12
   * - ``status_revision_every_beat``
     - all 12
     - all 12
   * - ``status_revision_bit_27``
     - all 12
     - all 12
   * - ``registered_slice_ready``
     - ``errors``, ``errors`` seed 2, ``stalls``
     - the same three

The new first messages of the ``ARM`` fault are ``STATUS after an unknown opcode and an ARM gave
1036200a, expected frame error, bad_opcode cleared by the ARM, and 52 to 54 profiles`` (``errors``)
and the same with ``1020200a`` at seed 2. The third case catches it as well at both seeds
(``status 1022200a has unexpected bits 0008 (allowed 2002)``). Under ``registered_slice_ready``
the ``errors`` run now ends on the watchdog, since the stalled read leaves a beat owed and the
task's first request waits at the port. Its first message is unchanged.

Three scratch copies of the RTL, not committed, showed the new cases failing in both ``errors``
runs: a ``STATUS`` that does not clear ``bad_opcode``, a ``bad_opcode`` that is never set, and a
``bad_opcode`` kept through a core reset (``status 10000008 has unexpected bits 0008 (allowed
0000)``).

Other figures
-------------

- Bench check on all four releases, ``--only design,bench``: 19 of 19 items each, with the
  workload figures unchanged (volume 19,503 cycles at 12.5 ns and 24,380 at 10.0 ns, first voxel
  7, ``ENFACE`` 261, ``BSCAN`` 133, ``SURFACE`` 517).
- Release 2.1, ``--only coverage,mutants``: 616 of 616 lines, 223 of 223 branches, mutants 29 of
  30 and 19 of 20. The survivors are still mutants 10 and 92 of the configured draw.
- ``errors`` grows from 37,305 to 42,004 cycles and ``errors`` seed 2 from 37,674 to 41,394. The
  median user time of nine repeats grew by about 0.08 s a run.

Weak or not run
---------------

- Both seeds drew a ``SURFACE`` read as the slice of the first case.
- The first case's ``ARM`` is not held clear of a frame start as ``arm_volume`` does it. The run's
  last volume was a whole frame, so the next frame start is 784 and 789 profiles away at the two
  seeds, and a frame start there would stop the run with an error.
- The gate-level runs of the sign-off were not run here. They run in the whole sign-off of run
  28.
