Run 02: placement at SEARCH_DEPTH 48
====================================

A clean checkout of commit 634d2b4 ran ``make place``, ``make picture``, ``make equivalence``
and ``make check-floorplan`` with 8 threads for placement and 4 for synthesis. Synthesis took
about 10 s and the seven layout stages about a minute.

Results
-------

================================  ===================================
Item                              Value
================================  ===================================
Synthesized cells                 11,001 (3,522 registers)
Placed cells, without taps        14,626 (2,233 buffers, 2,194 inverters)
Tap cells                         40,234
Core, die                         3372.72 x 1686.40 um, 3393.88 x 1697.28 um
Starting utilization              46.04 %
Corridor, channel                 440.3 um, 121.7 um
WNS core_clk, ss, ideal clocks    +1.02 ns, TNS 0
WNS lane clocks                   +4.72 to +5.23 ns
Crossing bounds (5.0 ns)          +0.78 ns
Hold WNS, ff, ideal clocks        +0.093 ns
Global placement overflow         0.095 at the last iteration
Equivalence, placed vs RTL        equivalent (scan_en held at 0)
Floorplan check                   pass, chains not yet stitched
================================  ===================================

The worst core path starts at ``u_lane_rx0.u_reset_seen_sync.sync`` and ends at
``u_lane_rx2.read_next[4]``: 25 cells through the aligner's marker-slot and pop decision,
arriving at 10.32 ns against 11.34 ns required (scan flop setup 0.81 ns). The worst crossing
bound is the buffer storage read into ``head_word`` (a 16:1 mux), 0.78 ns inside its 5.0 ns
bound.

Size
----

At the end of the allowed range the block is 11,001 synthesized and 14,626 placed cells,
about 60% below the planned 36,000. The plan's own estimate for its units was 15,000 to
18,000. Nothing was padded or cut. The gap stays open in the sign-off pending list.

Not run
-------

Clock tree, routing and any timing with parasitics. Hold was not repaired at this stage.
