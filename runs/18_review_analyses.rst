Run 18: spare placement, synchronizer settling and the storage read bound of release 2.0
=========================================================================================

Run 18 reads release 2.0's routed layout (run 15, final DEF MD5
6c6e45b3268fad00122ef94a4750d0e5) and the PDK, and changes no layout. It answers three questions
about release 2.0: where its spare groups stand against the function's cells and how far a
spare can drive, which simulation gave the synchronizer figures of the specification, and why
the lane buffers' storage read lost 0.24 ns against its bound between runs 14 and 15. The
targets are ``make spare-table``, ``make settling`` and ``make crossing-paths``
(``analyses.mk``), run at commit 6ec9ea5 in the working tree into ``build/docs_review/``.

Run 14's trial layout was no longer on disk, since run 15 had been built into the same folder.
We rebuilt it in a scratch folder (``build/docs_vre/trial14/``) from an export of commit
62c7c50 with ``make grade-final`` (2 minutes 25 seconds on 4 threads). Its closure table (``make grade-closure``) equals run 14's
line for line, with the crossing bound at +0.520 ns on the same path, so we take the rebuild as
run 14's layout.

Spare placement and drive
-------------------------

``make spare-table`` runs ``scripts/spare_table.py`` on the final DEF. A function cell is any
standard cell but the spares, their tie cells, taps, fill, decap and antenna diodes. For each
group the script gives the gap to the nearest function cell and the count of function cells
whose centre lies within 200 um of the group's centre in x and in y::

    function cells 18361 (standard cells less spares, taps, fill, decap and diodes)
    spare_g03   1493.8    216.2        0.0            5488
    spare_g06   3188.9    216.2      191.0               3
    spare_g12   2343.0    648.7       11.0              22
    groups under 50 cells 12, over 1000 cells 5

Twelve of the 19 groups have fewer than 50 function cells within reach, and only g02, g03,
g04, g10 and g11 stand among more than 1,000 (1,174 to 5,488). The nearest
function cell is 89 to 191 um from each of the nine emptiest groups. The whole table is in the
integration notes, section Spare placement and drive.

The same script interpolates the output transition tables of the ss_100C_1v60 Liberty at an
input transition of 0.30 ns and finds the load at which the slowest arc of each spare master
reaches the 0.75 ns slew limit::

    master      load_fF  wire_um lib_max_fF
    nand2_2        90.8      505      184.0
    nor2_2         42.0      233       86.1
    xor2_1         21.6      120       45.8
    a21oi_2        37.5      208       77.8
    buf_4         173.3      963      353.4

At 0.10 and 0.75 ns of input transition the loads move by 4% at most. The specification's "one
spare can drive a few hundred microns of new wire" held for nand2_2, mux2_2, inv_2 and buf_4
only, and now gives each master's figure. Given release 1.0's DEF, which has no spares, the
script fails with ``spare table: 0 spare groups in build/pnr/final.def, expected 19``.

Synchronizer settling
---------------------

The specification gave τ of about 105 ps and T0 of about 10 ps on each side from a transient
simulation that was not in the repository. ``spice/settling.sp`` is now that simulation. It
reads the kit's netlist of sky130_fd_sc_hd__sdfrtp_1 and the kit's ss models from the installed
PDK, puts 5 fF on Q, bisects the data edge to the balance point in 52 runs and then times the
clock-to-Q at 13 offsets before it. ``make settling`` took 54 seconds::

    nominal_clock_to_q_s 3.541E-10
    offset_s 1e-16 clock_to_q_s 1.56026E-09
    offset_s 1e-12 clock_to_q_s 6.10527E-10
    offset_s 1e-10 clock_to_q_s 3.56462E-10
    fit_points 9
    tau_s 1.03421E-10
    aperture_one_side_s 1.14391E-11

==================================  ======================  ======================
Figure                              Specification before    Run 18
==================================  ======================  ======================
clock-to-Q, data well ahead         0.354 ns                0.354 ns
τ                                   about 105 ps            103.4 ps
T0                                  about 10 ps a side      11.4 ps, captured side
==================================  ======================  ======================

The deck reproduces the earlier figures. A first version carried the bisection in the control
language's six-digit text and lost every offset under 10 fs, so its fit gave 54.7 ps. The deck
now splits the data edge into a coarse base and a small offset. With the PDK path made wrong
the simulator stops and the target fails.

``make crossing-paths`` also times each synchronizer's first stage into its second stage's D
pin at ss, which is the settling time in layout:

==============================  ===================  ===================  ===================
Synchronizers                   Release 1.0          Run 14 trial         Release 2.0
==============================  ===================  ===================  ===================
core side (32), worst           10.540 ns            7.730 ns             8.034 ns
lane side (28), worst           11.980 ns            11.951 ns            11.967 ns
==============================  ===================  ===================  ===================

The core figures equal the specification's. Its lane figures, 11.862 ns for release 1.0 and
11.844 ns for run 14, do not come out of this script, and we did not find how they were
measured. The scan path from a first stage into its second stage's SCD pin, which is not
selected in ``func``, reaches 11.73 ns on release 1.0's layout. The specification now gives the
run 18 figures and, from them, one write pointer bus of release 2.0 failing about once in
10^21 years.

Storage read bound
------------------

``make crossing-paths`` reports the worst storage read path and each lane's worst, in both
modes at ss. Both modes give the same figures on both layouts:

========  =============  =============  =============  =============
Layout    Lane 0         Lane 1         Lane 2         Lane 3
========  =============  =============  =============  =============
run 14    +0.550         +0.706         +0.602         +0.520
run 15    +0.486         +0.573         +0.281         +0.582
========  =============  =============  =============  =============

The worst paths are lane 3's ``storage[25][2]`` to ``head_word[2]`` on run 14 and lane 2's
``storage[25][7]`` to ``head_word[7]`` on run 15. The synthesized netlists give both the same
gates (a22o_1, a221oi_1, and3_1, nand4_1, o31ai_1 and a last gate), and the layouts differ in
sizes and buffers. Stage by stage, in ns:

============================  =====================  =====================  ========
Stage                         Run 14                 Run 15                 Change
============================  =====================  =====================  ========
clock to Q (sdfxtp_1)         0.706                  0.689                  -0.017
a22o_1                        0.449                  0.445                  -0.004
a221oi                        0.325 (_2)             0.408 (_1)             +0.083
buffer                        0.316 (buf_2)          0.356 (buf_1)          +0.040
and3                          0.419 (_2)             0.452 (_1)             +0.033
nand4                         0.360 (_2)             0.377 (_1)             +0.017
buffer after the nand4        none                   0.322 (buf_1)          +0.322
o31ai_1                       0.447                  0.355                  -0.092
buffer (buf_2)                0.389                  0.346                  -0.043
buffer                        0.190 (clkbuf_1)       0.185 (buf_1)          -0.005
last gate                     0.204 (o21ai_0)        0.123 (nand2_1)        -0.081
wire, all stages              0.004                  0.003                  -0.001
arrival                       3.809                  4.061                  +0.252
setup of head_word            0.671                  0.658                  -0.013
slack against 5.0 ns          +0.520                 +0.281                 -0.239
============================  =====================  =====================  ========

The time went into cells. The wire is a few picoseconds on both layouts, and the clock adds
nothing, since the bound ignores clock latency, except through the launch clock's transition
(0.177 ns against 0.116 ns), which makes run 15's clock-to-Q 17 ps faster. Reading the stage
DEFs of both layouts shows where the sizes came from. On run 14 the setup repair at the clock
tree stage upsized the a221oi and the nand4, and the one at global routing upsized the and3
and the first buffer. That repair sizes cells over the whole design, on paths that meet as
well: at global routing it resized 563 cells on run 14, while on run 15 it found no setup miss
and changed nothing. Run 15's path kept its synthesized sizes and carries a buffer that global
placement had put after the nand4, which run 14's path does not have.

So the loss is not a fault. The bound is met by 0.28 ns, and the class stood at +0.122 ns or
more at every stage timed in runs 14 and 15, above the repair's margin of 0.05 ns, so its
slack on any layout is what the sizing of other paths leaves behind. The constraint and its reason are unchanged, and release 2.0's base layers are frozen,
so nothing was changed. A later base layer that wants more margin here could give the class a
setup margin of its own in the repair.

Not run or not checked
----------------------

- The settling deck runs at ss, 100 C and 1.60 V only, without layout parasitics, and times the
  captured side of the balance point only. T0 is taken as twice that side.
- The crossing paths were read at ss only. At ff the closure tables give +3.743 ns on run 14's
  layout, and we did not read those paths.
- The rebuilt run 14 layout was checked against run 14's closure table, not by MD5, because run
  14 recorded no MD5 of its DEF.
- The spare reach counts no sink pins and no wire resistance.
