Run 06: lane logic inside the lane regions
==========================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 9f83dd2 rebuilt every stage and ended in
``SIGNOFF PASS`` with 29 checks. ``runs/signoff.csv`` now holds its figures.

Cause and fix
-------------

Run 05 passed, but global routing left 1,520 overflowed tracks in the band at the top of the
lane regions, and the worst setup path was a storage read into a lane's head register. Counting
the nets across that band gave about 1,700, of which about 1,200 ran from lane registers to
unnamed gates above the band. Synthesis keeps module names on registers only, so the regions
held the 327 registers of each lane but not its read multiplexer, which the placer put above
the region. Each region now also takes every gate whose inputs all come from its lane's
registers or from such gates, about 1,100 cells a lane.

At the old density of 0.3 the regions grew from 172 um to 260 um tall. Overflow fell to 28
tracks, but the core logic moved up with the regions and the core_clk tree grew two levels,
to 3.25 ns before routing against its 3.0 ns plan (3.076 ns routed). At 0.4 (195 um) the tree
came to 2.54 ns. A trial with a placement density of 0.5 as well reached 3.50 ns and was dropped,
as was one with clkbuf_16 for the trunk (3.35 ns).

=============================  ========================  ========================
Figure                         Run 05                    Run 06
=============================  ========================  ========================
Global-route overflow          1,520 tracks              22 tracks (detector)
Setup slack, func, ss          +0.533 ns                 +0.724 ns
Recovery slack, shift, ss      +0.024 ns                 +1.230 ns
Hold slack, ff                 +0.068 ns                 +0.085 ns
core_clk at ss                 2.819 / 0.300 ns          2.615 / 0.329 ns
Lane clocks at ss              at most 1.760 / 0.232     at most 1.248 / 0.137
Gray spread, worst, ss         0.396 ns                  0.153 ns
Wire length                    1.469 m                   1.062 m
Placed cells                   18,059                    17,837
=============================  ========================  ========================

Sign-off result
---------------

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bottrop_vre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
Synthesized cells                       13,082 (4,139 registers)
Placed cells (no taps or fill)          17,837
Cell area                               222,561 um2
Utilization (cells, taps, macros)       47.9 %
Setup slack, func, ss / tt / ff         +0.724 / +2.857 / +3.807 ns
Hold slack, func, ff / tt / ss          +0.085 / +0.176 / +0.407 ns
Recovery slack, shift, ss               +1.230 ns
Output setup, func, ss                  +4.368 ns
Clock slew at tt                        141 ps (limit 150)
Power at 12.5 ns, workload              86.8 mW (5.1 mW clock)
Static IR drop, VDD / VSS               0.038 % / 0.041 %
Router violations, DRC markers          0, 0
Coverage, lines and branches            99.67 %, 99.55 %
Mutants caught, all and control         96.7 %, 95 %
Wire length                             1.062 m
======================================  ==============================================

The worst setup path is still a storage read into lane 3's head register, under the 5.0 ns
crossing bound. The worst hold path is a request input into the packet port at ff.

Project checks
--------------

=======================  ======================================================================
Check                    Result
=======================  ======================================================================
Floorplan                pass; chains 4 x 327 lane flops, 707/708/708/708 core, 4,139 in all
Clock insertion, skew    core_clk 2.615 / 0.329 ns at ss, 0.957 / 0.126 ns at ff; lanes 1.136 to
                         1.248 / at most 0.137 ns at ss (limits 3.5 / 0.7 and 3.0 / 0.5)
Gray pointer skew        16 of 16 pass; worst spread 0.153 ns (lane 0 write, ss), longest bit
                         0.972 ns (limits 0.8 and 5.0)
Equivalence              the placed netlist is equivalent to the RTL with scan_en at 0
Scan shift               8 chains, 0 mismatches and 0 unknown bits
Four-state               control outputs known in every cycle from cycle 2 to 1110
=======================  ======================================================================

Open and unchecked
------------------

- The 22 overflowed tracks lie in six tiles of the surface detector's profile logic. The
  detailed router cleared them, and no trial on them was made.
- Coverage, mutants and the placed size are as in run 05: the lane buffer overflow toggle is
  not reached, the two surviving mutants are equivalent at the ports, and 17,837 placed cells
  stand against the planned 36,000.
