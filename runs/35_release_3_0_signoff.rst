Run 35: release 3.0's sign-off in the working tree
==================================================

Run 35 is ``make wm-signoff SIGNOFF_FLAGS=--record`` on the working tree at commit e14a7ea: the
final layout of run 34, its pictures, the project's checks, the hand-off set and the sign-off
under ``signoff/bottrop_vre_100_widemap.toml``, in 22 min 55 s. Every check passed but one
fault::

    ERROR faults       24 of 25 items passed, 320 s
        error memory_gate_open_in_shift: the fault's build failed, which is no catch ...
        Error: memory_gate_open_in_shift.tcl, 49 memory_gate_open_in_shift: scan_en does not enter _10800_
    SIGNOFF FAIL bottrop_vre_100-widemap (not signed off): 29 passed; failed: faults

The planted case traces ``scan_en`` back from the cell in front of bank 0's memory gate through
buffers and inverters. On this layout timing repair had put a ``bufinv_16`` on that path, which
the case's pattern did not take, so it stopped before planting its fault. The floorplan check
had been taught bufinv cells for release 2.1 and passed. The case now takes them too (commit
8526ff6). Planted by hand on a copy of the final database, the fault then fails the scan shift
check as the configuration expects (``the gated SRAM clocks ran in shift``, 2,115 edges on 9
pins), and ``signoff run signoff/bottrop_vre_100_widemap.toml --only faults`` passed 25 of 25
in 325 s. The whole run of the committed tree is run 36.

Figures
-------

The final DEF's MD5 begins 16dada33. ``--record`` wrote release 3.0's 18 rows to
``runs/signoff.csv``.

=======================================  ==================  ==================
Figure                                   2.2 (run 31)        3.0
=======================================  ==================  ==================
setup slack, func and shift, ss          +0.347 ns           +0.344 ns
hold slack, every mode, ff               +0.100 ns           +0.091 ns
power_mw on the workload                 70.014              69.844
workload                                 292,935 ns          290,375 ns
first voxel, en-face, B-scan, SURFACE    7, 261, 133, 517    6, 261, 133, 261
core_clk insertion, skew at ss           2.880, 0.327 ns     2.881, 0.385 ns
macro clock pins at ss, latest, skew     2.689, 0.295 ns     2.639, 0.334 ns
lane clocks at ss, at most               1.371, 0.056 ns     1.382, 0.101 ns
clock pin slew at tt                     132.4 ps            133.1 ps
Gray pointers, worst spread, longest     0.132, 0.963 ns     0.200, 0.977 ns
static drop                              0.031%              0.031%
synthesized, placed cells                13,137, 18,227      13,207, 18,197
DRC, LVS, antennas                       0, pass, 0          0, pass, 0
=======================================  ==================  ==================

Every project check passed: the floorplan check with ``map_orientation`` (MX, data pins north,
controls west) and nine memory gates for nine SRAM clock pins, the clock check, the Gray pointer
skew, the scan shift through all eight chains with no edge on the nine SRAM clock pins, the
four-state checks on the RTL, on the stitched placed netlist and on the routed netlist (34
spare flops), capture hold, and the hand-off check with the abstract and pin order file equal
to release 2.0's::

    PASS  abstract build/widemap/handoff/bottrop_vre.lef equals build/grade100/handoff/bottrop_vre.lef:
          size 3410.44 x 1705.44 um, 135 pins (133 signal) with 257 shapes, each with the same
          direction, use, layer and rectangle
    PASS  pin order equals release 2.0's build/grade100/handoff/bottrop_vre_pin_order.tsv, 133 ports

Setup and hold are within 3 and 9 ps of release 2.2's, and both positive at every corner. The
core skew at ss grew by 58 ps, the lane 3 skew by 45 ps, within the limits of 0.7 and 0.5 ns.

Power
-----

``make power-groups-wm`` splits the sign-off's power against release 2.2's, in mW:

=================================  ============  ============
Group                              2.2           3.0
=================================  ============  ============
eight banks, with charged 6 mW     50.15         50.16
surface map, with charged 3 mW     3.141         3.095
flops and latches                  8.119         8.106
clock tree cells                   5.696         5.504
clock gates                        0.101         0.111
memory clock gates                 0.034         0.031
combinational                      2.776         2.834
``power_mw``                       70.014        69.844
=================================  ============  ============

The map's port 0 sees 1,280 pulses, one an access (1,024 writes and 256 reads), at 19.18 pJ a
pulse (9.589 pJ on each edge), 0.0845 mW over the workload, against an instance power of 0.0945
mW with its other pins (2.2: 2,048 pulses on two ports, 0.131 mW against 0.141 mW). Each bank
sees its 2,624 accesses as in 2.2. ``make clock-tree-cells-wm`` counts 395 leaf drivers with
3.98 pF of input against 2.2's 371 and 3.75 pF. The workload is 256 cycles shorter, because the
SURFACE read takes 261 cycles in place of 517.

Static drop at a 6 mW map
-------------------------

A scratch configuration with the map charged at 6 mW, as a 512 x 32 bank is, and everything else
the release's, ran the power and drop checks on the same layout (``--only power,ir``):
``power_mw`` 72.844 and a static drop of 0.031% (0.56 mV), the same as at 3 mW at the
figure's resolution, under the 3% limit. The locked charge of 3.0 mW is therefore not what
holds the drop.
