Run 30: release 2.2's layouts, memory gates, clock tree and spare groups
========================================================================

Run 30 is the layout work of release 2.2 on the copy of run 29, in three steps: a trial with
release 2.0's settings, a first layout with the memory gates placed and a tree of wider leaves,
and the final layout, whose leaves are all small inverters. Each was built with ``make lp-final``
(``LP_DIR`` of its own for the trial) and measured with sign-off runs of the power, slack,
electrical and clocks checks alone, and the tree with ``make lp-clock-tree-cells``.

Trial with release 2.0's settings
---------------------------------

Release 2.0's settings on 2.2's netlist (``build/lp_trial0``) stopped at the clock tree stage::

    clock plan: core_clk   2843 sinks, insertion 3.155 (plan 3.00), skew 0.333 (plan 0.50) ns

The memory gates stood where global placement left them, about 15 um from their pins, and the
tree builder tapped each one early by its own delay. The macro pins of banks 0, 1, 4 and 5 came
out 0.10 to 0.14 ns after the registers' mean. Nine scratch tree runs on that placement gave 2.84
to 3.29 ns at the plan check, so the core plan of the release is 3.2 ns, which keeps 0.3 ns for
repair and routing under the specification's 3.5 ns.

First layout
------------

Three settings of ``lowpower/config.mk`` came in:

- ``MEMORY_GATES_AT_PINS``: each memory gate moves just outside its macro's halo, level with the
  clock pin, before the tree is built (14.9 to 16.4 um from the pin after legalization).
- ``CTS_CLUSTER_DIAMETER`` of 150 um in place of 60. The leaves hold about ten sinks instead of
  six. At 200 and 250 um the scratch runs saved nothing more and came out later.
- ``CTS_ROOT_BUF``: the trunk's three inverters ahead of the first branch become clkinv_16.

With the spare groups below, the layout reached 70.40 mW (power check alone), setup +0.499 ns at
ss, hold +0.082 ns at ff, and core insertion 3.278 ns with 0.432 ns of skew, macro pins counted.
The tree, however, drew 6.30 mW against release 2.0's 6.07 mW, although it had a third fewer leaf
drivers.

The tree's reports showed why. The memory gates are not on the longest branch: the macro pins
came within -0.076 to +0.043 ns of the registers' mean, and the latest sink was a read register
behind ``u_read_low_gate``. Left to choose, the tree builder drove about half of the 150 um leaves
with clkinv_8 or clkinv_16, so the leaves' input capacitance fell only from 6.08 to 5.74 pF, and
the ungated upper levels grew from 9.50 to 10.08 pF.

Final layout
------------

Two changes followed:

- ``CTS_LEAF_BUF`` of clkinv_4: every leaf driver is the smallest inverter of the list.
- Each memory gate's SCE tie cell moves with its gate. A scratch build with small leaves had
  failed the ECO stage's placement check (DPL-0033 at ``ANTENNA_39``), because the tie left 60 um
  away took an antenna diode that the router placed inside the tie's padding.

=====================================  ==============  ==============  ==============
Clock tree (``lp-clock-tree-cells``)   release 2.0     first 2.2       final 2.2
=====================================  ==============  ==============  ==============
tree cells, gates counted              777             575             575
leaf drivers                           557             370             371
core sinks a leaf                      6.3             9.7             9.7
leaf driver input capacitance          6.08 pF         5.74 pF         3.75 pF
core depth                             6 to 12         8 to 15         6 to 14
tree power, upper, leaves and gates    6.07 mW         6.30 mW         5.83 mW
core insertion and skew at ss          2.723, 0.283    3.278, 0.432    2.880, 0.327
clock pin slew at tt, worst            not read        95.8 ps         132.4 ps
power_mw (power check)                 93.86           70.40           70.01
=====================================  ==============  ==============  ==============

Release 2.0's column is run 26's, and its tree power is the figure of run 26 with its gates. A
second trial, with the ten memory gates sized to sdlclkp_4 before the tree, gave 69.76 mW, but
timing repair after the tree sized all ten back to sdlclkp_1, so that its gain came from a tree
planned for gates that were no longer there. That sizing was taken out of the flow.

Macro pins and read paths
-------------------------

On the final layout the ten macro pins arrive at 2.689 ns at most, with 0.295 ns of skew against
core_clk's registers, at ss (``make lp-check-clocks``). The closure table (``make
lp-closure``, flow extraction) gives:

==========================  =================  =================
Class, func, setup at ss    release 2.0        release 2.2
==========================  =================  =================
bank read, half cycle       +0.820 ns          +0.973 ns
map read, half cycle        +0.962 ns          +0.804 ns
memory gate enables         no gates           +5.670 ns
memory gate enables, hold   no gates           +0.458 ns at ff
==========================  =================  =================

The map read loses 0.16 ns against release 2.0 and keeps 0.8 ns. The map's ``clk0`` is the
latest of the ten macro pins at both corners.

Spare groups
------------

``flow/spare_groups.tcl`` (stage ``6_spare_groups``) runs after global placement. It takes the
16,852 function cells and runs Lloyd's k-means over their centres, with one cluster for every
1,000 cells. The starting centres are cells at even steps along a serpentine of 200 um bands, so
the result depends on the placement alone, and the centres settled after 48 rounds. Each group
goes to its cluster's centre, or, where a macro, a lane region or a full row leaves no room,
beside the cluster's cell nearest to the centre that has room. Groups keep out of the lane
regions, because their flops are clocked by core_clk, so the four clusters whose centres fell
in a lane region have their groups 78 to 85 um away, at the regions' north edge. Each of the 17 groups holds three nand2_2, two mux2_2, two inv_2, a buf_4,
two sdfrtp_1 and a conb_1, 187 cells in all (1.11% of the function cells). The flops are placed
before the chains are stitched, with D on the group's tie-low output, CLK on core_clk, RESET_B on
the core flops' reset and SCE on scan_en, so the chains take them with every other core flop.
Each tie cell drives 17 inputs. The gates and tie nets are dont_touch, and the flops are not,
because stitching and the tree rewire their SCD and CLK pins.

Routing
-------

Global routing of the final layout left 53 overflowed tracks in four 100 um tiles at 1500 to
1700 um across and 500 to 700 um up, the tiles where release 2.0 had 28. The detailed router
cleared them, and the router's checker, the antenna check and DRC found nothing (run 31).

What was not run
----------------

The scratch tree runs and the gate sizing trial are not committed, and release 1.0 was not
rebuilt in this run (run 32 rebuilds every release).
