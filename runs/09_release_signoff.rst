Run 09: release sign-off from a clean checkout
==============================================

Run 09 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 15233bc, with an
empty build folder, an empty home folder and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set.
It rebuilt synthesis, every layout stage including the new ECO stage, the GDS, the parasitics,
the pictures, the project checks and the hand-off, and then ran the whole sign-off under the
limits at RTL freeze (cell limit 36,000, die area at most 5,820,000 um2). It took 22 minutes,
and ``runs/signoff.csv`` is the file it wrote.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  slack        45 of 45 items passed, 116 s
    PASS  clocks       22 of 22 items passed, 184 s
    PASS  ir           2 of 2 items passed, 307 s
    PASS  lvs          11 of 11 items passed, 551 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 54 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bottrop_vre: 30 passed; not applicable: frozen, rebuilt, levels, record

The project checks passed before it: floorplan (with the PHY pin view and the eight chains),
clock insertion and skew, Gray pointer skew (16 of 16), equivalence of the routed netlist, scan
shift through all eight chains, four-state, capture hold, and the hand-off check (17 items).

Burn-down under the new limits
------------------------------

A first whole sign-off of the run 06 layout under the new limits (commit 8e898a8, in the
working tree) passed every check but one. Its faults check failed because the planted-fault
inputs were moved to ``tests/cases/`` while it ran, which was our own doing and no fault of
the design. The die of 5,816,300 um2 met the new goal, and 13,082 synthesized cells met the
size bar. No class of setup, hold, crossing, slew, capacitance, fanout, layout, power, DRC or
LVS check failed, so nothing in the design was changed for the limits.

Two clean-checkout runs failed before run 09, both in the faults check and both in the new
swapped PHY view fault:

- commit 926e0dc: the fault's command named the swapped view on the make command line, and
  the clean copy, which runs the same command without the fault, had no such file. The
  configuration now points the check at the bad view by a patch.
- commit 45924f8: the patch set the check's variable with ``?=``, and ``make signoff`` had
  already exported the good view into the environment, so the check read it and passed. The
  patch now uses ``:=``.

Every other check passed in both runs with the figures of run 09. The first ran outside the
project's usual parent folder, so its lock check had nothing to compare.

Closure
-------

``make closure`` on the run 09 build, with the sign-off's own parasitics
(``TIMING_SPEF_SLOW`` and ``TIMING_SPEF_FAST`` set to ``build/signoff_full/parasitics``),
gives the worst slack of each path class. Its overall worst figures equal the sign-off's
(setup +0.724 ns, hold +0.085 ns in ``func`` and +0.093 ns in ``shift`` at ff). The crossing
bounds have no hold check in either mode, and removal has none in ``shift``, where every reset
pin is driven from ``core_rst_n`` through the bypass.

.. list-table:: Worst slack by path class in ns (make closure on the run 09 layout, sign-off parasitics)
   :header-rows: 1

   * - Path class
     - Setup ss func
     - Setup ss shift
     - Hold ff func
     - Hold ff shift
     - Hold ss func
     - Hold ss shift
   * - crossing bound
     - +0.724
     - +0.724
     - excepted
     - excepted
     - excepted
     - excepted
   * - macro read, half cycle
     - +1.233
     - +19.983
     - +6.618
     - +25.368
     - +6.802
     - +25.552
   * - macro inputs
     - +5.687
     - +43.187
     - +0.252
     - +0.252
     - +0.799
     - +0.799
   * - core register to register
     - +1.753
     - +39.253
     - +0.103
     - +0.103
     - +0.546
     - +0.546
   * - lane register to register
     - +7.106
     - +43.267
     - +0.165
     - +0.165
     - +0.720
     - +0.720
   * - clock gate enables
     - +4.139
     - +41.639
     - +0.434
     - +0.434
     - +1.436
     - +1.436
   * - lane input
     - +6.085
     - +40.899
     - +1.599
     - +1.902
     - +1.075
     - +1.927
   * - request and slice ports
     - +2.100
     - +39.595
     - +0.085
     - +0.093
     - +0.407
     - +0.411
   * - scan ports
     - +7.136
     - +32.686
     - +0.293
     - +0.275
     - +0.950
     - +0.955
   * - recovery and removal
     - +4.235
     - +1.228
     - +0.098
     - excepted
     - +0.345
     - excepted

.. list-table:: Worst path of each class (setup at ss in func, hold at ff in func)
   :header-rows: 1

   * - Path class
     - Worst setup path
     - Worst hold path
   * - crossing bound
     - ``u_lane_rx3.storage[7][8]$_DFFE_PP_/Q`` to ``u_lane_rx3.head_word[8]$_DFFE_PN0P_/D``
     - excepted
   * - macro read, half cycle
     - ``u_volume_store.u_surface_map.u_macro/dout1[2]`` to ``u_slice_read.read_high[10]$_DFF_P_/D``
     - ``u_volume_store.u_bank5.u_macro/dout0[9]`` to ``u_slice_read.read_low[9]$_DFF_P_/D``
   * - macro inputs
     - ``u_volume_write.write_enable$_DFF_PN0_/Q`` to ``u_volume_store.u_bank4.u_macro/addr0[4]``
     - ``u_volume_write.write_bank[1]$_DFF_PN0_/Q`` to ``u_volume_store.u_bank1.u_macro/web0``
   * - core register to register
     - ``u_surface_detect.profile[385]$_DFF_P_/Q`` to ``u_surface_detect.smooth[47][8]$_DFF_P_/D``
     - ``u_surface_detect.g_fill[5].stored[16]$_DFF_P_/Q`` to ``u_surface_detect.profile[176]$_DFF_P_/D``
   * - lane register to register
     - ``u_lane_rx2.write_gray[0]$_DFFE_PN0P_/Q`` to ``u_lane_rx2.storage[17][6]$_DFFE_PP_/D``
     - ``u_lane_rx0.u_read_gray_sync.meta[0]$_DFF_PN0_/Q`` to ``u_lane_rx0.u_read_gray_sync.sync[0]$_DFF_PN0_/D``
   * - clock gate enables
     - ``u_volume_write.state[1]$_DFFE_PN0P_/Q`` to ``u_surface_detect.u_hold_gate.u_gate/GATE``
     - ``u_slice_read.complete_read$_DFF_PN0_/Q`` to ``u_slice_read.u_rotate_gate.u_gate/GATE``
   * - lane input
     - ``lane_ctrl[3]`` to ``u_lane_rx3.pin_valid$_DFF_PN0_/D``
     - ``lane_data[3]`` to ``u_lane_rx0.pin_word[3]$_DFF_P_/D``
   * - request and slice ports
     - ``slice_ready`` to ``u_packet_port.credits[3]$_DFF_PN1_/D``
     - ``req_data[30]`` to ``u_packet_port.opcode[2]$_DFF_P_/D``
   * - scan ports
     - ``u_volume_write.map_data[2]$_DFF_P_/Q`` to ``scan_out[4]``
     - ``scan_in[5]`` to ``u_surface_detect.smooth[10][9]$_DFF_P_/SCD``
   * - recovery and removal
     - ``core_rst_n`` to ``u_lane_rx0.u_write_reset.sync$_DFF_PN0_/RESET_B``
     - ``u_lane_rx3.u_write_reset.sync$_DFF_PN0_/Q`` to ``u_lane_rx3.u_read_gray_sync.meta[1]$_DFF_PN0_/RESET_B``

The capture-hold report of the same build is in *BOTTROP-VRE integration notes*, section Modes
and test pins. Its figures equal those of run 06.

Before and after
----------------

================================  ========================  ========================
Figure                            Run 07 (fcd03a7)          Run 09 (15233bc)
================================  ========================  ========================
Verdict                           SIGNOFF PASS, 31 checks   SIGNOFF PASS, 30 checks
Limits                            cells 72,000              cells 36,000, die goal
Setup, ss                         +0.724 ns                 +0.724 ns
Hold, ff                          +0.085 ns                 +0.085 ns
Power, workload                   86.8 mW                   86.8 mW
Die area                          5,816,300 um2             5,816,300 um2
Placed cells                      17,837                    17,837 (2 resized by ECO)
Coverage, lines and branches      99.67%, 99.55%            100%, 100%
Planted faults caught             4 of 4                    9 of 9
Lane pins against the PHY view    not checked               44 of 44
================================  ========================  ========================

Run 07 counted 31 checks because it compared the record. Run 09 wrote the record instead.

Release check
-------------

``signoff run signoff/bottrop_vre.toml --release --out build/signoff_release`` on the same
build, after run 09, ran every check again with the release bars and compared the figures with
the ``runs/signoff.csv`` that run 09 had written:

::

    PASS  faults       9 of 9 items passed, 55 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre: 31 passed; not applicable: frozen, rebuilt, levels

It reported nothing open, so ``signoff/pending`` stays absent. The three checks that had
nothing to judge are the frozen check (no ECO configuration freezes this layout), the rebuilt
check (no committed view is compared) and the levels check (the block is flat).

Not checked
-----------

- The sign-off's hold figure comes from ``req_data[30]`` into ``u_packet_port.opcode[2]``,
  which the ECO stage's timer reads 21 ps better (run 08). The ECO stage resized the two
  hold cells of ``req_data[1]`` and did not touch this path.
- The floorplan check's chain trace steps back only through buffers and inverters. It reads
  the placed DEF, where that is enough.
