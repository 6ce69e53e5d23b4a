Run 29: release 2.2's memory clock gates on the bench
=====================================================

Run 29 builds release 2.2's patched copy (``make lp-copy``: release 2.1's copy with
``lowpower/rtl.patch``) and runs the locked bench, coverage and mutants on it through the
sign-off, before any layout. The patch puts a ``clock_gate`` in front of each of the ten macro
clock pins, enabled by the port's select and shut while ``scan_en`` is 1, and each SRAM wrapper
asserts that the enable at its gate's input equals the port's select.

Bench
-----

``make lp-bench`` (``build/signoff_lp_bench``) passed every run at 10 ns with release 2.1's
counts::

    PASS  bench        19 of 19 items passed, 61 s
    figures: bench_volume_cycles=24380 bench_first_voxel_cycles=7 bench_enface_cycles=261
             bench_bscan_cycles=133 bench_surface_cycles=517

The bench is locked for the release, and nothing it found needed a row in ``tb/pending``.

Planted gate faults
-------------------

Each fault was applied to a copy of its own and benched with ``make LP_DIR=build/faults/NAME
lp-bench``. The first runs had the assertion on the wrapper's enable input. A fault in the
wrapper's own enable term would have passed it, so the assertion was moved onto the enable where
it enters the gate (``gate_enable``), and the four faults were run again on that patch:

===========================  =====================================  ==========  ======================
Fault                        Change                                 Bench runs  First failure
                                                                    passed
===========================  =====================================  ==========  ======================
``bank_gate_stuck_enabled``  bank 3's gate enabled on every edge    0 of 12     ``sram_512x32.sv:30``
                                                                                in ``u_bank3``
``bank_gate_any_read``       every bank's gate opened by any        0 of 12     ``sram_512x32.sv:30``
                             bank's read
``bank_gate_late``           every bank's gate enabled one cycle    0 of 12     ``sram_512x32.sv:30``
                             after its select
``map_gate_stuck_0``         the map's port 1 enable stuck at 0     0 of 12     ``sram_1024x8.sv:44``
===========================  =====================================  ==========  ======================

The first two change nothing at the ports, so only the assertions catch them. The sign-off
configuration plants all four as ``[[fault]]`` entries.

Coverage and mutants
--------------------

The coverage and mutant checks of the sign-off run in ``build/signoff_lp_nofaults`` (run 31)
passed with 616 of 616 lines and 223 of 223 branches, and the default draw on the copy caught 29
of 30 and 19 of 20. Its survivors are the two of every earlier release
(``u_lane_rx1.u_overflow_sync.meta`` inverted, ``u_surface_detect.hit_valid`` never reset),
renumbered 12 and 92 by the new lines. Two mutants of the new logic were set aside by the
sign-off's rule and redrawn: an inverted SCE in a clock gate, and ``!scan_en`` stuck at 1 in the
map's port 0 enable, which shows only in shift. Mutant 5, ``!scan_en`` stuck at 0 in bank 6's
enable, was caught by ``frame_restart``.

The second draw, ``--only mutants --seed 2`` on the same copy
(``build/signoff_lp_mutants_seed2``), caught 29 of 30 and 19 of 20 with the survivors of
releases 2.0 and 2.1, 16 in the aligner and 90 in the volume writer, and set aside three
mutants by the same rule. The third draw was not run on the 2.2 copy.
