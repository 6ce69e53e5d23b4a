Run 38: release 3.1's layout, the read gate ECO and the drop along the straps
=============================================================================

Run 38 lays out release 3.1 (release 3.0 with the two aligner mends of run 37) with release
3.0's flow and settings, ``make wm-final`` on a new build, and signs it off in the working tree
with ``make wm-signoff``. The same run measures the drop with the met5 straps fed at their ends,
on release 2.0's layout as well.

First layout
------------

Synthesis gave 13,225 cells against 13,207, and every stage ran as for 3.0. The routed layout
closed timing with more margin than 3.0's (setup +0.525 ns at ss, hold +0.092 ns at ff), but
the first sign-off failed its clock check::

    FAIL  clocks       20 of 22 items passed
        fail slew/func/tt_025C_1v80: 178.71 ps (at most 150), u_slice_read.g_read[0].read_byte[2]$_DFF_P_/CLK; 8 of 4225 pins over

The eight pins are byte 0 of the read register, behind its own clock gate with no tree. The
placer had spread the byte from x 1118 to 1217 um, because each flop sits near its bank data
over the half cycle, and the gate (sdlclkp_2 after timing repair) drove the 8 pins and about
130 um of wire, 0.323 ns of slew at ss. In 3.0 the bytes lay closer, and the worst pin read
133.1 ps at tt. The slews at ss of every gate's pins on this layout, from the flow's extraction:

===============================================  ==============  =====  =================
Gate                                             Master          Pins   Slew at ss (ns)
===============================================  ==============  =====  =================
``u_slice_read.g_read[0].u_gate``                sdlclkp_2       8      0.323
``u_volume_store.u_surface_map.u_clock_gate``    sdlclkp_1       1      0.272
``u_surface_detect.g_fill[12].u_gate``           sdlclkp_1       1      0.271
``u_slice_read.g_read[2].u_gate``                sdlclkp_4       8      0.252
===============================================  ==============  =====  =================

Only the first is over at tt. The ECO stage therefore takes ``ECO_GATE_CLOCK_SLEW`` (0.28 ns at
ss in ``widemap/config.mk``): a gate over it takes the next larger master of its family and is
kept from repair. A first try at 0.25 ns stopped the stage, because ``g_read[2]``'s gate is
already sdlclkp_4 and read 0.252 ns, which is 139 ps at tt and passes. At 0.28 ns the stage
changed 11 cells and routed 26 nets again::

    clock gate drive: u_slice_read.g_read\[0\].u_gate.u_gate sky130_fd_sc_hd__sdlclkp_2 to sky130_fd_sc_hd__sdlclkp_4, 0.323 ns at ss
    eco: 11 cells changed (added 9 moved 1 resized 1), 26 nets routed again

Nine of the cells are the hold buffers that the stage added on this layout in any case. The
gate's byte fell below 0.239 ns at ss, and the worst clock pin at tt is now a lane 1 leaf at
146.8 ps. Releases 1.0, 2.0 and 2.2 set nothing, ran the new stage with ``clock gate drive: 0
gates over the slew setting``, and kept their final DEFs (4b144d2f, 6c6e45b3, 44a1053e).

Drop along the straps
---------------------

The met5 straps run west to east over the core (62 a net, 3,389 um long), and met5 is the kit's
top layer, so the chip can join them only at their ends. The sign-off's drop check of 3.0 held
every met5 pin shape at the supply. ``scripts/strap_feeds.py`` writes the strap ends from the
routed DEF as the sign-off's feed points, and 3.1's configuration feeds each strap at both ends.
The same points ran on release 2.0's layout (93.9 mW, the most of any release) in scratch copies
of its configuration, ``--only ir``:

===================================  ===============  ===============  ===============
Feed                                 2.0, ``VDD``     2.0, ``VSS``     3.1, ``VDD``
===================================  ===============  ===============  ===============
every met5 pin shape (the old way)   0.0407%          0.0436%
both ends of every strap             0.283% (5.1 mV)  0.278% (5.0 mV)  0.224% (4.0 mV)
west ends alone                      1.051%           1.069% (19 mV)
===================================  ===============  ===============  ===============

3.1's ``VSS`` reads 0.218%. The integration notes now give the block 0.5% a rail and the chip
2.5% up to the strap ends, where the chip's share was 2.9% with the block's drop taken at its
pins. The scratch configurations were not committed.

Sign-off
--------

``make wm-signoff`` on the working tree (commits 9aee942 to 5f0c53c, before the bench case of
run 37's last part) passed every check but the record, in 32 min::

    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 124 points of power.sources; VSS at the 124 points of power.sources
    PASS  faults       27 of 27 items passed
    FAIL  record       19 of 20 items passed
        fail excepted_endpoints: 1782, recorded as 1734 (within 0.02)

The 48 more excepted endpoints are the reset pins of the 28 discard flops in place of the four
``live`` flops, under the timing of ``core_rst_n``. After run 37's last bench case (commit
cf0d89d), ``make wm-signoff SIGNOFF_FLAGS=--record`` on the working tree renewed 3.1's 18 rows of
``runs/signoff.csv`` in 31 min, with the layout unchanged (final DEF 1077d324)::

    PASS  mutants      2 of 2 items passed
    PASS  faults       27 of 27 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bottrop_vre_100-widemap: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

The layout flow's timer differs from the sign-off's by 0.4 ps at most. ``make power-groups-wm``
puts the tree cells at 5.38 mW against release 2.2's 5.70 mW and the macro clocks at 2.26 mW,
and ``make clock-tree-cells-wm`` counts 328 leaf drivers with 3.27 pF of input against 2.2's 371
and 3.75 pF.

==========================================  ==================  ==================
Figure                                      3.0 (run 35)        3.1
==========================================  ==================  ==================
setup slack, func and shift, ss             +0.344 ns           +0.525 ns
hold slack, every mode, ff                  +0.091 ns           +0.092 ns
power_mw on the workload                    69.844              69.810
core_clk insertion, skew at ss              2.881, 0.385 ns     2.884, 0.302 ns
macro clock pins at ss, latest, skew        2.639, 0.334 ns     2.766, 0.252 ns
lane clocks at ss, at most                  1.382, 0.101 ns     1.492, 0.213 ns
clock pin slew at tt                        133.1 ps            146.8 ps
static drop                                 0.031% (pins)       0.224% (strap ends)
synthesized, placed cells                   13,207, 18,197      13,225, 18,310
global route overflow                       30 tracks, 3 tiles  39 tracks, 4 tiles
DRC, LVS, antennas                          0, pass, 0          0, pass, 0
==========================================  ==================  ==================

Every project check passed, with the hand-off's abstract and pin order file equal to release
2.0's. Lane 0's clock skew at ss grew from 0.101 to 0.213 ns and its insertion to 1.492 ns,
within 0.5 and 3.0 ns. The clock pin slew keeps 3.2 ps to its limit. Neither was worked on.
