Run 08: ECO stage on the routed layout
======================================

The flow now ends in an ECO stage, ``13_eco`` (``flow/eco.tcl``), between ``12_final`` and
``final``. We ran it on a copy of the routed layout in ``build/pnr`` (17,837 placed cells, as in
runs 06 and 07), first with a tighter hold margin, to give it a real miss, and then with the
flow's own settings. Both runs used the working tree, before the ECO stage was committed:

::

    cp -a build/pnr build/pnr_eco
    make -o build/pnr_eco/12_final.odb FLOW_DIR=build/pnr_eco PNR_THREADS=4 ECO_HOLD_MARGIN=0.12 final
    make -o build/pnr_eco/12_final.odb FLOW_DIR=build/pnr_eco PNR_THREADS=4 final

``-o`` keeps ``12_final.odb`` as it was copied, so that make ran the ECO stage and the final
views alone, whatever the keys of the earlier stages said. Each run of the stage took about 25 s.

Hold margin of 0.12 ns
----------------------

The routed layout meets the flow's hold margin of 0.1 ns nearly everywhere, and 50 endpoints at
ff in ``func`` and 17 in ``shift`` lie under 0.12 ns. With ``ECO_HOLD_MARGIN=0.12`` the stage
found them on the extracted layout, added 21 hold buffers (clkbuf_1) and resized the delay cells
on ``req_data[20]`` and ``req_data[25]`` (dlygate4sd2_1 to dlygate4sd3_1):

::

    eco: hold  fast       worst  0.0989,    50 endpoints under 0.120
    eco: hold  shift_fast worst  0.0974,    17 endpoints under 0.120
    router: 0 violations left
    antennas: 0 nets break the rule
    eco: 23 cells changed (added 21 resized 2), 46 nets routed again

A first try with the hold repair's default behaviour put in 912 buffers and took the worst hold
slack to 0.151 ns, because that repair also pads endpoints that already meet the margin. The
stage now repairs only the endpoints that miss it.

Figures before and after come from the stage's own timer on the extracted layout
(``reports/13_eco_margins_before.txt`` and ``_after.txt``), in ns.

================================  ========================  ========================
Figure                            Before (12_final)         After (13_eco)
================================  ========================  ========================
Setup, worst, ss, func and shift  +0.6542                   +0.6542
Hold, worst, ff, func             +0.0989                   +0.1206
Hold, worst, ff, shift            +0.0974                   +0.1206
Hold, worst, ss, func             +0.3574                   +0.4767
Hold endpoints under 0.12, ff     50 func, 17 shift         0, 0
Setup endpoints under 0.05        0                         0
Slew, capacitance, fanout         0                         0
Cells added, resized, moved       \                         21, 2, 0
Nets routed again by the stage    \                         46, 21 of them new
Placed cells, cell area           17,837, 222,561 um2       17,858, 222,642 um2
================================  ========================  ========================

The sign-off command then checked the new layout in its own folder:

::

    signoff run signoff/bottrop_vre.toml -D flow=build/pnr_eco -j 4 --only drc,lvs,antenna,routing,placement --out build/signoff_eco

    PASS  placement    4 of 4 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  routing      6 of 6 items passed, 186 s
    PASS  lvs          11 of 11 items passed, 426 s
    PASS  drc          3 of 3 items passed, 809 s
    SIGNOFF PARTIAL bottrop_vre (not signed off): 5 passed

Its frozen check, in a configuration kept outside the repository with ``build/pnr/final.def`` as
the start, counted 21 cells added, 2 resized, 2 moved and 50 nets rerouted. The two moved cells
are the resized ones, which the hold repair put one row away as it resized them (legalization
moved nothing). The four nets beyond the stage's 46 were moved by the router as neighbours, two
of them clock leaf nets. With logic, clock tree, placement, pins and outline kept and met5 and
via4 frozen, the check failed on the two moved cells and passed once they were listed under
``except``.

The flow's own settings
-----------------------

With ``ECO_HOLD_MARGIN`` at the flow's 0.1 ns, one endpoint lies under the margin in each fast
scene: ``u_packet_port.request_value[1]`` from ``req_data[1]``, at +0.0989 ns in ``func`` and
+0.0974 ns in ``shift``. The stage resized its two hold buffers (``hold5204`` and ``hold5205``,
clkbuf_1 to buf_2) in place and routed their four nets again. A comparison of the two DEFs by
a short script outside the repository shows no other cell or net changed, and the frozen check
(trial configuration, ``--out build/signoff_eco_frozen_design``) counted 2 cells resized and 4
nets rerouted.

================================  ========================  ========================
Figure                            Before (12_final)         After (13_eco)
================================  ========================  ========================
Hold, worst, ff, func             +0.0989                   +0.1009
Hold, worst, ff, shift            +0.0974                   +0.1044
Setup, worst, ss                  +0.6542                   +0.6542
Cells resized, nets routed again  \                         2, 4
================================  ========================  ========================

The same five checks passed on this layout too (``--out build/signoff_eco_design``, 0 DRC
markers, LVS 11 of 11), and so did the sign-off's slack check
(``--only slack --out build/signoff_eco_slack``, 45 of 45 items, setup +0.724 ns, hold
+0.085 ns). The sign-off's worst hold path is not the one that the stage repaired but
``req_data[30]`` into ``u_packet_port.opcode[2]``, with the same slack as in run 06:

::

    sign-off, func, ff    capture clock at the register 0.9574   slack 0.0851 (MET)
    flow's timer, ff      capture clock at the register 0.9184   slack 0.1060 (MET)

The flow's timer reads this path 21 ps better than the sign-off, mostly in the capture clock's
arrival, so with a margin of 0.1 ns the stage leaves it alone. We have not traced the
difference further. The normal flow's final layout now differs from that of runs 06 and 07 by
two cell sizes, and the next whole sign-off judges it.

With ``ECO_HOLD_MARGIN=0.09`` nothing lies under the margin, and the stage passed
``12_final.odb`` and ``12_final.def`` on byte for byte. A second make then ran nothing.

Open and unchecked
------------------

- The trial layout with the 0.12 ns margin was timed by the flow's timer alone. The sign-off's
  slack check ran on the layout of the flow's own settings only, and equivalence, gate-level
  simulation and the electrical and clock checks were not run on either layout.
- The 21 ps between the flow's timer and the sign-off on the worst hold path is not explained.
- The frozen check's configuration was a trial and is not committed. The ``eco/`` folder for
  functional changes is described in *BOTTROP-VRE integration notes*, section Changes after
  release, and is not built.
