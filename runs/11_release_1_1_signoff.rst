Run 11: sign-off of releases 1.0 and 1.1 from a clean checkout
================================================================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f0f4b5a, with an
empty build folder, an empty home folder and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set,
at the flow's fixed thread counts. It rebuilt release 1.0 from synthesis to GDS and signed it off
under ``signoff/bottrop_vre.toml``, ran the timer gap of the release layout, then built release
1.1 (the patched copy, its synthesis, the changed cones, the change on a copy of 1.0's final
database, the timing repair, GDS, parasitics and picture), ran the project checks and the
hand-off on it, signed it off under ``signoff/bottrop_vre_eco1.toml`` and ran its timer gap. It
took 38 minutes, and ``runs/signoff.csv`` is the file it wrote. The rows of release 1.0 in it
are those of run 09, unchanged.

Release 1.0::

    PASS  slack        45 of 45 items passed, 119 s
    PASS  drc          3 of 3 items passed, 878 s
    PASS  faults       9 of 9 items passed, 46 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bottrop_vre: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

Release 1.1::

    PASS  equiv        6 of 6 items passed, 42 s
    PASS  bench        19 of 19 items passed, 52 s
    PASS  slack        45 of 45 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  frozen       9 of 9 items passed, 119 s
            note: placement: frozen.except allows 70 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  clocks       22 of 22 items passed, 138 s
    PASS  rtl          6 of 6 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 235 s
    PASS  lvs          11 of 11 items passed, 492 s
    PASS  drc          3 of 3 items passed, 918 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bottrop_vre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

Every project check passed on both layouts: floorplan and chains, clock insertion and skew,
Gray pointer skew at both corners, scan shift through all eight chains, four-state (on the
patched RTL for 1.1), capture hold and the hand-off check, with the 1.1 pin order file equal to
1.0's byte for byte. The equivalence proof of the placed netlist ran for release 1.0. For 1.1 the
sign-off's ``equiv`` (the ECO netlist against the copy's synthesis) and ``rtl`` (against the
patched RTL) checks passed.

Figures
-------

=======================================  ===============  ===============
Figure                                   Release 1.0      Release 1.1
=======================================  ===============  ===============
setup slack, ss, func and shift          +0.724 ns        +0.724 ns
hold slack, ff                           +0.085 ns        +0.103 ns
worst setup on the new endpoints, ss     n/a              +1.854 ns
core_clk insertion and skew, ss          2.615, 0.329 ns  2.632, 0.344 ns
Gray pointer skew, spread and longest    0.153, 0.972 ns  0.153, 0.972 ns
power at the workload                    86.8 mW          86.8 mW
synthesized, placed cells                13,082, 17,837   13,095, 17,861
core chains 4 to 7                       707, 708 x 3     709, 708 x 3
cells added, removed, resized, moved     n/a              89, 70, 0, 0
nets rerouted                            n/a              291
=======================================  ===============  ===============

The goals held: no cell moved, 89 cells added against at most 115, and 291 nets rerouted against
at most 320. The ECO's functional stage added the 32 gates and 2 flops of the edit list, 50
buffers on the new nets and 5 antenna diodes, and the repair stage 5 hold buffers, 94 cells by
our own records. The sign-off counts 89, which leaves out the 5 antenna diodes (found in run 13). The hold slack
of 1.1 is better than 1.0's because the repair stage brought every endpoint to the 0.1 ns
margin, which the release's own stage did not see as missed. The worst setup path is unchanged
(``u_lane_rx3.head_word[8]``).

The timer gap of release 1.1::

    check mode  corn     timer   signoff   gap ps  timer's worst endpoint
    setup func  slow    0.7240    0.7244     -0.4  u_lane_rx3.head_word[8]$_DFFE_PN0P_/D
    hold  func  slow    0.3655    0.3671     -1.6  u_lane_rx1.write_gray[5]$_DFFE_PN0P_/RESET_B
    hold  func  fast    0.1025    0.1025     -0.0  u_packet_port.request_depth[5]$_DFF_P_/D
    hold  shift fast    0.1032    0.1032     +0.0  u_surface_detect.profile[176]$_DFF_P_/D

The release layout read at most 1.9 ps of gap (hold at ss in func). The bench case for the
flag, and its failure on release 1.0's RTL, are recorded in run 10. Setup and hold before the
change are release 1.0's column above.

Not run or not checked
----------------------

- ``signoff run --release`` was not run on the ECO configuration.
- The ECO configuration has no planted faults of its own. The project checks that it relies on
  are the release's, with their faults caught in the release's configuration.
- The layout was the same as in the working tree's run 10: ``final.def`` and the copy's netlist
  were byte for byte equal.
