Run 33: release 3.0's sources, bench and planted faults
=======================================================

Run 33 is the function of release 3.0 on its copy in ``build/widemap`` (release 2.2's copy with
``widemap/rtl.patch`` and ``widemap/tb.patch``). It was run on the first sources (commit
b55d7e4 with the bench of 2744307) and again on the sources with the map's own read register
(commit 64e0f60, run 34), with the sign-off's design, bench, coverage and mutants checks and
with the planted faults, each on a copy of its own with one patch of ``tests/cases``.

Bench
-----

On both sources the design check passed 14 of 14 items and the bench 19 of 19, twelve runs of
twelve::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 95 s
    figures: bench_volume_cycles=24380 bench_first_voxel_cycles=6 bench_enface_cycles=261
             bench_bscan_cycles=133 bench_surface_cycles=261

The bench of release 2.2 without ``widemap/tb.patch`` fails 7 of its 12 runs on release 3.0's
first sources, each on the SURFACE latency alone (``first beat 6 and last beat 261 cycles after
acceptance, expected 7 and 517``), which is the change that release 3.0 makes. The same patched
bench fails 8 of 12 runs on release 2.2's copy on that latency, and the workload run also on
``SURFACE took 517 cycles, limit 262``. The runs that pass there read the map untimed only.

The new case ``surface_words`` runs after ``write_sequence`` in the ``frame_restart`` run. It
writes a whole volume whose four entries in every map word differ pairwise, reads it back with
32 B-scans and a timed SURFACE, then writes a shorter volume of 4m+3 profiles, which ends inside
a word, and checks that the entries after it keep the first volume's values. The case fails its
own set-up check when two entries of a word are equal (921 such entries in a deliberately bad
set-up) or when the short volume ends on a word boundary. The chained run grew from 0.45 s to
0.85 s, and the twelve runs take about 10.5 s together.

Planted faults
--------------

==========================  =======================================================  ===========
Fault                       Change                                                   Runs passed
==========================  =======================================================  ===========
``map_mask_all_ones``       write mask of all ones                                   0 of 12
``map_mask_wrong_byte``     mask one-hot at byte 3 - x[1:0]                          0 of 12
``map_bytes_swapped``       entries 4t+2 and 4t+3 swapped in each beat               0 of 12
``map_read_wrong_step``     map read address from the stored step                    0 of 12
``map_register_late``       map read register enabled one cycle late (from 64e0f60)  0 of 12
``map_gate_stuck_enabled``  the map's clock gate enabled on every edge               0 of 12
==========================  =======================================================  ===========

With a mask of all ones, ``surface_words`` alone reads beat 0 as four copies of entry 3 and
counts 1,536 mismatches. The gate stuck enabled changes no port and is caught only by the
wrapper's assertion::

    %Error: sram_256x32.sv:30: Assertion failed in bottrop_vre_tb.dut.u_volume_store.u_surface_map

Release 2.2's ``map_gate_stuck_0`` names the second port of the 1024 x 8 and does not apply to
release 3.0. ``bank_gate_any_read`` and ``bank_gate_late`` apply with a fuzz of 2, because their
context holds 2.2's map selects, and land on the same lines.

Coverage and mutants
--------------------

Coverage reached 607 of 607 lines and 223 of 223 branches on the first sources, and passed again
on 64e0f60 (``make wm-coverage``). The default mutant draw caught 29 of 30 and 19 of 20 on both,
and its two survivors are release 2.2's (``u_lane_rx1.u_overflow_sync.meta`` inverted,
``u_surface_detect.hit_valid`` never reset). Nine mutants were set aside by the sign-off's rule
for RAM idle pins and scan mode. A draw without the ``[[inserted]]`` entry that holds
``scan_en`` at 0 also kept the inverted SCE of ``u_rotate_gate`` as a survivor, which is why the
configuration carries that entry as 2.2's does. The second draw (seed 2) left 2.2's survivors 16
and 90. The third draw (seed 3), run on the first sources as a probe, caught 27 of 30 and 18 of
20, and its survivors (``credits[1]`` inverted in ``read_room``, ``beat_valid``, ``merge_abort``
and ``profile_frame`` never reset, ``ahead[0]`` stuck at 0) lie in logic that release 3.0 does
not change. No mutant of any draw survived in the map's write, read, mask or gate logic.
