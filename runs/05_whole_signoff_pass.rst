Run 05: whole sign-off of the 32-word-buffer layout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 6415625 rebuilt every stage from synthesis
to GDS, ran the project checks and then the whole sign-off in ``func`` and ``shift`` at every
corner. It ended in ``SIGNOFF PASS``, and ``runs/signoff.csv`` holds its 18 figures. The flow
took about 5 minutes at 8 threads and the sign-off 15 minutes, with DRC the last check to
finish.

Cause and fix
-------------

Run 04 missed the Gray pointer spread on lane 1's write pointer (0.859 ns against 0.8 ns). The
report showed data delays from 0.77 to 1.55 ns over the six bits, with the pointer register
and the first stage of one bit 85 um apart. Placing each pointer register and its first stage
bit over bit at their common centre moved the miss to lane 2 (1.040 ns), and broke the clock
limits on ``lane_clk2`` (skew 0.637 ns) and ``core_clk`` (0.703 ns). Tracing the lane 2 tree
showed every leaf buffer at the top edge of the lane region, up to 150 um from its flops. The
legalizer keeps cells of no group out of a region, so the tree builder's buffers were pushed
out. Cells that stand inside a region now join its group before each legalization, which
brought the leaves back to their flops.

While checking chains, the first-stage test was found to miss bus bits, whose names the
database writes with escaped brackets. Chain 0 had ended on
``u_lane_rx0.u_read_gray_sync.meta[5]`` since the 32-word buffers. The chain check now fails on
that stitched database, and the stitching ends chain 0 on ``u_read_gray_sync.sync[4]``.

==========================  ======================  ======================
Figure                      Run 04                  Run 05
==========================  ======================  ======================
Gray spread, worst bus, ss  0.859 ns (lane 1 write)  0.396 ns (lane 2 write)
core_clk at ss              3.229 / 0.508 ns        2.819 / 0.300 ns
Lane clocks at ss           at most 1.78 / 0.121    at most 1.760 / 0.232
Whole sign-off              not run                 PASS, 29 checks
==========================  ======================  ======================

Sign-off result
---------------

::

    PASS  slack        45 of 45 items passed, 157 s
    PASS  clocks       22 of 22 items passed, 203 s
    PASS  power        7 of 7 items passed, 208 s
    PASS  ir           2 of 2 items passed, 266 s
    PASS  lvs          11 of 11 items passed, 490 s
    PASS  drc          3 of 3 items passed, 899 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bottrop_vre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
Synthesized cells                       13,082 (4,139 registers)
Placed cells (no taps or fill)          18,059
Cell area                               227,710 um2
Utilization (cells, taps, macros)       48.0 %
Setup slack, func, ss / tt / ff         +0.533 / +2.731 / +3.680 ns
Hold slack, func, ff / tt / ss          +0.068 / +0.156 / +0.410 ns
Recovery slack, shift, ss               +0.024 ns (``core_rst_n`` through the reset bypass)
Output setup, func, ss                  +4.323 ns
Clock slew at tt                        142 ps (limit 150)
Power at 12.5 ns, workload              87.6 mW (5.1 mW clock)
Static IR drop, VDD / VSS               0.038 % / 0.041 %
Router violations, DRC markers          0, 0
Coverage, lines and branches            99.67 %, 99.55 %
Mutants caught, all and control         96.7 %, 95 %
Wire length                             1.469 m
======================================  ==============================================

The recorded ``setup_slack_ns`` (+0.024 ns) is the recovery check in ``shift``: there
``core_rst_n`` reaches every flop's reset pin through the reset synchronizers' bypass and the
reset buffer tree, under the 5.0 ns bound. The worst register path is the storage read into a
lane's head register (+0.533 ns), under the same bound.

Project checks
--------------

=======================  ======================================================================
Check                    Result
=======================  ======================================================================
Floorplan                pass; chains 4 x 327 lane flops, 707/708/708/708 core, 4,139 in all
Clock insertion, skew    core_clk 2.819 / 0.300 ns at ss, 1.004 / 0.108 ns at ff; lanes 1.143 to
                         1.760 / at most 0.232 ns at ss (limits 3.5 / 0.7 and 3.0 / 0.5)
Gray pointer skew        16 of 16 pass; worst spread 0.396 ns (lane 2 write, ss), longest bit
                         1.160 ns (limits 0.8 and 5.0)
Equivalence              the placed netlist is equivalent to the RTL with scan_en at 0
Scan shift               8 chains, 0 mismatches and 0 unknown bits
Four-state               control outputs known in every cycle from cycle 2 to 1110
=======================  ======================================================================

Open and unchecked
------------------

- Coverage left ``rtl/lane_rx.sv`` lines 106 and 107 unreached, the overflow toggle of a full
  lane buffer. No bench run fills a 32-word buffer, so ``lane_overflow`` is not exercised.
- The two surviving mutants are equivalent at the ports. Mutant 10 (``u_overflow_sync.meta``
  inverted) gives one overflow pulse two cycles after reset, before an ``ARM`` can be taken,
  and ``volume_write`` ignores overflow while idle. Mutant 92 (``hit_valid`` never reset) can
  differ only when ``test_mode`` bypasses the reset synchronizer, outside functional use.
- Global routing left 1,520 overflowed tracks (153 horizontal, 1,367 vertical), all in the
  100 um band above the lane pins. The detailed router cleared them with no violation left.
- Placed size: 18,059 cells against the planned 36,000, listed in ``signoff/pending``.
