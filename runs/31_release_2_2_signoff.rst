Run 31: release 2.2's sign-off in the working tree
==================================================

Run 31 is ``make lp-signoff SIGNOFF_FLAGS=--record`` in the working tree at commit f8c0c8c,
on the final layout of run 30 (``build/lowpower/pnr/final.def``, MD5 44a1053e), after ``make
handoff`` and ``make grade-handoff`` had built the hand-off sets of releases 1.0 and 2.0. It ran
the project's checks and the hand-off on release 2.2 and then the whole sign-off of
``signoff/bottrop_vre_100_lp.toml``.

First call
----------

Every check passed but ``faults``, which passed 7 of 18::

    ERROR faults       7 of 18 items passed, 296 s
            error swapped_phy_pins: the command fails without the fault: make[3]: ***
            [grade100/grade.mk:31: build/lowpower/design.json] Error 1
    SIGNOFF FAIL bottrop_vre_100-lp (not signed off): 29 passed; failed: faults

The faults check runs each fault's command with make in a copy of the project. Release 2.2
reaches the sign-off through a sub-make that overrides the grade's variables, and those
overrides travel in ``MAKEFLAGS`` to the fault's own make. There the inherited patch list was
taken as the grade's, release 2.1's and 2.2's patches were added to it again, and the copy's
patches failed, so every fault whose command calls an ``lp-`` rule failed on the clean copy
already. The fix (d1fdbbb) runs the sign-off without make's variables and lists release 2.2's
patches and base hand-off folder on their own.

The faults check alone on the same build (``--only faults``) then passed 17 of 18. The narrow
outline fault stopped the spare stage before the floorplan check could print its verdict::

    Error: spare_groups.tcl, 259 spare groups: no room for the group of the cluster at
    (1419.935978956998, 94.90107410795972) um

On the taller outline one cluster lay wholly inside the lane regions, where no group may
stand. Such a cluster now takes the nearest cell with room of the whole design (1af9e33), which
leaves the layout's own groups where they were (same final DEF). The third call passed 18 of
18.

Results
-------

=====================================  ===================================================
Figure                                 Run 31
=====================================  ===================================================
``power_mw``, workload at 10 ns        70.014 mW (goal at most 72.0)
Setup slack at ss, func and shift      +0.347 ns
Hold slack at ff                       +0.100 ns
core_clk insertion and skew at ss      2.880 ns and 0.327 ns, macro pins counted
Macro clock pins at ss                 latest 2.689 ns, 0.295 ns of skew
Lane clocks at ss                      at most 1.371 ns and 0.056 ns
Clock pin slew at tt                   132.4 ps
Gray pointer skew, 16 buses, ss, ff    16 of 16; worst spread 0.132 ns, longest 0.963 ns
Static IR drop                         0.031%
Synthesized cells, placed cells        13,137 and 18,227
Cell area, utilization                 226,996 um2, 48.0% with taps and macros
Bench at 10 ns                         12 of 12; 7, 261, 133, 517 cycles
Coverage, mutants                      100% and 100%; 29 of 30, 19 of 20
Faults                                 18 of 18 (third call)
DRC, LVS, antennas                     0 markers, pass, 0
Timer of the repair against sign-off   within 1.2 ps
=====================================  ===================================================

The project's checks passed: the floorplan check (4,175 scan flops on eight chains, 31 clock
gates with SCE on scan_en and 10 memory gates with SCE tied and scan_en into their enables),
the clock check, the Gray pointer skew at ss and ff, the scan shift through all eight chains
with no SRAM clock edge in shift, the four-state check on the RTL and on the stitched placed
netlist, and capture hold. The hand-off check passed, and the abstract and pin order file
equal release 2.0's. ``--record`` wrote release 2.2's 18 rows into ``runs/signoff.csv``.

Not run here: ``signoff run --release`` (run 32 gives it).
