Run 41: release 3.2's layout and sign-off
=========================================

Run 41 lays out release 3.2 (release 3.1 with the aligner mend of run 40) with release 3.1's
flow and settings, ``make wm-final`` on release 3.1's build folder, and signs it off in the
working tree with ``make wm-signoff SIGNOFF_FLAGS=--record``. Two stages needed a new setting
each on this layout.

Clock tree plan
---------------

Synthesis gave 13,216 cells against 13,234 for release 3.1's sources in a scratch folder, and
the placement moved accordingly. The clock tree stage then stopped at its plan::

    clock plan: core_clk   2926 sinks, insertion 3.028 (plan 3.00), skew 0.402 (plan 0.50) ns, latest u_volume_store.u_bank1.u_macro/clk0

A trace of the tree before repair showed one clkinv_4 leaf at (1758, 1284) um driving the memory
gates of banks 1 and 2, which stand 430 um apart along the macro row. The gates' clock pins came
at 2.62 ns and the macro pins 0.39 to 0.41 ns later, behind two sdlclkp_1. In release 3.1's
placement (rebuilt in a scratch folder) every gate but those of banks 2 and 6 had its own leaf
beside it, and the tree met its plan at 2.882 ns. The leaf rule ``CTS_LEAF_BUF`` was written for
leaves of about ten registers, not for a leaf spread over two gates.

``MEMORY_GATE_LEAF_BUF`` (clock tree stage) gives every tree inverter that drives a memory gate
that master, clkinv_16 in ``widemap/config.mk``. Six leaves changed, and the plan check read
2.955 ns with 0.329 ns of skew. Upsizing every lane leaf to clkinv_8 instead, tried for the slew
below, put lane 0's skew at 0.326 ns against its plan of 0.30 ns, and was dropped.

Clock pin slew
--------------

A sign-off run of the slack, clocks, electrical and power checks on the routed layout failed on
the slew at tt::

    fail slew/func/tt_025C_1v80: 154.82 ps (at most 150), u_lane_rx3.storage[1][7]$_DFFE_PP_/CLK; 39 of 4225 pins over

The flow's extraction at ss put the worst register clock pins behind six clkinv_4 lane leaves of
16 to 20 flops over 107 to 170 um, at 0.263 to 0.287 ns, and the lane 3 leaf at 0.287 ns drives
the pin at 154.8 ps. The ECO stage's gate
step judges the slew at ss as a stand-in for tt. ``ECO_LEAF_CLOCK_SLEW`` does the same for
leaf inverters: a leaf whose clock pins see more than 0.26 ns at ss (about 140 ps at tt by this
layout's ratio) takes the next larger inverter and is kept from repair::

    clock leaf drive: 6 leaves over the slew setting
    clock drive: clkbuf_leaf_3__00622_ sky130_fd_sc_hd__clkinv_4 to sky130_fd_sc_hd__clkinv_8, 0.287 ns at ss
    eco: 11 cells changed (moved 4 resized 6 added 1), 24 nets routed again

The worst clock pin at tt fell to 144.8 ps, on a lane 0 synchronizer. Releases 1.0, 2.0 and 2.2
set neither setting, ran both stages again and kept their final DEFs (4b144d2f, 6c6e45b3,
44a1053e).

Sign-off
--------

``make wm-signoff SIGNOFF_FLAGS=--record`` passed in 36 min 22 s, final DEF bed427d7::

    PASS  bench        19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       22 of 22 items passed
    PASS  faults       28 of 28 items passed
    SIGNOFF PASS bottrop_vre_100-widemap: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

The new fault ``abort_after_first_beat`` was caught by the ``quiet`` run's ``stop_after_marker``
case. The mutant check caught 29 of 30 and 19 of 20 with release 3.1's survivors, 11 and 91, and
coverage stayed at 617 lines and 225 branches. The strap end points that
``scripts/strap_feeds.py`` writes from the new DEF equal those of the configuration. ``make
clock-tree-cells-wm`` counts 354 leaf drivers with 3.61 pF of input and 5.89 mW in the tree, and
``make power-groups-wm`` the macro clocks at 2.26 mW.

==========================================  ==================  ==================
Figure                                      3.1 (run 38)        3.2
==========================================  ==================  ==================
setup slack, func and shift, ss             +0.525 ns           +0.149 ns
hold slack, every mode, ff                  +0.092 ns           +0.095 ns
power_mw on the workload                    69.810              70.269
core_clk insertion, skew at ss              2.884, 0.302 ns     2.957, 0.312 ns
macro clock pins at ss, latest, skew        2.766, 0.252 ns     2.858, 0.309 ns
lane clocks at ss, at most                  1.492, 0.213 ns     1.463, 0.286 ns
clock pin slew at tt                        146.8 ps            144.8 ps
static drop at the strap ends, VDD, VSS     0.224%, 0.218%      0.222%, 0.217%
synthesized, placed cells                   13,225, 18,310      13,207, 18,195
global route overflow                       39 tracks, 4 tiles  35 tracks, 2 tiles
DRC, LVS, antennas                          0, pass, 0          0, pass, 0
==========================================  ==================  ==================

Every project check passed, with the hand-off's abstract and pin order file equal to release
2.0's. The worst setup path is now ``slice_ready`` into ``u_packet_port.credits[2]`` through
three full adders of the credit count, whose capture clock lands 0.32 ns before the port's
reference register. Lane 0's skew grew to 0.286 ns against 0.5 ns. Neither was worked on. The
overflow stands in two tiles at x 1,600 um, y 500 to 700 um, under the corridor, and the
detailed router cleared it with no violation.
