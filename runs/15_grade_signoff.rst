Run 15: first whole sign-off of release 2.0, the 100 MHz grade
================================================================

Run 15 is ``make grade-signoff SIGNOFF_FLAGS=--record`` in the working tree at commit 81d081f,
whose sources, settings and scripts are those of bbfbac9, on the grade's sources (release 1.1's patch and
``grade100/rtl.patch``, the marker wait of 15 cycles) and settings (spare cells, lane leaves in
their regions, an inverter clock tree). It rebuilt the grade's copy, synthesis and layout, ran
the project's checks and the hand-off on it, and then the whole sign-off of
``signoff/bottrop_vre_100.toml``. It took 22 minutes::

    PASS  drc          3 of 3 items passed, 998 s
    PASS  faults       19 of 19 items passed, 190 s
    SIGNOFF PASS bottrop_vre_100: 30 passed; not applicable: frozen, rebuilt, levels, record

Record was not applicable because the run wrote the configuration's first rows of
``runs/signoff.csv``.

Clock tree of the grade
-----------------------

The spare cells arrived after run 14, and the grade's flow then stopped at the clock tree
stage, whose plan check found the core tree at 3.59 ns of insertion (plan 3.0 ns, limit
3.5 ns routed). The tree builder had built the whole core tree from one buffer family. The
spares were not the cause as such: with them deleted again from the same placement the tree
came out at 3.26 to 3.64 ns, and without spares a single flop moved by one site gave 3.07 to
3.64 ns, where the unmoved placement gave 2.15 to 2.37 ns. Which tree comes out depends on
small differences of placement. Four variants on the failing placement, timed at the tree
stage (the tree builder's own latency figures):

===============================================  ==================
Cells offered to the tree builder                Core latency (ns)
===============================================  ==================
its own choice                                   2.99 to 3.37
clkbuf_2, 4, 8, 16                               3.46 (plan check)
buf_2, 4, 8, 12, 16                              2.69 to 3.17
clkinv_4, 8, 16                                  2.30 to 2.52
clkinv_4, 8, 16 and clkbuf_4, 8, 16              2.76 to 3.24
===============================================  ==================

With the three inverters the core insertion at the plan check was 2.62, 2.81, 2.85 and 2.88 ns
on four different placements (with spares, without, with a spare flop, and run 14's). The
grade's ``CTS_BUF_LIST`` names them. Release 1.0 keeps the tree builder's choice.

Results
-------

===========================================  ===============================================
Figure                                       Run 15
===========================================  ===============================================
Setup slack at ss, func and shift            +0.274 ns (``u_packet_port.credits[2]``)
Hold slack at ff                             +0.096 ns
core_clk insertion and skew at ss            2.723 ns and 0.283 ns (``make grade-check-clocks``)
Lane clocks at ss                            at most 1.397 ns and 0.165 ns
Gray pointer skew, 16 buses and corners      worst spread 0.123 ns, longest bit 0.931 ns
Power at 10 ns, workload (estimate)          93.9 mW, 77.0 mW of it in the macros
Static IR drop                               0.044%
Synthesized cells                            13,121
Placed cells, spares included                18,588, of which 190 spare cells
Cell area                                    230,660 um2
Starting utilization against 1.0's core      46.00%
Bench at 10 ns                               12 of 12; 7, 261, 133, 517 cycles
Coverage, mutants                            100% and 100%; 29 of 30, 19 of 20
Faults                                       19 of 19 caught
DRC, LVS                                     0 markers, pass
Timer of the repair against the sign-off     within 0.6 ps (``make timer-gap``)
===========================================  ===============================================

The hand-off check passed 18 items on the 13 views, and the grade's abstract and pin order
file equal release 1.0's (135 pins with 257 shapes, 133 signal ports). The floorplan check
passed 41 items, the scan shift simulation all 8 chains (4,141 flops), and the four-state
check at 12.5 ns (review row 24). Capture hold passed at both corners: its crossing classes
are at least +0.159 ns at ff, and the reset-pin rows, which the integration notes turn into
tester timing rules, are -0.040 ns at ff for a lane reset and -0.713 ns at ss for the core
reset through the bypass (release 1.0: -0.483 ns).

Faults of the grade
-------------------

The configuration plants 19 faults, and run 15 caught each. The two faults of the grade review
(``aligner_pop_late``, ``registered_slice_ready``) and release 1.1's eight flag faults apply to
the grade's copy unchanged, since the 2.0 patch moves none of their lines, and each fails the
bench at 10 ns (``aligner_pop_late`` all twelve runs, ``registered_slice_ready`` the ``stalls``
run alone). Release 1.0's project-check faults run through the grade's targets. Two differ from
release 1.0's in substance of input only:

- ``narrow_outline`` patches ``grade100/config.mk`` to a 1.8:1 outline
  (``tests/cases/grade_narrow_outline.patch``), because the grade takes its outline from its
  own settings. A first cut that kept the area left the spare-cell stage without a grid of 19
  points, so the floorplan check never ran; the patch now keeps the width.
- ``slow_gray_bit`` makes the bit's wire 10,000 times more resistive, not 3,000. At 3,000 the
  spread of lane 0's write bus reached only 0.475 ns on a grade layout, under the 0.8 ns limit,
  and at 10,000 it reached 1.809 ns.

Closure table at 10 ns
----------------------

Worst setup slack at ss in ``func`` by path class, in ns, with the flow's extraction (``make
grade-closure``). Before is run 14's trial layout of release 1.1's sources, after is run 15's.

============================  ==========  ==========  =================================================
Class                         Before      After       Worst path after
============================  ==========  ==========  =================================================
request and slice ports       +0.250      +0.246      ``slice_ready`` to ``u_packet_port.credits[2]``
crossing bound                +0.520      +0.281      ``u_lane_rx2.storage[25][7]`` to ``head_word[7]``
core register to register     +0.626      +0.390      ``u_surface_detect.profile[393]`` to ``smooth``
macro read, half cycle        +0.646      +0.820      bank 2 ``dout0[28]`` to ``read_high``
clock gate enables            +1.810      +2.798      ``previous_seq[1]`` to the detector's hold gate
macro inputs                  +4.113      +3.541      ``read_address[4]`` to bank 0
lane register to register     +7.181      +6.975      ``u_lane_rx0.write_gray[1]`` to ``storage``
lane input                    +6.030      +6.309      ``lane_ctrl[3]`` to ``u_lane_rx3.pin_valid``
============================  ==========  ==========  =================================================

Shift mode's worst was +0.281 ns (the same crossing bound), and its recovery class through the
reset bypass +1.238 ns against +0.208 ns in run 14. Hold at ff was +0.100 ns in both modes.
The crossing bound (a 5.0 ns bound that ignores clock latency) lost 0.24 ns. We did not
look into which part of the storage read path grew, since it keeps 0.28 ns.

Not run here: the bench on other periods, gate-level simulation at any period but 10 ns, and
the four-state check at 10 ns.
