Run 01: first placement of the full RTL
=======================================

The first pass through synthesis, floorplan, scan swap, pins, macros, grid and placement ran
on the working tree before the RTL was first committed, with SEARCH_DEPTH = 40. The aligner
was still being edited during the run, so its figures are indicative only.

Results
-------

================================  ===================================
Item                              Value
================================  ===================================
Synthesized cells                 10,359 (3,373 registers)
Placed cells, without taps        13,639
Core, die                         3367.20 x 1683.68 um, 3388.36 x 1694.56 um
Starting utilization              46.02 %
WNS core_clk, ss, ideal clocks    +1.46 ns
WNS lane clocks                   +4.44 to +5.15 ns
================================  ===================================

The worst core path ran from a lane head register through the aligner's pop decision into
another lane's read pointer. In an earlier pass of the same run it was about 30 cells deep and
arrived at 10.1 ns from ``u_reset_seen_sync.sync``.

Decision
--------

Timing is well inside the target of about -0.6 ns, so no RTL change was needed for speed. The
size is a quarter of the planned 36,000 cells. Each searched sample costs about 64 cells, so
SEARCH_DEPTH was set to 48, the end of the allowed range nearest the plan. A lane-region
density of 0.5 overflowed the lane-pin corner in a scratch global route (1,153 tracks), so the
regions run at 0.3.
