Run 14: release 1.1's sources at 10 ns, before any change for the 100 MHz grade
==================================================================================

Release 2.0 is release 1.1's function at a 10.0 ns ``core_clk`` in release 1.0's slot. Before
any RTL change we synthesized release 1.1's patched copy with the grade's functional SDC
(``constraints/grade100/func.sdc``, identical to release 1.0's but for the period) and took it
through release 1.0's flow with release 1.0's die and core (``make grade-final`` at commit
62c7c50, no spare cells, no grade patch). Scan flops, clock gates, 5% OCV and the uncertainty
were in at every stage. ``make grade-paths`` times a stage database by path class with
parasitics estimated from the placement, one mode and corner a session, and ``make
grade-closure`` does the same on the routed layout with the flow's extraction.

Synthesis at 10 ns gave 13,118 cells, 4,141 of them registers, and estimated the 10.00 ns clock
met by 0.02 ns. The first attempt missed it by 1.93 ns, because the grade's SDC, one folder
below ``constraints/``, could not source the shared files, which synthesis only warned about.
Synthesis now reads ``constraints/`` too, and release 1.0's netlist is unchanged by that (MD5
79870d2c). The synthesis messages are in *Tools*, section Log excerpts.

Paths by class
--------------

Worst setup slack at ss_100C_1v60 in ``func``, in ns. The plan's column is the slack of run 09
at 12.5 ns moved to the new period, which assumed release 1.0's netlist.

============================  ===========  ==========  ==========  ==========
Class (worst path)            Plan         Placed      Tree built  Routed
============================  ===========  ==========  ==========  ==========
request and slice ports       about -0.40  -0.005      +0.232      +0.250
core register to register     about -0.75  +0.144      +0.697      +0.626
macro read, half cycle        about -0.02  +0.299      +0.851      +0.646
crossing bound                unchanged    +0.122      +0.356      +0.520
clock gate enables            about +1.6   +3.419      +2.020      +1.810
macro inputs                  about +3.2   +4.611      +4.343      +4.113
============================  ===========  ==========  ==========  ==========

- The ports' worst path is ``slice_ready`` into ``u_packet_port.credits[2]`` at every stage.
- The core class is the aligner's pop loop when placed
  (``u_lane_rx3.u_reset_seen_sync.sync`` to ``u_lane_rx1.read_next[1]``, +0.144) and the
  detector's smoothing once the tree is built (``profile[97]`` to ``smooth[11][8]``, +0.626
  routed).
- The half-cycle read is the surface map's, ``dout0[1]`` to ``read_low[1]`` when routed.
- Shift mode's worst is the bypassed reset into ``u_slice_read.byte_enable[4][2]`` (recovery,
  +0.208 routed). Hold at ff is +0.103.

The plan expected the detector, the pop loop, the ports and the map read to fail by 0.02 to
0.75 ns. Those figures came from a netlist synthesized for 12.5 ns. Synthesized for 10 ns, every
class but the ports meets the period when placed, and the ports' -0.005 ns is well inside the
5% of the period (-0.5 ns) that the layout is expected to close. Once the tree is built every
class meets it.
So the 2.0 patch makes none of the plan's four timing fixes. It changes only the marker wait
(design review rows 13 to 16 and 18 give the reasons).

Sign-off of the trial
---------------------

``signoff run --only timing,electrical`` on the trial layout, with a scratch configuration of
the grade's limits::

    PASS  slack        45 of 45 items passed, 78 s
    FAIL  clocks       20 of 22 items passed, 130 s
            fail slew/func/tt_025C_1v80: 154.62 ps (at most 150), u_lane_rx0.storage[3][6]$_DFFE_PP_/CLK; 21 of 4141 pins over
    figures: period_ns=10 setup_slack_ns=0.20534 hold_slack_ns=0.084196

The 21 pins are the 16 storage flops on leaf ``clkbuf_leaf_16__00559_`` of lane 0 and others
like them. The leaf buffer (a ``buf_6``) stood at y = 208 um, above the lane region's top edge
at 200 um, while its flops lay between 45 and 80 um, so the leaf wire was about 150 um long.
Release 1.0's layout has the same pattern (77 of its 424 leaf buffers stand over 60 um from
their flops' centre) and its worst clock slew at tt is 141 ps. The tree builder legalizes its
buffers outside the regions.

The fix is ``LANE_LEAVES_IN_REGION`` in the clock tree stage, set for the grade only: each lane
clock leaf buffer whose sinks all belong to one region moves to their centre and joins that
region's group, and the stage's legalization seats it there. Leaves of the core tree stay, as
moving them too raised the core insertion from 2.49 to 3.59 ns at the tree stage. On the grade's
sources with the fix (104 lane leaves moved), the same sign-off items passed::

    figures: period_ns=10 setup_slack_ns=0.40932 hold_slack_ns=0.0864
    SIGNOFF PARTIAL bottrop_vre_100-ns (not signed off): 8 passed

Release 1.0 leaves the setting off, and its final DEF rebuilt with run 13's MD5 after the
change (4b144d2fd51953938f2ab4e655bca679).

Figures of the trial layout: 13,109 cells at the floorplan (161,833 um2, starting utilization
45.99% of release 1.0's core), 18,786 placed cells, 228,178 um2 of cell area, 26 overflowed
global-routing tracks on 4 tiles, 0 router violations.
