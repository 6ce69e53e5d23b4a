BOTTROP-VRE integration notes
=============================

BOTTROP-VRE is delivered as one hard block, ``bottrop_vre``, placed four times on the
acquisition ASIC, once for each quadrant of the sensor head. Each copy sits between its
deserializer PHY and the host link, and all of its functional pins are on its south edge,
facing both. Ports and behaviour are specified in *BOTTROP-VRE interface*, and the design in
*BOTTROP-VRE specification*.

Layout figures here come from run 09, the clean-checkout sign-off of release 1.0 (commit
15233bc), which passed. Its ECO stage resized two hold cells of the run 06 layout (commit
9f83dd2) and left every figure named here as run 06 gave it. Release 1.1 changes only the
surface map format, and section Release 1.1 gives its views and figures. Release 2.0 runs the
function of release 1.1 at 100 MHz in the same slot, and section Release 2.0 says what that
changes for the chip. Sections Release 2.1 and Release 2.2 do the same for the later releases.

Pins
----

All functional pins are on the south edge on met2, in the order below from west to east.
Within a bus the bits fall from west to east, most significant bit first. Pins are 5.52 um
apart, with 11.04 um between groups, so the 115 south pins span
108 x 5.52 + 6 x 11.04 = 662.4 um. The LEF of each release gives the coordinates of each pin.

Each lane pin is placed opposite the pin of the same name in the PHY pin view (see
Neighbours), so the order and positions of the four lane groups are taken from that view. The
core, request and slice groups follow in the host link's order, starting 11.04 um east of the
last lane pin. In the run 06 layout the lane pins run from x = 1373.79 um to 1627.71 um and
the last slice pin is at 2036.19 um, so the row is centred on the die to within 0.3 um.

=======  ===================================================================  =====
Group    Pins, west to east                                                   Count
=======  ===================================================================  =====
lane 0   ``lane_clk[0]``, ``lane_rst_n[0]``, ``lane_ctrl[0]``,                11
         ``lane_data[7]`` to ``lane_data[0]``
lane 1   ``lane_clk[1]``, ``lane_rst_n[1]``, ``lane_ctrl[1]``,                11
         ``lane_data[15]`` to ``lane_data[8]``
lane 2   ``lane_clk[2]``, ``lane_rst_n[2]``, ``lane_ctrl[2]``,                11
         ``lane_data[23]`` to ``lane_data[16]``
lane 3   ``lane_clk[3]``, ``lane_rst_n[3]``, ``lane_ctrl[3]``,                11
         ``lane_data[31]`` to ``lane_data[24]``
core     ``core_clk``, ``core_rst_n``                                         2
request  ``req_data[31]`` to ``req_data[0]``, ``req_valid``, ``req_ready``    34
slice    ``slice_data[31]`` to ``slice_data[0]``, ``slice_valid``,            35
         ``slice_last``, ``slice_ready``
=======  ===================================================================  =====

The west edge holds ``test_mode``, ``scan_en`` and ``scan_in[7]`` to ``scan_in[0]`` from south
to north, and the east edge ``scan_out[7]`` to ``scan_out[0]`` from south to north, both on met3
and centred at a fifth of the die height. The block has 133 signal pins in all.

The lane groups face the PHY and the request and slice groups face the host link, so the
chip-level wires between them stay short and run on one side of the block.

Clocks and budgets at the pins
------------------------------

The block is timed in two modes, ``func`` and ``shift``. Budgets are at the block's pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget
   * - ``core_clk``
     -
     - 12.5 ns (80 MHz), 50 ns (20 MHz) in ``shift``. Insertion at most 3.5 ns and skew at
       most 0.7 ns. Run 06 gives 2.615 ns and 0.329 ns at ss, 0.957 ns and 0.126 ns at ff,
       macro clock pins included
   * - ``lane_clk[i]``
     -
     - 13.889 ns (72 MHz). Insertion at most 3.0 ns and skew at most 0.5 ns. Run 06 gives
       1.136 to 1.248 ns and at most 0.137 ns at ss, 0.430 to 0.461 ns and at most 0.056 ns
       at ff
   * - ``lane_data[8i+7:8i]``, ``lane_ctrl[i]``
     - ``lane_clk[i]``
     - valid from 2.0 ns to 7.0 ns after the lane clock edge at the pin
   * - ``req_data``, ``req_valid``, ``slice_ready``
     - ``core_clk``
     - arrive 0 to 5.0 ns after the clock edge
   * - ``req_ready``
     - ``core_clk``
     - 5.0 ns output delay
   * - ``slice_data``, ``slice_valid``, ``slice_last``
     - ``core_clk``
     - 5.5 ns output delay
   * - ``core_rst_n``, ``lane_rst_n[i]``
     - asynchronous
     - synchronized inside the block
   * - ``test_mode``
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - ``core_clk`` in ``shift``
     - 0 in ``func``, arrive 0 to 10.0 ns after the clock edge in ``shift``
   * - ``scan_in``
     - ``core_clk`` in ``shift``, in ``func`` the lane clock for bits 0 to 3
     - arrive 0 to 10.0 ns after the clock edge in ``shift``, 0 to 2.5 ns in ``func``
   * - ``scan_out``
     - ``core_clk`` in ``shift``, in ``func`` the lane clock for bits 0 to 3
     - 10.0 ns output delay in ``shift``, 2.5 ns in ``func``

The lane budget counts from the lane clock edge at the block's pin, so the PHY's window must
hold there, after the chip's wires. The request and slice budgets count from the mean arrival
of ``core_clk`` at the block's registers, not from the ``core_clk`` pin. The chip must
therefore clock the host link's registers so that they see the same edge, which means
balancing its tree to the block's insertion as the Liberty view gives it (a mean of 2.44 ns
at ss and 0.91 ns at ff at the port registers in run 06).

Inputs were timed as driven by a sky130_fd_sc_hd__buf_4 and outputs with a load of 20 fF.
The chip's drivers must be at least that strong, and its loads no larger.

Reset sequencing
----------------

``core_rst_n`` and ``lane_rst_n[3:0]`` are active low and asserted asynchronously. Each is
released inside the block through two-stage synchronizers, so the chip may release them at any
time. There is no required order between them.

- At power-up, ``core_rst_n`` is asserted and released once ``core_clk`` runs. A lane whose
  clock does not run yet stays in reset on its lane side and writes nothing, and joins once
  its clock starts.
- After ``core_rst_n`` rises, ``req_ready`` rises within four cycles. A request presented
  earlier waits and is then accepted.
- A pulse on ``lane_rst_n[i]`` must last at least three lane clock periods (41.7 ns) so that
  both of its synchronizers see it.
- The PHY holds ``lane_rst_n[i]`` low while lane i's recovered clock is not locked or may
  glitch, and releases it once the clock is clean.
- ``test_mode`` changes only while ``core_rst_n`` is low, because it switches the lane clock
  roots through plain multiplexers.

The memories keep their contents through both resets, so a read after a reset returns the
last volume written.

Modes and test pins
-------------------

==========  ===============  ============  ================================================
Mode        ``test_mode``    ``scan_en``   Clocks
==========  ===============  ============  ================================================
``func``    0                0             ``core_clk`` at 80 MHz, lanes on the lane clocks
``shift``   1                1             ``core_clk`` at 20 MHz on all registers
==========  ===============  ============  ================================================

In ``shift`` the lane clock pins are not used and may run or stop. The reset synchronizers are
bypassed, so ``core_rst_n`` resets directly. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 3 hold the registers of lanes 0 to 3, 327 each, and chains 4 to
7 the core registers, with 707, 708, 708 and 708 flops (4,139 in all, run 06). The memory contents are not kept
through a scan shift.

A capture cycle (``test_mode`` 1, ``scan_en`` 0) runs on the clocks of ``shift``. Every
register is then on ``core_clk``, and the lane registers take it through the clock mux at the
root of their lane tree, after the core trunk. Both ends of each crossing therefore see about the
same insertion. The crossing constraints remove the hold check of every crossing in both modes,
so ``make capture-hold`` times these paths again with their hold exceptions taken back, each
corner in a session of its own. The reset pins have no input delay in ``shift``, and the check
lets them change at the mean ``core_clk`` arrival, as early as the host link and scan inputs.
The check fails when a class matches no path, when a path between two trees still has its hold
check removed, or when a register other than a synchronizer's first stage misses hold.

On the run 06 layout with the flow's extraction, the check gives an insertion of 2.29 to
2.62 ns at the core registers and 2.44 to 2.59 ns at the lane registers at ss, and the hold
slack below.

============================================  =========  ==========  ==========
Crossing in capture                           Endpoints  Hold at ff  Hold at ss
============================================  =========  ==========  ==========
write pointer into the core synchronizer      24         +0.195 ns   +0.745 ns
buffer storage into the head register         36         +0.427 ns   +1.482 ns
read pointer into the lane synchronizer       24         +0.142 ns   +0.711 ns
overflow toggle into its synchronizer         4          +0.192 ns   +0.736 ns
``lane_rst_n[i]`` into its synchronizers      8          -0.016 ns   +0.180 ns
``core_rst_n`` through the bypass (removal)   630        -0.180 ns   -0.483 ns
any other path between two trees              0
============================================  =========  ==========  ==========

Patterns must mask the first stage of every synchronizer in capture (``meta`` of the pointer,
overflow, lane reset and reset-seen synchronizers), because these registers sample a crossing by
design. No other register needs a mask, the head registers fed by the lane buffers included.
``core_rst_n`` and ``lane_rst_n[i]`` must stay steady through every capture edge, as they do
through shift. A release of ``core_rst_n`` less than 0.5 ns after the mean ``core_clk``
arrival breaks removal at up to 16 flops, most of them in lanes 2 and 3.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, which also feeds the macros'
``vccd1`` and ``vssd1``. Its supply pins are the met5 straps of its grid, 1.6 um wide at a
27.2 um pitch, 62 on each net, which run west to east across the whole core and over the
macros, from x = 10.58 um to x = 3399.86 um, as the LEF shows. met5 is the kit's top routing
layer, so the chip can join the straps only at their west and east ends, at the core edge. The
block uses met1 to met4 for signals and met4 and met5 for power, so the chip routes nothing over
it.

The chip must feed every strap at both ends. A strap fed from one end carries its share of the
current along 3.39 mm, and the drop rises about fourfold.

In a hierarchy the drops of the levels add, so the specification's 3% a rail (54 mV) is shared
between the block's grid and the chip's grid up to the ends of the block's straps.

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
block power at the workload                 93.9 mW in releases 2.0 and 2.1, the most
                                            of any release, 70.3 mW in release 3.2
block current                               about 52 mA, and 39 mA in release 3.2
block static drop, every strap fed at both  0.283% on ``VDD``, 0.278% on ``VSS`` in
ends                                        release 2.0 (run 38), 0.222% and 0.217% in
                                            release 3.2 (run 41)
block static drop, fed at the west ends     1.05% on ``VDD``, 1.07% on ``VSS`` in
alone                                       release 2.0 (run 38)
share for the block's grid                  0.5% a rail (9 mV)
share for the chip's grid up to the strap   2.5% a rail (45 mV)
ends
==========================================  =========================================

The block's share holds its largest drop with a margin of 1.7 times. The sign-offs of releases
3.1, 3.2 and 1.2, and release 3.3's sign-off run, feed the straps at both ends. The sign-offs of releases 1.0 to 3.0 held every met5
pin shape at the supply, which leaves out the drop along the straps, and their drop figures in
these notes are of that kind. The macro figure counts the 6 mW for each 512 x 32 bank and 3 mW
for the map that the sign-off charges on top of their clock power, and rests on the macros'
typical-only views, so it is an estimate.

Power of release 2.1
--------------------

Release 2.1 draws 93.858 mW on the workload at 10 ns. This is the ``power_mw`` figure of run
21's whole sign-off, which ``runs/signoff.csv`` records and run 22 repeated. It is the
layout's instance power, 42.858 mW, plus the 51 mW that the sign-off charges on top of the
macros' own power (section Power). The macro figures rest on the SRAMs' typical-only views, so
the total is an estimate.

Run 21's power check (``build/signoff_sw/power/``, with its script, command line and log) ran
the open timer in OpenROAD on one thread, in mode ``func`` at tt_025C_1v80, with:

- the final database of 2.1, which the sign-off builds from the final DEF,
- sky130_fd_sc_hd at tt_025C_1v80 and the SRAMs' typical views, whose read arcs it takes as
  combinational with the power tables unchanged,
- the sign-off's own extraction of the final layout with the kit's nominal rules
  (``build/signoff_sw/parasitics/tt_025C_1v80.spef``) and the port loads of the functional SDC,
- the toggle rate and duty of every pin from ``build/signoff_sw/activity/activity.tcl``. This is
  a simulation of 2.1's routed netlist without cell delays, running the bench's ``workload``
  test (seed 1) for 292,935 ns with ``core_clk`` at 10 ns and the lane clocks at 13.883 to
  13.894 ns. It annotated all 70,817 pins, and glitches are not counted.

The check writes one row for each of the 408,846 instances (``instances.tsv``) with its
internal, switching and leakage power.

Power by group
~~~~~~~~~~~~~~

``make power-groups`` (``scripts/power_groups.py``) splits that report and writes
``build/docs_power/power_groups.txt``. It fails when a file, a figure or a line of its inputs
is missing or not read, when the report and the final DEF do not hold the same instances, or
when the groups do not add up to the recorded ``power_mw``. A cell's group is set by its
master, except for the clock tree:

- each macro is a group of its own,
- the clock tree cells are the inverters and lane clock muxes that the script reaches from the
  five clock ports through the DEF's nets, passing buffers, inverters, clock gates and muxes,
- clock gates (sdlclkp), flops and latches, and the physical cells (taps, fill, decap and
  antenna diodes) go by master,
- every other cell is combinational, the spare cells and their tie cells included.

The figures below are in mW, from ``make power-groups`` on run 21's sign-off folder.

=======================================  =======  ========  =========  =======  ======
Group                                    Cells    Internal  Switching  Leakage  Total
=======================================  =======  ========  =========  =======  ======
bank 0 (``u_volume_store.u_bank0``)      1        2.762     0.003      0.018    2.782
bank 1                                   1        2.762     0.003      0.018    2.782
bank 2                                   1        2.762     0.003      0.018    2.783
bank 3                                   1        2.762     0.003      0.018    2.783
bank 4                                   1        2.762     0.003      0.018    2.783
bank 5                                   1        2.762     0.004      0.018    2.783
bank 6                                   1        2.762     0.004      0.018    2.783
bank 7                                   1        2.762     0.004      0.018    2.783
surface map (``u_surface_map``)          1        3.756     0.000      0.009    3.765
flops and latches                        4,141    7.636     0.312      0.000    7.947
clock tree cells                         746      1.000     4.971      0.000    5.971
clock gates                              31       0.092     0.009      0.000    0.101
combinational                            13,633   0.751     2.060      0.000    2.812
physical cells                           390,286  0.000     0.000      0.000    0.000
instance power                           408,846  35.329    7.378      0.151    42.858
charged to the nine macros                                                      51.000
``power_mw``                                                                    93.858
=======================================  =======  ========  =========  =======  ======

The macros take 26.026 mW of the instance power, nearly all of it internal power at their
clock pins. The standard cells leak under 0.001 mW in all at tt. The clock tree cells and the
clock gates together (6.073 mW) equal the sign-off's clock figure, the flops and latches its
sequential figure, and the combinational group its combinational figure.

Power by unit
~~~~~~~~~~~~~

A cell's unit is taken from its instance name where the name has one. Registers, clock gates
and macros keep the name of their unit (``u_slice_read.*``), the spare cells are named
``spare_g*``, the tree cells belong to the clock tree and the physical cells stand apart.
Synthesis flattens the logic between registers into top-level cells, and the repairs add their
buffers at the top as well, so 13,310 cells carry no unit in their name. Each of them takes the
unit of the named cells that its output reaches, through other such cells, by a majority of
load pins. The 38 whose outputs reach no named cell, unloaded buffers and inverters left by the
repairs among them, take the unit of their drivers. A cell that feeds two units is therefore
counted whole in one of them. The 20 buffers of ``test_mode`` that end at the lane clock muxes
fall to the clock tree this way, with under 0.001 mW.

==========================  =======  ========  =========  =======  ========  ======
Unit                        Cells    Internal  Switching  Leakage  Charged   Total
==========================  =======  ========  =========  =======  ========  ======
volume store                724      25.935    0.347      0.151    51.000    77.434
clock tree                  766      1.000     4.971      0.000              5.971
lane receiver 0             1,340    1.305     0.217      0.000              1.522
lane receiver 1             1,349    1.304     0.226      0.000              1.529
lane receiver 2             1,341    1.300     0.219      0.000              1.518
lane receiver 3             1,327    1.303     0.209      0.000              1.512
surface detector            5,216    0.663     0.402      0.000              1.065
slice reader                1,297    0.576     0.300      0.000              0.875
aligner                     908      0.587     0.280      0.000              0.866
volume writer               523      0.616     0.044      0.000              0.660
packet port                 1,014    0.480     0.061      0.000              0.541
flattening shifter          2,554    0.250     0.102      0.000              0.352
core reset synchronizer     11       0.009     0.000      0.000              0.009
spares                      190      0.000     0.001      0.000              0.001
physical cells              390,286  0.000     0.000      0.000              0.000
all                         408,846  35.329    7.378      0.151    51.000    93.858
==========================  =======  ========  =========  =======  ========  ======

Outside the macros and the clock tree, the four lane receivers draw the most, 6.08 mW together,
of which 5.09 mW is in their 1,308 flops.

Macro clocks and accesses
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' Liberty charges every clock edge, whatever csb and web are: 13.81 pJ at each rise
and each fall of a bank's ``clk0``, and 9.39 pJ at each transition of either clock of the
1024x8. Every macro clock runs on every core cycle, and ``clk1`` of each bank is held low. The
macros' power therefore follows the clock and not the traffic. ``make power-groups`` also counts
each port's accesses, the core cycles in which its csb is low, from the duty of csb in the same
activity file. The simulation has no cell delays, so csb changes only at a clock edge, and the
script fails unless each count comes out whole.

=================================  ====  ===========  ========  =====  ==========  ===============
Macro                              Port  Clock edges  Accesses  Share  Power (mW)  Energy per edge
=================================  ====  ===========  ========  =====  ==========  ===============
each bank (``u_bank0`` to ``7``)   0     29,293.5     2,624     9.0%   2.782 to    27.8 pJ
                                                                       2.783
each bank                          1     0            0
surface map                        0     29,293.5     1,536     5.2%   3.765 for   18.8 pJ
                                                                       both ports
surface map                        1     29,293.5     512       1.7%               18.8 pJ
=================================  ====  ===========  ========  =====  ==========  ===============

Clock edges are the rising edges over the 292,935 ns of the workload, and the energy of an edge
is the macro's Liberty power over the edges of its running ports. The counts equal what the
workload implies. Each bank takes 512 of the 4,096 words written, 2,048 reads for the 16
en-face slices and 64 for the B-scan, and the 1024x8 takes 1,024 writes and 512 reads on port 0
and 512 reads on port 1.

Clock tree
~~~~~~~~~~

The tree is release 2.0's, since 2.1 changed no cell. ``make clock-tree-cells``
(``scripts/clock_tree_cells.py``) traces it, and release 1.0's, from the final DEFs and writes
``build/docs_power/clock_tree_cells.txt``. Release 2.0's tree holds 742 inverters (clkinv_4,
clkinv_8 and clkinv_16, the only masters that ``grade100/config.mk`` lets the tree builder use),
4 lane clock muxes and 31 clock gates, and it drives 4,141 flops, 10 macro clock pins and the
muxes' 4 test inputs. Release 1.0's tree holds 717 buffers and inverters of 23 masters for the
same sinks less two flops. Note that a count of the kit's masters named clk* is not a count of
the tree. Release 2.0 has 2,004 such cells and release 1.0 has 1,100, but 1,262 of 2.0's and
900 of 1.0's sit on data nets, most of them buffers and inverters added by the timing, slew and
hold repairs.

===========================================  ======================  ======================
Figure                                       Release 1.0             Release 2.0
===========================================  ======================  ======================
buffers and inverters in the tree            717                     742
leaf drivers                                 605                     557
sinks per core leaf driver, mean             5.6                     6.3
tree cells from a port to a core sink        5 to 9                  6 to 12
input capacitance of the leaf drivers        2.45 pF                 6.08 pF
clock net capacitance, upper and leaf nets   9.8 pF and 16.4 pF      16.9 pF and 15.5 pF
tree and clock gate power                    5.079 mW at 12.5 ns     6.072 mW at 10 ns
===========================================  ======================  ======================

Capacitance is the flow's slow extraction of each final layout plus the typical Liberty's pin
capacitance, and power is each release's whole sign-off (release 1.0's on the layout before its
ECO stage, whose ``power_mw`` equals run 09's). Both trees have about the same number of cells.
Their leaves come from the same sink clustering, at most 20 sinks within 60 um, and such a
cluster holds about six core flops on average. The inverter tree loads its upper levels more. 520 of its 557 leaf drivers are clkinv_4, with
10.2 fF at the input, where most of release 1.0's leaves were buffers and small inverters of
1.7 to 4.5 fF. It also has 185 upper-level inverters against 112 buffers and inverters in 1.0.
Scaled to 10 ns, release 1.0's tree would draw about 6.35 mW, an estimate, so the two trees cost
about the same at one clock period.

Neighbours
----------

The PHY is placed south of the block, with its north edge on the block's south edge. Its pin
view, ``flow/phy_pins.lef``, is a LEF abstract of the macro ``deserializer_phy`` (class
BLOCK), 276.0 um wide and 160.0 um tall, whose west edge lies 1362.75 um east of the block's
west die edge. The view holds the PHY's 44 lane outputs as met2 pins of 0.14 x 0.49 um on its
north edge, named as the block ports that they drive. They are 5.52 um apart within a lane and
11.04 um apart between lanes, from x = 11.04 um to 264.96 um of the PHY, so each one faces its
block pin.

The floorplan check reads the view and fails unless the block's lane pins are on the south
edge in the view's order from west to east, each on its PHY pin's layer and within 2.76 um
(half the pin pitch) of it. A change to the PHY's pins is made in the view, and the flow then
moves the block's lane pins with it.

The PHY must:

- send the lane format of *BOTTROP-VRE interface*, section Lane words: a marker and 16 samples
  on each lane for each profile, idle words only between profiles, at least 17 words a
  profile, sequence numbers counting up by one, and F on the first profile of each frame of
  1024 profiles,
- keep its four lanes within 8 words of each other at the block's pins,
- run the four lane clocks at one frequency of 72 MHz, in any phase,
- hold the lane data valid from 2.0 ns to 7.0 ns after the lane clock edge at the block's pins,
- reset a lane, as above, whenever it loses lock, rather than let the lane go quiet. While a
  volume is armed or acquiring, a lane that stops inside a profile ends it within a few cycles
  with a sequence break. During acquisition a lane that goes quiet between profiles while the
  others stream ends it with a sequence break at the next profile's slot, where that profile is
  passed unmerged, and only when every lane goes quiet does the volume end by the 4096-cycle
  timeout. What a lane loses when its clock stops is in *BOTTROP-VRE interface*, section Lane
  words.

The host link must:

- hold ``req_valid`` and ``req_data`` until the request is accepted, and take a beat only with
  ``slice_valid`` high, delimiting each response by ``slice_last``,
- expect ``req_ready`` to stay low for a whole acquisition. After ``ARM`` the block waits up to
  a frame for F and then takes a frame of 1024 profiles. A frame lasts at least 242 us at the
  full lane rate, so ``req_ready`` can stay low for about 0.5 ms or more,
- meet the budgets above, clocked from the same ``core_clk`` tree.

With ``slice_ready`` held high, the first beat leaves 6 cycles after the accepting edge for an
en-face slice or a B-scan and 7 cycles after it for the surface map. Reads then end at 261
cycles for an en-face slice, 133 for a B-scan and 517 for the surface map, as measured by the
testbench. The surface map is served at two entries a cycle.

Hand-off
--------

``make handoff`` writes the views below into ``build/handoff/`` from the final routed layout
and then checks them. Each Liberty view is written in a session with its own corner alone, so
that no view takes another corner's delays.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``bottrop_vre.gds``
     - the full layout with the kit's SRAM layouts merged in, the stream that the sign-off reads
   * - ``bottrop_vre.lef``
     - abstract with the outline, signal and supply pins, and obstructions on met1 to met5
   * - ``bottrop_vre_ss_100C_1v60.lib``, ``bottrop_vre_tt_025C_1v80.lib``,
       ``bottrop_vre_ff_n40C_1v95.lib``
     - port timing at each corner
   * - ``bottrop_vre.v``
     - final Verilog with the scan chains stitched, sky130_fd_sc_hd cells and the two SRAMs,
       without fill, decap and tap cells
   * - ``bottrop_vre_ss_100C_1v60.spef``, ``bottrop_vre_tt_025C_1v80.spef``,
       ``bottrop_vre_ff_n40C_1v95.spef``
     - extracted parasitics, with the kit's maximum rules at ss, nominal at tt and minimum at ff
   * - ``bottrop_vre_func.sdc``, ``bottrop_vre_shift.sdc``
     - one file a mode, with the sourced files in place and each reference pin named as a
       register clock pin of the routed layout
   * - ``bottrop_vre_pin_order.tsv``
     - every signal port with its edge, group, layer and shape centre in um, west to east on
       the south and north edges and south to north on the side edges
   * - ``bottrop_vre_gray_skew.txt``
     - Gray pointer skew of each bus at ss and ff

The pin order is read from the routed database, not from the flow's table. The supply pins
are not in it, because they are the met5 straps that the LEF gives.

Every port path starts or ends at a register next to the pins and none passes through an
SRAM, so the Liberty view does not rest on the SRAMs' typical-only timing. The block's
internal timing does, and its SRAM figures are estimates.

The last step of ``make handoff`` checks every view against the routed layout
(``build/pnr/final.def``) with the open timer. ``make handoff-check`` runs the same check
alone on the folder as it stands and rebuilds nothing. It prints one line for each item and
ends in ``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL``. The items are:

- The GDS is byte for byte the stream that the sign-off reads.
- The LEF size is the die, and every LEF pin has the name, direction, use, layers and shapes
  of a DEF port, with none left over on either side.
- The pin order gives the DEF's edge, layer and shape centre for every signal port, in order,
  with each group one run of adjacent pins.
- The netlist's ports, the pins of each Liberty view and the LEF's signal pins are one set,
  with the same directions and bus ranges.
- Each Liberty view carries the name, nominal temperature and voltage, supply voltage and
  supply pins of its corner, and the clock-to-output of every output falls from ss to tt to ff.
- Each SPEF names the design, lists the DEF's ports and annotates every driven net of the
  netlist. The ss and ff files equal the flow's own extraction, and the total capacitance and
  resistance fall from ss to tt to ff.
- Every object pattern in each SDC matches the netlist, every port named is a port of the
  layout, and the clocks are exactly ``core_clk`` at 12.5 ns and ``lane_clk0`` to
  ``lane_clk3`` at 13.889 ns on their pins in ``func``, and ``core_clk`` at 50 ns in ``shift``.
- The Gray pointer skew report has a passing row for each of the 16 buses and corners.

A missing view, a line that the check does not read or an error in the timer fails the item,
and the items that rest on it fail as well. The check does not compare the GDS with the DEF
(the sign-off's DRC and LVS read the same stream), the Liberty arcs beyond the corner order,
the SPEF net by net, or the SDC's values other than the clock periods.
``tests/cases/move_lef_pin.tcl`` moves one pin of the LEF by one met2 track, and the check then
fails on the ``lef`` item.

Gray pointer skew report
~~~~~~~~~~~~~~~~~~~~~~~~

For each bit of a Gray pointer bus the report gives the data-path delay from the launching
register's clock pin to the synchronizer's first-stage D pin, as the crossing bound counts it
(clock latency ignored), with extracted parasitics. It also gives each bit's arrival at D less
the arrival of the first stage's clock, and the spread is the largest of these less the
smallest. Each lane has two buses of 6 bits, the write pointer from lane to core and the read
pointer from core to lane, so the report has 16 rows for the two corners. The rule that writes
it is the project's Gray skew check, timed on the hand-off's ss and ff parasitics, and a bus
over either limit stops ``make handoff``.

The figures below come from ``make handoff`` on the routed layout of run 06 (commit 9f83dd2).
The limits are a longest bit of 5.0 ns and a spread of 0.8 ns at both corners, and every row
meets them.

======  ======  ===============  ==============  ===============  ==============
Lane    Bus     Longest at ss    Spread at ss    Longest at ff    Spread at ff
======  ======  ===============  ==============  ===============  ==============
0       write   0.907 ns         0.153 ns        0.280 ns         0.063 ns
0       read    0.942 ns         0.078 ns        0.282 ns         0.020 ns
1       write   0.948 ns         0.137 ns        0.301 ns         0.056 ns
1       read    0.937 ns         0.076 ns        0.286 ns         0.027 ns
2       write   0.899 ns         0.058 ns        0.280 ns         0.022 ns
2       read    0.939 ns         0.048 ns        0.291 ns         0.009 ns
3       write   0.917 ns         0.102 ns        0.291 ns         0.041 ns
3       read    0.972 ns         0.097 ns        0.305 ns         0.043 ns
======  ======  ===============  ==============  ===============  ==============

Release 1.1
-----------

Release 1.1 changes the block's function in one place. Bit 7 of each byte of a ``SURFACE``
response now carries the column's ``no_surface`` flag, which is 1 where the detector found no
surface and took the default depth (*BOTTROP-VRE interface*, section Surface map entry). In
release 1.0 that bit reads 0. Host software that takes the whole byte as the depth must mask
it to bits [5:0].

Nothing else that the chip sees changes:

- the pins, their order, layers and shapes, and the outline and die area are those of 1.0,
- the clocks, the budgets at the pins, the drivers and loads they assume, and the reset
  sequencing are those of 1.0,
- the PHY pin view and what the PHY and the host link must do are unchanged,
- the supply pins and the block's share of the static drop are unchanged.

The change adds two core registers, and both are scan flops stitched into the nearest core
chain. The core chains therefore differ in length from 1.0, and test patterns must be
generated again from the 1.1 netlist. No synchronizer is added, so the capture masks of Modes
and test pins still hold.

Take the 1.1 hand-off set as a whole. ``make eco-handoff`` writes it into
``build/eco/no_surface/handoff/`` from the ECO's routed layout and checks it as ``make
handoff`` does. It holds the same 13 files under the same names as the 1.0 set of Hand-off.
Its pins, pin order and outline are those of 1.0, and every view is written from the new
layout.

The table gives the figures of release 1.1 that the chip uses beside those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 09)
     - Release 1.1
   * - commit
     - 15233bc
     - 22e22d7
   * - sign-off
     - SIGNOFF PASS, run 09
     - SIGNOFF PASS, run 12
   * - setup slack at ss, ``func`` and ``shift``
     - +0.724 ns
     - +0.724 ns
   * - hold slack, every mode and corner
     - +0.085 ns at ff
     - +0.103 ns at ff
   * - ``core_clk`` insertion and skew at ss
     - 2.615 ns, 0.329 ns
     - 2.632 ns, 0.344 ns
   * - mean ``core_clk`` arrival at the port registers, ss and ff
     - 2.44 ns, 0.91 ns
     - 2.44 ns, 0.91 ns
   * - Gray pointer skew, worst spread and longest bit
     - 0.153 ns, 0.972 ns
     - 0.153 ns, 0.972 ns
   * - core chains 4 to 7
     - 707, 708, 708 and 708 flops
     - 709, 708, 708 and 708 flops
   * - block power at the workload
     - 86.8 mW
     - 86.8 mW
   * - block static drop, ``VDD`` and ``VSS``
     - 0.038%, 0.041%
     - 0.038%, 0.041%

Changes after release
---------------------

A change to a released block is taken as an ECO on its routed database, so that the layout
changes only where the change needs it. The RTL, constraints and flow scripts of the release
stay as they are, and make still rebuilds the released database from them.

Timing repairs
~~~~~~~~~~~~~~

The flow ends in an ECO stage, ``13_eco``, which takes the routed and filled database
``12_final`` and gives the database from which the GDS, the SPEF and the sign-off are made. It
extracts the layout at ss_100C_1v60 and ff_n40C_1v95 with the kit's maximum and minimum rules
and reads both modes' constraints. It then counts the endpoints whose setup or hold slack is
under the ECO margins, and the slew, capacitance and fanout violations. When there are none,
``12_final`` is passed on unchanged. Otherwise the stage:

- repairs slew, capacitance, setup and hold with buffers and cell sizes only, without pin swaps,
  rebuilt logic or changes to the clock tree,
- legalizes the new and resized cells while every other cell is locked,
- routes again each net whose pins changed or whose cells were added, resized or moved, by an
  incremental global route and a detailed route,
- repairs antennas in up to ``ECO_ANTENNA_ROUNDS`` rounds, lays the fill again and connects the
  supplies,
- checks the scan chains and the scan enable tree, and writes the timing before and after and
  the list of changed cells and nets to ``reports/13_eco_*.txt``.

``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` are the flow's own margins, 0.05 ns and 0.1 ns. A
single ECO can raise them on the make command line. In run 08, with the flow's own margins, the
stage upsized two hold buffers on the path from ``req_data[1]`` into the packet port, whose hold
slack at ff was 1 to 3 ps under 0.1 ns, and routed four nets again.

Note that the detailed router may also move the wires of nets next to the changed ones. In the
trial of run 08 it moved four such nets, two of them clock leaf nets, so the slack is read
again after the new layout is extracted, as the stage does.

For the hold repair of run 08 we tried a ``[frozen]`` table with a configuration outside the
repository:

.. code-block:: toml

   [frozen]
   start = "build/pnr/final.def"
   keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
   layers = ["met5", "via4"]
   except = ["input4297", "input4302"]
   reason = "hold repair by buffers and cell sizes on the routed layout"

The two cells under ``except`` were moved by one row as they were resized. Without that line
the check failed on them. It counted 21 cells added, 2 resized, 2 moved and 50 nets rerouted.

Functional changes
~~~~~~~~~~~~~~~~~~

A functional change lives in ``eco/NAME/``, and the frozen RTL is never edited. The bench in
``tb/`` changes only to test better, and every release must still pass it, so a change to it
is made under both sign-off configurations (run 13 made its lane-paced waits follow the core
period). The folder holds:

- ``rtl.patch``, the change to the RTL,
- ``tb.patch``, the matching change to the testbench and the reference model,
- ``eco.tcl``, the script that edits the routed database.

Make applies the patches to a copy of the sources under ``build/eco/NAME/`` and works only
there. ``ECO_NAME`` selects the change, ``no_surface`` for release 1.1.

=====================  ======================================================================
Target                 Work
=====================  ======================================================================
``eco-copy``           copies ``rtl/`` and ``tb/`` into ``build/eco/NAME/``, applies every
                       patch of ``eco/NAME/``, and writes the copy's design description
                       ``build/eco/NAME/design.json``, which names the copied files
``eco-synth``          synthesizes the copy with the release's script and constraints into
                       ``build/eco/NAME/synth/bottrop_vre.synth.v``
``eco-bench``          the sign-off's lock, design and bench checks of the ECO configuration
``eco-functional``     lists the changed cones (``eco/cones.py``) and runs ``eco.tcl`` on a copy
                       of the release's final database
``eco-repair``         repairs timing to the release's ECO margins (``eco/repair.tcl``)
``eco-final``          the GDS and the slow and fast parasitics of the ECO layout
``eco-checks``         the project's own checks on the ECO layout
``eco-handoff``        the 13 hand-off views of the ECO layout in ``build/eco/NAME/handoff/``,
                       checked, with the pin order file compared to the release's
``eco-signoff``        all of the above, the picture, the sign-off of the ECO configuration
                       and the timer gap against it
``bench-period``       the sign-off's design and bench checks of the release's sources
                       (``BENCH_SOURCES=1.0``) or the copy's (``1.1``) at another core period
                       (``PERIOD_NS``), each into ``build/bench_period/``
=====================  ======================================================================

No tool computes the netlist change, so it is made from the two synthesized netlists. Register
and memory names match between the release's netlist and the new one, while gate and net names
do not. ``eco/cones.py`` simulates both netlists on the same random values at the registers,
memory outputs and inputs, and lists each register, memory pin and output whose input function
differs, and each new register. It writes their fan-in cones in the new netlist as an edit list.
The equivalence checks of the sign-off then prove the result against the new netlist and the
patched RTL. ``eco.tcl`` reads the edit list and:

- adds the cones' cells and the new registers as scan flops, and moves each changed endpoint to
  its new cone,
- removes the gates, buffers and tie cells that then drive nothing,
- places each new cell between its drivers and loads, joins a new flop to the nearest leaf of
  its clock tree, and stitches it into the nearest core chain that keeps the four core chains
  within one flop of each other,
- legalizes the new cells with every cell of the release locked, and buffers the new nets for
  slew and capacitance with every other net and cell held,
- routes the touched nets by an incremental global route and a detailed route, repairs
  antennas and lays the fill again.

``eco/repair.tcl`` then repairs setup and hold to ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN`` with buffers only, every existing cell held in its place and size. It times
the way the sign-off does, which the release's ECO stage does not. It extracts the DEF with
OpenROAD and the kit's contact resistances, times each corner in a session of its own, and
reads the parasitics before the constraints, because the port budgets' reference register is
chosen when the constraints are read. ``make timer-gap`` puts its worst setup and hold in each
mode and corner beside a sign-off report, and fails on a gap over 5 ps.

The ECO has its own sign-off configuration, ``signoff/bottrop_vre_eco1.toml`` for release
1.1. It includes the same limits file as the release, so every limit and goal of 1.0 binds
the new layout, and it repeats the release's modes, port budgets, exceptions and crossings.
Its design description is the copy's, so the bench, coverage, mutant and RTL checks read the
patched sources, and its ``[files]`` name the copy's netlist and the ECO's layout. Its
``[[fault]]`` entries plant eight faults of the flag's logic (``tests/cases/flag_*.patch``) in
the copy, and each must fail the bench. Its
``[frozen]`` table starts from the release's ``build/pnr/final.def`` and keeps the ports, the
pin shapes, the pin order, the outline, the placement of every remaining cell, the clock tree
and the met5 and via4 layers. The cells that the change removes and the flops that it adds to
the clock tree are named under ``except``. ``netlist``, ``logic`` and ``base_layers`` are left
out, because a functional change adds gates and wires on the base layers. Its own ``[[goal]]``
entries bound the cells moved, resized and added and the nets rerouted.

The frozen check of release 1.1 (run 12) counted 89 cells added, 70 removed, none resized or
moved, and 291 nets rerouted, against goals of at most 115 added, none moved or resized and at
most 320 rerouted. The ECO placed 94 new cells by its own change lists: the edit list's 32 gates
and 2 flops, 50 electrical buffers, 5 hold buffers and 5 antenna diodes. The frozen check's
count leaves out the antenna diodes, as it leaves out fill (run 13).

Release 2.0
-----------

Release 2.0 is release 1.1's function with ``core_clk`` at 100 MHz (10.0 ns) in ``func``.
Scan shift stays at 20 MHz on ``core_clk`` and the lane clocks at 72 MHz. The block is a new
layout on new base layers, made for the slot of release 1.0, so the chip takes it without a
change to its floorplan, the PHY or the supply.

Nothing at the block's edge moves:

- the outline and die area, the pins with their order, layers and shapes, and the supply pins
  are those of release 1.0,
- the PHY pin view is ``flow/phy_pins.lef`` as before, and the floorplan check holds the lane
  pins to it,
- the budgets at the pins keep their values in ns (Clocks and budgets at the pins), with the
  same drivers and loads, insertion and skew limits, and reset sequencing,
- what the PHY and the host link must do is unchanged.

The scan ports are the one exception among the budgets, because they take a fifth of the core
period in ``func``, which is 0 to 2.0 ns at 10.0 ns. In ``shift`` they keep 0 to 10.0 ns.

Every cycle count at the ports is that of release 1.1, so each read takes four fifths of its
time there. With ``slice_ready`` held high an en-face slice ends 2.61 us after its request is
accepted, a B-scan 1.33 us and the surface map 5.17 us. ``req_ready`` rises within 40 ns of
the release of ``core_rst_n``, and a volume whose lanes all go quiet ends by its
timeout 41.0 us after the last whole profile. Acquisition is paced by the lanes and still takes at
least 242 us a frame.

The host link's registers must run on the same ``core_clk`` at 100 MHz, with their tree
balanced to the block's insertion at its port registers as the grade's Liberty views give it.
The grade's trees are new and built from inverters, so the mean arrival given for release 1.0
does not carry over. The chains are also new, so test patterns must be generated from the 2.0
netlist. No synchronizer is added, and the capture masks of Modes and test pins still apply.

Block power rises with the clock, since the core logic and the macros' clocks run a fifth
faster. In the grade's sign-off (run 15) the workload drew 93.9 mW at 10 ns, against 86.8 mW
for release 1.0 at 12.5 ns, and 77.0 mW of it is charged to the macros. Both rest on the
macros' typical-only views and are estimates. The grid and the supply pins are release 1.0's,
and with the straps fed at both ends the grade draws the largest drop of any release, which
sets the block's share in Power.

The capture rules of Modes and test pins carry over with the grade's figures. In a capture
cycle the core reset through the bypass misses removal by up to 0.713 ns at ss (0.483 ns in
release 1.0) and a lane reset by 0.040 ns at ff, so both reset pins must stay steady through
capture, as before. Every crossing register path meets hold in capture, by at least
0.159 ns at ff.

Take the 2.0 hand-off set as a whole. ``make grade-handoff`` writes it into
``build/grade100/handoff/`` from the grade's routed layout, as the same 13 files under the
same names as the 1.0 set of Hand-off, and checks it as ``make handoff`` does, with the
functional SDC held to ``core_clk`` at 10.0 ns. It then compares the abstract with release
1.0's (``build/handoff/bottrop_vre.lef``), the outline and every pin's direction, use, layers
and shapes, supply pins included, and the pin order file with release 1.0's byte for byte.
Release 1.0's hand-off must be built first, and a missing file or any difference fails the
target. No view of release 1.0 or 1.1 applies to the 2.0 layout.

Spare cells
~~~~~~~~~~~

Release 2.0 carries 19 groups of spare gates for changes made in metal alone. *BOTTROP-VRE
specification*, section Release 2.0, gives their cells. Each group is one row of cells named
``spare_gNN_KIND_I`` (for example ``spare_g07_nand2_1``, the second NAND gate of group 7),
with its tie cell ``spare_gNN_tie`` and tie net ``spare_gNN_low``. The groups stand on a grid
of 8 x 4 points over the core, less the points over the macros and their halos. Seven lie in
a row about 215 um from the south die edge, just above the lane regions and outside them, and
eight in a row about 640 um up, under the south bank row, one of them just north of the
surface map. Two stand in the corridor between the south banks and two in the gap between the
north banks. The exact places are in ``reports/spare_cells.txt`` of the layout folder
(``build/grade100/pnr/reports/spare_cells.txt``), which ``flow/spare_cells.tcl`` writes.

A metal-only change keeps every layer up to and including li1, in which the cells and their
pins are drawn. It redraws the contacts from li1 to met1 and the signal layers met1 to met4
with their vias. met5, via4 and the power grid stay as they are. To use a spare, the change:

- clears dont_touch on the cell and its tie net,
- cuts each input that it needs from the tie net and connects it to its new source,
- connects the spare's output, which is open, to the load, and cuts that load from its old
  driver.

The tie cell stays in place and keeps holding the inputs that are not used. Only the nets
whose pins change are routed again, with every other wire held as it is, because the router
otherwise moves neighbouring and clock leaf wires, and no cell can be added to mend the hold
that this costs. Release 2.1 is such a change, and section Release 2.1 gives its steps. The
spares hold no flop, so a change that needs a register cannot be made in metal alone.

Spare placement and drive
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare grid is uniform over the core, while the function's cells crowd the south centre,
so the groups differ widely in what they can reach. ``make spare-table``
(``scripts/spare_table.py``) reads release 2.0's final DEF (MD5 6c6e45b3268fad00122ef94a4750d0e5)
and counts as function cells every standard cell but the spares, their tie cells, taps, fill,
decap and antenna diodes, 18,361 in all. For each group it gives the gap from the group's
outline to the nearest function cell (in x plus y, 0 where they abut) and the number of
function cells whose centre lies within 200 um of the group's centre in x and in y. Run 18:

=========  ===============  =============  ===============
Group      Centre (um)      Nearest (um)   Cells in reach
=========  ===============  =============  ===============
g00        223.6, 216.2     110.3          13
g01        646.8, 216.2     127.1          12
g02        1070.2, 216.2    80.6           1,174
g03        1493.8, 216.2    0.0            5,488
g04        1908.1, 216.2    0.0            3,081
g05        2764.6, 216.2    141.0          4
g06        3188.9, 216.2    191.0          3
g07        223.6, 640.6     113.9          4
g08        646.8, 640.6     131.3          4
g09        1070.2, 640.6    95.0           5
g10        1493.8, 640.6    0.0            4,509
g11        1908.1, 640.6    2.7            1,417
g12        2343.0, 648.7    11.0           22
g13        2764.6, 640.6    88.7           3
g14        3188.9, 640.6    111.6          4
g15        1500.3, 1064.9   2.7            199
g16        1909.0, 1064.9   0.0            244
g17        1500.3, 1489.2   70.7           9
g18        1909.0, 1489.2   68.0           10
=========  ===============  =============  ===============

Twelve groups have fewer than 50 function cells within reach, and only g02, g03, g04, g10 and
g11 stand among more than 1,000. A change in the logic of the south centre will use those five
first. Groups 0, 1, 5 to 9, 13 and 14 lie 89 to 191 um from any function cell and serve only
where a long wire is acceptable.

A spare's reach is set by the design's slew limit of 0.75 ns at ss. The same script reads the
output transition tables of sky130_fd_sc_hd__ss_100C_1v60 and takes, for each spare master,
the load at which the slowest arc reaches 0.75 ns with an input transition of 0.30 ns. The
wire length is that load at 0.18 fF/um, without the sink pins and the wire's resistance.

==========  =========================  ============  ========================
Master      Load at 0.75 ns (fF)       Wire (um)     Liberty maximum (fF)
==========  =========================  ============  ========================
nand2_2     90.8                       505           184.0
nor2_2      42.0                       233           86.1
inv_2       104.0                      578           209.7
mux2_2      92.0                       511           186.8
xor2_1      21.6                       120           45.8
a21oi_2     37.5                       208           77.8
buf_4       173.3                      963           353.4
==========  =========================  ============  ========================

An input transition of 0.10 or 0.75 ns moves these loads by 4% at most. Each sink takes 1.5 to
4.9 fF (a flop's D to an a21oi_2 input), which shortens the reach by 8 to 27 um a sink. Note
that the Liberty maximum is twice the usable load, so a net that passes the library's
capacitance check can still break the slew limit. The nor2_2, a21oi_2 and xor2_1 reach about
200 um or less and suit local logic only, while a long new net is driven by a nand2_2, mux2_2,
inv_2 or buf_4.

Synchronizer settling deck
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronizer figures of *BOTTROP-VRE specification*, section Synchronizer settling at 10 ns,
come from two decks: ``spice/settling.sp`` (resolution constant and aperture of the first stage)
and ``spice/sync_stages.sp`` (clock-to-Q of the first stage, setup of the second-stage cells and
the settling time on each side). ``make settling`` first extracts sdfrtp_1 and sdfrtp_2 from the
kit's layouts with Magic (``spice/extract_cells.tcl``), then runs each deck on the kit's cell
netlists and on the extracted ones, four ngspice runs side by side on one thread each. It writes
the logs and a summary, ``settling.txt``, into ``build/docs_review/`` (``SETTLING_DIR`` moves
them), in about two minutes. The decks read the kit's models and cells from
``$PDK_ROOT/sky130A`` at run time, so the chip team can rerun them on its own PDK install or
move them to another corner by changing the model section, the temperature and the supply.

The target fails when Magic or the simulator stops, when an extracted cell holds a different
number of transistors from the kit's netlist, when a bisection's bracket never moved, or when a
figure is missing or unparsed in the summary.

The settling time in layout for each synchronizer comes from ``make crossing-paths``, which
times the path from each first stage to its second stage's D pin at ss on a routed layout.

Release 2.1
-----------

Release 2.1 is release 2.0 with two changes of the status word (*BOTTROP-VRE interface*, section
Status word). An ``ARM`` clears ``bad_opcode`` with the other flags, and bits [31:28] of every
status beat carry the revision, 4'h1, where releases 1.0 to 2.0 read 0. Host software that
checks reserved bits must allow the revision. The field numbers the register interface, which
release 2.2 keeps, so release 2.2 reads 4'h1 as well. Nothing else at the ports changes, and the
pins, budgets, clocks, modes, supply pins and cycle counts are release 2.0's.

The change is made in metal alone on release 2.0's base layers, so the chip takes the 2.1 masks
from met1 up in place of 2.0's, with every layer up to li1 and met5 and via4 unchanged. No
register or scan flop is added or moved, so the chains and the test patterns of 2.0 still
apply. Take the 2.1 hand-off set as a whole. ``make sw-handoff`` writes it into
``build/eco/status_word/handoff/`` with the same 13 files as the 2.0 set, and fails unless its
abstract and its pin order file equal release 2.0's.

Change made in metal
~~~~~~~~~~~~~~~~~~~~

``make sw-changes`` compares release 2.0's synthesized netlist with the patched copy's, finds
the endpoints whose function changes (the D pins of the eight ``held_beat[28]`` entries, of
``slice_data[28]`` and of ``bad_opcode``), and finds on the routed netlist the nets or pins whose
new value is the old one with one term cleared. ``make sw-layout`` then runs
``eco/status_word/eco.tcl`` on a copy of 2.0's final DEF. The script takes the spare group
nearest to the change, clears dont_touch on the spares that it uses, and rewires:

- ``spare_g04_nand2_0`` and ``spare_g04_inv_0`` make ``_01133_ & !status_push``, which now
  drives the entries' D gate and the gate before ``slice_data[28]``'s D, so that bit 28 of a
  status beat is 1,
- ``spare_g04_mux2_0``, with ``arm`` on its select and the group's tie-low on A1, takes the hold
  term of ``bad_opcode``'s next state, so that an ``ARM`` clears it.

In the routing session every other signal net becomes special wiring, so the router takes it
as an obstacle and cannot move it. Only the eight nets whose pins change are routed, with
jumpers as the only antenna repair, and the session stops if routing adds a cell.
``eco/status_word/splice.py`` then writes those eight net entries into 2.0's DEF text, and every
other line stays as it was. The same steps serve a later change on these base layers. Before
choosing spares, read Spare placement and drive: a long new net needs a nand2_2, mux2_2, inv_2
or buf_4, and its sources need drivers of strength 2 or more.

The table gives the figures of release 2.1 beside those of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 16)
     - Release 2.1 (run 21)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack at ss, ``func``
     - +0.274 ns
     - +0.272 ns
   * - hold slack, every mode and corner
     - +0.096 ns at ff
     - +0.096 ns at ff
   * - ``core_clk`` insertion and skew at ss
     - 2.723 ns, 0.283 ns
     - 2.723 ns, 0.283 ns
   * - Gray pointer skew, worst spread and longest bit
     - 0.123 ns, 0.931 ns
     - 0.123 ns, 0.931 ns
   * - cells added, removed, moved and resized
     - not applicable
     - 0, 0, 0 and 0
   * - nets rerouted
     - not applicable
     - 8
   * - spare cells left
     - 190
     - 187
   * - block power at the workload
     - 93.9 mW
     - 93.9 mW
   * - wire length
     - 1,087,650 um
     - 1,088,240 um

Release 2.2
-----------

Release 2.2 is release 2.1's function at release 2.0's clocks, with each macro clock gated by
its accesses to save power (*BOTTROP-VRE specification*, section Release 2.2). It takes the same
slot, and nothing changes at the pins:

- the outline and die area, the pins with their order, layers and shapes, and the supply pins
  are those of release 1.0, and the PHY pin view and the floorplan check are as before,
- every port cycle and every status bit is release 2.1's, so the revision still reads 4'h1,
- the clocks (``core_clk`` at 10.0 ns in ``func`` and 50 ns in ``shift``, the lane clocks at
  72 MHz), the budgets at the pins, the modes and the reset sequencing are release 2.0's.

The block is a new layout on new base layers, so the chip takes new masks for every layer in
place of those of release 2.0 or 2.1. Its clock trees and chains are new as well, so the host
link's tree is balanced to the insertion that the 2.2 Liberty views give, and test patterns must
be generated from the 2.2 netlist. Take the 2.2 hand-off set as a whole. ``make lp-handoff``
writes it into ``build/lowpower/handoff/`` with the same 13 files as the 2.0 set, checks it as
``make handoff`` does, and fails unless its abstract and its pin order file equal release 2.0's
in ``build/grade100/handoff/``, which ``make grade-handoff`` must have built first.

The macros are not clocked during shift. Each memory clock gate is held shut while ``scan_en``
is 1, so a shift writes no memory, where the macros of release 2.0 take ``core_clk`` through
shift. A capture cycle clocks every macro whose select was shifted in as 1 and can write it, so
the memory contents are still not kept through a scan test. The macros are on no chain and no
pattern needs them, and the capture masks of Modes and test pins still apply.

Power of release 2.2
~~~~~~~~~~~~~~~~~~~~

Release 2.2 draws 70.014 mW on the workload at 10 ns, against 93.857 mW for release 2.0. Both
figures are the sign-off's ``power_mw`` on its own layout, with the same check, corner,
workload run and 51 mW charged for the macros as in section Power of release 2.1, so both are
estimates. Release 2.0's comes from a power check of run 28's layout in the working tree, equal
to its recorded figure, and release 2.2's from its sign-off (run 31). ``make power-groups``
splits the first and ``make power-groups-lp`` the second, in mW:

=======================================  =============  =============
Group                                    Release 2.0    Release 2.2
=======================================  =============  =============
eight banks (Liberty)                    22.26          2.15
surface map (Liberty)                    3.77           0.14
flops and latches                        7.95           8.12
clock tree cells                         5.97           5.70
clock gates                              0.10           0.10
memory clock gates                                      0.03
combinational                            2.81           2.78
charged to the nine macros               51.00          51.00
``power_mw``                             93.86          70.01
=======================================  =============  =============

Release 2.2's flops and latches include the 34 spare flops, and its combinational group the
spare gates, 0.161 mW in all. The rest of the flops' 0.17 mW rise was not broken down.

Each bank now sees one clock edge for each access. Over the workload (29,293.5 core cycles)
each bank is accessed on 2,624 cycles (9.0%), port 0 of the surface map on 1,536 (5.2%) and
port 1 on 512 (1.7%), and those are the edges that each port sees. A bank draws 0.268 to
0.270 mW, 29.9 to 30.1 pJ for each access, and the surface map 0.141 mW for its 2,048, against
2.78 mW and 3.77 mW with the clocks running on every cycle. ``clk1`` of each bank stays
stopped, as before.

The static drop falls with the current, on release 2.0's grid: 0.031% of the supply at 70 mW
(0.56 mV), against 0.044% for release 2.0.

Clock tree of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is rebuilt for power. Its leaves are cut at 150 um, not 60, so each holds about ten
sinks, and every leaf is driven by a clkinv_4, since the tree builder's own choice of clkinv_8
and clkinv_16 leaves loaded the upper levels more than the fewer leaves saved. The trunk of
core_clk ahead of its first branch is three clkinv_16. Each memory gate stands at its macro's
clock pin, outside the halo, with its SCE tie beside it, and the tree builder taps it early by
the gate's own delay, as it does the read register's gates. ``make lp-clock-tree-cells`` traces
both trees:

=====================================  =============  =============
Figure                                 Release 2.0    Release 2.2
=====================================  =============  =============
tree cells, clock gates counted        777            575
leaf drivers                           557            371
core sinks a leaf                      6.3            9.7
input capacitance of leaf drivers      6.08 pF        3.75 pF
core depth                             6 to 12        6 to 14
tree and gate power                    6.07 mW        5.83 mW
core_clk insertion and skew at ss      2.723, 0.283   2.880, 0.327
macro clock pins at ss, latest, skew   2.570, 0.253   2.689, 0.295
=====================================  =============  =============

Insertion and skew are those of ``make grade-check-clocks`` and ``make lp-check-clocks`` on the
routed layouts, with the macro pins counted into core_clk's figures. Clock pin slew at tt rises
to 132.4 ps against the 150 ps limit, from the longer leaf wires of the small drivers. The lane
trees keep 1.22 to 1.37 ns of insertion and 0.037 to 0.056 ns of skew at ss.

Spare groups of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups stand where the function's cells are. After global placement the spare stage
clusters the 16,852 function cells, one cluster for every 1,000, and puts a group at each
cluster's centre, or next to it where the centre has no room (run 30). Each of the 17 groups
holds three nand2_2, two mux2_2, two inv_2, a buf_4, two sdfrtp_1 and a conb_1, 187 cells in
all. The two scan flops of each group are on the core chains and the core tree, with D on the
group's tie-low output and RESET_B on the core reset, so a metal-only change can use one
without touching the clock tree. Each tie cell drives 17 inputs, under the fanout limit of 20.
The table is ``make lp-spare-table``. Its window is 400 um square about each group's centre,
as in release 2.0's table (section Release 2.0), where 12 of the 19 grid groups had fewer than
50 function cells in it. In release 2.2 none has fewer than 174, and 13 have more than
1,000.

=========  ================  ===============
Group      Centre (um)       Cells in window
=========  ================  ===============
g00        1232.3, 202.6     2,474
g01        1487.4, 248.9     5,207
g02        1426.0, 202.6     4,973
g03        1602.0, 202.6     5,880
g04        1790.8, 202.6     4,300
g05        2825.1, 1130.2    198
g06        1883.5, 265.2     3,341
g07        1758.8, 376.7     5,379
g08        1606.8, 374.0     6,401
g09        1466.7, 417.5     5,135
g10        1634.8, 564.4     6,374
g11        1635.5, 719.4     3,808
g12        1838.8, 539.9     3,533
g13        2053.2, 1130.2    349
g14        1372.2, 1143.8    228
g15        1487.0, 559.0     5,242
g16        627.2, 1160.1     174
=========  ================  ===============

Groups g00 and g02 to g04 belong to clusters whose centres fell inside the lane regions, which
hold lane-clocked logic alone, so they stand at the regions' north edge, 78 to 85 um from their
centres. Groups g05, g13, g14 and g16 stand in the channel between the bank rows, at the
centres of the clusters there. A spare sdfrtp_1 drives about 57 fF at 0.75 ns of slew at ss,
about 317 um of wire, the gates as in release 2.0's table.

Release 3.0
-----------

Release 3.0 is release 2.2 with the surface map in the 32 x 256 macro, read one word a
``SURFACE`` beat (*BOTTROP-VRE specification*, section Release 3.0). It takes the same slot, and
at the pins only the pace of a ``SURFACE`` read changes:

- the outline and die area, the pins with their order, layers and shapes, and the supply pins
  are release 1.0's, and its abstract and pin order file equal release 2.0's,
- a ``SURFACE`` response gives its 256 beats one a cycle, the first 6 and the last 261 cycles
  after the accepting edge with `slice_ready` high, where release 2.2 gives them two cycles
  apart and ends at 517. The host link's buffer for a surface map must therefore take a beat a
  cycle, as it does for an en-face slice,
- every beat's bytes, every status bit and the revision 4'h1, the clocks, budgets, modes and
  reset sequencing are release 2.2's.

The block is a new layout on new base layers, so the chip takes new masks for every layer, and
test patterns come from the 3.0 netlist. ``make wm-handoff`` writes the set into
``build/widemap/handoff/`` with the same 13 files as the 2.2 set, checks it, and fails unless its
abstract and its pin order file equal release 2.0's in ``build/grade100/handoff/``, which
``make grade-handoff`` must have built first, after ``make handoff`` for release 1.0's. Nine macros
are clocked behind nine memory clock gates, which stay shut in shift as in release 2.2.

Release 3.0 draws 69.84 mW on the workload at 10 ns against release 2.2's 70.01 mW, with the map
still charged at 3 mW as the statement of work charges the 1 KB map (run 35). The map's port 0
sees 1,280 pulses on the workload, against 2,048 on the two ports of release 2.2's map. A run
with the map charged at 6 mW gives 72.84 mW and the same static drop, 0.031%. Clock pin slew at
tt is 133.1 ps, core_clk's insertion and skew at ss 2.881 and 0.385 ns with the macro pins
counted.

The spare groups stand at the clusters of the placed cells as in release 2.2, 17 groups of 11
cells with two reset scan flops each (``make wm-spare-table``). None has fewer than 136 function
cells in its 400 um window, and 12 have more than 1,000.

=========  ================  ===============
Group      Centre (um)       Cells in window
=========  ================  ===============
g00        1211.2, 205.4     2,163
g01        1348.0, 202.6     3,786
g02        1416.6, 202.6     4,007
g03        1601.5, 202.6     4,360
g04        1784.8, 202.6     3,522
g05        1924.2, 202.6     2,438
g06        1818.4, 281.5     3,295
g07        1489.7, 240.7     3,960
g08        1551.1, 564.4     5,021
g09        1721.5, 480.1     5,125
g10        1871.5, 629.7     3,976
g11        2916.9, 1130.2    136
g12        1748.0, 1056.7    623
g13        1155.1, 1168.2    239
g14        1665.0, 752.1     5,191
g15        2277.9, 1151.9    237
g16        515.2, 1171.0     139
=========  ================  ===============

Release 3.1
-----------

Release 3.1 is release 3.0 with two mends in the lane alignment after resets (*BOTTROP-VRE
specification*, section Release 3.1). It takes the same slot, and nothing changes at the pins:

- the outline and die area, the pins with their order, layers and shapes, and the supply pins
  are release 1.0's, and its abstract and pin order file equal release 2.0's,
- the cycle counts, status word, clocks, budgets, modes and reset sequencing are release 3.0's,
- a lane that rejoins after a lane or core reset while the other lanes hold no backlog, and a
  lane reset outside a volume, behave as *BOTTROP-VRE interface* says, where releases 1.0 to 3.0
  could lose a frame start or end a volume armed just after a short lane reset. With backlog a
  lane reset can still cost the next frame start, until release 3.3.

The block is a new layout on new base layers, so the chip takes new masks for every layer, and
test patterns come from the 3.1 netlist: the lane chains hold 327 flops each and the core chains
729, 729, 729 and 730. At its commit ``make wm-handoff`` writes the set into
``build/widemap/handoff/`` and holds it to release 2.0's as for release 3.0.

Release 3.1 draws 69.81 mW on the workload at 10 ns. Its drop with every strap fed at both
ends is 0.224% on ``VDD`` and 0.218% on ``VSS`` (run 38), inside the block's share in Power.
Clock pin slew at tt is 146.8 ps, on a lane 1 leaf, and core_clk's insertion and skew at ss
2.884 and 0.302 ns with the macro pins counted.

The spare groups stand at the clusters of the placed cells as in release 3.0, 17 groups of 11
cells with two reset scan flops each (``make wm-spare-table``). None has fewer than 133 function
cells in its 400 um window, and 13 have more than 1,000.

=========  ================  ===============
Group      Centre (um)       Cells in window
=========  ================  ===============
g00        1224.8, 208.1     2,290
g01        1376.3, 205.4     4,192
g02        1459.1, 205.4     4,498
g03        1611.2, 208.1     5,174
g04        1794.9, 208.1     3,997
g05        1861.8, 325.0     3,165
g06        1755.8, 447.4     5,649
g07        1535.7, 240.7     4,975
g08        1473.6, 580.7     4,448
g09        1553.0, 420.2     4,914
g10        1641.5, 618.8     6,060
g11        1871.7, 616.1     3,161
g12        2926.3, 1132.9    133
g13        1733.3, 1056.7    412
g14        1652.1, 757.5     3,979
g15        2273.3, 1154.6    231
g16        851.9, 1162.8     161
=========  ================  ===============

Release 3.2
-----------

Release 3.2 is release 3.1 with one more mend in the lane alignment (*BOTTROP-VRE specification*,
section Release 3.2). It takes the same slot, and nothing changes at the pins:

- the outline and die area, the pins with their order, layers and shapes, and the supply pins
  are release 1.0's, and its abstract and pin order file equal release 2.0's,
- the cycle counts, status word, clocks, budgets, modes and reset sequencing are release 3.1's,
- a lane that stops once its marker is in the buffer ends an armed or acquiring volume with a
  sequence break within a few cycles, as *BOTTROP-VRE interface* says, where releases 1.0 to 3.1 could
  wait for the timeout or the next profile.

The block is a new layout on new base layers, so the chip takes new masks for every layer, and
test patterns come from the 3.2 netlist, whose chains are as long as release 3.1's (327 flops in
each lane chain, 729, 729, 729 and 730 in the core chains). ``make wm-handoff`` writes the set
into ``build/widemap/handoff/`` and holds it to release 2.0's.

Release 3.2 draws 70.27 mW on the workload at 10 ns. Its drop with every strap fed at both ends
is 0.222% on ``VDD`` and 0.217% on ``VSS`` (run 41), inside the block's share in Power. Clock pin
slew at tt is 144.8 ps, on a lane 0 synchronizer, and core_clk's insertion and skew at ss 2.957
and 0.312 ns with the macro pins counted.

The spare groups stand at the clusters of the placed cells, 17 groups of 11 cells with two reset
scan flops each (``make wm-spare-table``). None has fewer than 162 function cells in its 400 um
window, and 13 have more than 1,000.

=========  ================  ===============
Group      Centre (um)       Cells in window
=========  ================  ===============
g00        1235.1, 208.1     2,377
g01        1361.6, 205.4     3,943
g02        1456.6, 205.4     4,513
g03        1628.2, 208.1     5,135
g04        1790.5, 205.4     3,870
g05        1862.8, 292.4     3,080
g06        1811.7, 496.4     5,172
g07        1540.5, 240.7     4,859
g08        1522.1, 450.2     4,565
g09        1674.6, 695.0     5,190
g10        1665.7, 439.3     5,872
g11        1889.4, 635.1     2,919
g12        2848.6, 1141.0    162
g13        1442.1, 1130.2    164
g14        1524.9, 613.4     5,065
g15        2092.3, 1130.2    270
g16        652.0, 1149.2     188
=========  ================  ===============

Release 3.3
-----------

Release 3.3 is not signed off. Its sign-off (run 43) missed one planted fault of a project
check, as the README says, so release 3.2 stays the signed-off release for this slot at 10 ns.

Release 3.3 is release 3.2 with one more mend in the lane alignment (*BOTTROP-VRE
specification*, section Release 3.3). It takes the same slot, and nothing changes at the pins:

- the outline and die area, the pins with their order, layers and shapes, and the supply pins
  are release 1.0's, and its abstract and pin order file equal release 2.0's,
- the cycle counts, status word, clocks, budgets, modes and reset sequencing are release 3.2's,
- a lane fresh from a lane or core reset rejoins at the first slot for which its marker comes,
  also while the other lanes hold backlog, so an ``ARM`` accepted after a lane reset takes the
  next frame start, where releases 1.0 to 3.2 could skip it.

The block is a new layout on new base layers, so the chip takes new masks for every layer, and
test patterns come from the 3.3 netlist: the lane chains hold 327 flops each and the core chains
731, 731, 731 and 732. ``make wm-handoff`` writes the set into ``build/widemap/handoff/`` and
holds it to release 2.0's.

Release 3.3 draws 70.14 mW on the workload at 10 ns. Its drop with every strap fed at both ends
is 0.223% (run 43), inside the block's share in Power. Clock pin slew at tt is 132.6 ps, and
core_clk's insertion and skew at ss 2.985 and 0.324 ns with the macro pins counted.

Release 1.2
-----------

Release 1.2 is the block at 80 MHz with release 1.1's function and the four mends in the lane
alignment of releases 3.1 to 3.3 (*BOTTROP-VRE specification*, section Release 1.2). It takes
release 1.0's slot, and nothing changes at the pins:

- the outline and die area, the pins with their order, layers and shapes, and the supply pins
  are release 1.0's, and its abstract and pin order file equal release 1.0's,
- the cycle counts, status word, clocks (``core_clk`` at 12.5 ns), budgets, modes and reset
  sequencing are release 1.1's,
- a lane reset or a lost lane behaves at the ports as *BOTTROP-VRE interface* says, where
  releases 1.0 and 1.1 could lose a frame start after a reset, end a volume armed just after a
  short lane reset, or leave a volume whose frame start a stopped lane cut waiting for the
  timeout.

The block is a new layout on new base layers, so the chip takes new masks for every layer, and
test patterns come from the 1.2 netlist: the lane chains hold 327 flops each and the core chains
724, 725, 725 and 725, and 34 spare scan flops stand in them. ``make al-handoff`` writes the set
into ``build/align80/handoff/`` and holds it to release 1.0's.

Release 1.2 draws 87.01 mW on the workload at 12.5 ns, against 86.8 mW for release 1.1. Its drop
with every strap fed at both ends is 0.262% (run 44). Clock pin slew at tt is 143.3 ps, and
core_clk's insertion and skew at ss 2.890 and 0.410 ns with the macro pins counted.
