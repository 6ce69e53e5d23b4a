Run 10: the no_surface ECO on the routed database of release 1.0
==================================================================

Run 10 is the development of release 1.1 in the working tree, from commit c331ef9 to f0f4b5a,
on the release database that run 09 rebuilt (the same ``final.def``, byte for byte). The change
is a ``no_surface`` flag in bit 7 of each surface-map entry, taken as a functional ECO.

Changed cones
-------------

The patched copy synthesized to 13,104 cells against the release's 13,082. Synthesis restructured
the whole netlist, so a structural comparison of the two netlists found 2,837 endpoints with a
different fan-in, nearly all of them equal in function. ``eco/cones.py`` therefore compares the
functions, by simulating both netlists on 4,096 random values at the registers, memory outputs
and inputs, which the two netlists name alike. It found exactly the endpoints that the RTL patch
touches::

    cones: 5 endpoints changed, 2 new registers, 32 cells in their cones, 34 new nets
    cones: changed u_slice_read.read_high[15]$_DFF_P_/D
    cones: changed u_slice_read.read_high[7]$_DFF_P_/D
    cones: changed u_slice_read.read_low[15]$_DFF_P_/D
    cones: changed u_slice_read.read_low[7]$_DFF_P_/D
    cones: changed u_volume_store.u_surface_map.u_macro/din0[7]
    cones: new register u_surface_detect.no_surface$_DFF_P_ (sky130_fd_sc_hd__dfxtp_1)
    cones: new register u_volume_write.map_no_surface$_DFF_P_ (sky130_fd_sc_hd__dfxtp_1)

Layout trials
-------------

The first layout placed each new cell at the mean of all the pins it joins. The 2-input gates
that AND ``map_enable`` with the surface map's ``dout[7]`` serve both a ``read_low`` and a
``read_high`` bit, up to 1.2 mm apart, and the repair stage read setup at ss as::

    repair: setup func  slow worst -6.4832,     3 endpoints under 0.050, worst at u_slice_read.read_high[15]$_DFF_P_/D
         1    0.1698    5.5180    4.3452   13.8915 ^ eco_no_surface_cell_24/Y (sky130_fd_sc_hd__a22oi_1)

A ``a22oi_1`` drove 0.17 pF at 5.5 ns of slew. The fix was threefold: a cell's first place is
the mean of the drivers of its inputs and the loads of its outputs, the new cells then settle
for 50 rounds to the mean of their neighbours, and after legalization the new nets are
buffered for slew and capacitance with every old cell and untouched net held. That buffering
added 50 buffers on 49 nets, and the new endpoints' worst setup slack at ss became +1.854 ns
(``read_high[15]``), with hold at ff at least +0.257 ns.

The first whole sign-off of the ECO layout (the layout of commit fe2bcb6, with the checks of 4499682) passed 29
checks and failed two::

    FAIL  clocks       20 of 22 items passed, 175 s
            fail slew/func/tt_025C_1v80: 165.73 ps (at most 150), u_volume_write.map_no_surface$_DFF_P_/CLK; 8 of 4141 pins over
    SIGNOFF FAIL bottrop_vre-eco1 (not signed off): 29 passed; failed: clocks, record

``map_no_surface`` had been placed by its data pins alone, next to the surface map's
``din0[7]``, 104 um from the nearest ``core_clk`` leaf driver, and the leaf that it joined (nine
sinks on a ``buf_2``) slowed. Since commit b5bcb6a a new register takes the leaf whose driver is
nearest its first place, and that driver counts twice in its place. The register now stands
33 um from where it started, and the clock check passes at every corner. The record check failed
because the configuration had no rows in ``runs/signoff.csv`` yet, which ``--record`` writes.

Timer of the repair stage
-------------------------

The release's ECO stage times on the router's own extraction with both corners and modes in one
session. On the release layout, against run 09's sign-off:

=============  =========  =========  ======
Figure         Sign-off   Stage      Gap
=============  =========  =========  ======
setup ss       0.7244     0.6542     -70.2 ps
hold ff func   0.0851     0.1009     +15.8 ps
hold ff shift  0.0933     0.1044     +11.1 ps
hold ss func   0.3467     0.3574     +10.7 ps
hold ss shift  0.4106     0.4602     +49.6 ps
=============  =========  =========  ======

We timed scratch sessions, changing one thing at a time:

- Extraction: the router's extraction puts more capacitance on short signal nets and less on
  clock trunks (3.6% more in all, 3.5% less resistance). That alone moved setup by -69.8 ps and
  hold at ff by +6.9 ps. OpenROAD's extraction of the DEF with the kit's contact resistances
  (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm) writes the sign-off's parasitics.
- Constraints before parasitics: the port budgets take their reference register, the one nearest
  the mean clock arrival, when the constraints are read. Read before the parasitics, the choice
  moved hold by -8.9 ps (ff func) to -10.6 ps (ss shift).
- Several corners in one session: the reference register is chosen against all scenes, which gave
  +15.2 ps on the ``req_data[30]`` path and +40.3 ps on hold at ss in shift.
- Driving cell, input slew, loads, derates, the SRAM view copies and OCV: no difference.
- A residual of -1.9 ps on a removal check at ss (``lane_clk3``), from the early clock slew at the
  lane clock mux and a 2 ps difference in reconvergence pessimism.

Nothing of the gap was seen in the sign-off command, so no ``tool:`` row is needed, and the
hold margin stays at the release's 0.1 ns. ``eco/repair.tcl`` extracts with OpenROAD, times one
corner a session and reads the parasitics before the constraints. ``make timer-gap`` on the
release layout then read every figure within 2 ps of run 09's sign-off (setup ss -0.4 ps, hold ff
func 0.0 ps, the largest -1.9 ps), and it failed as it should on a fast SPEF with one clock leaf's
capacitance tripled (-26.3 ps) and on swapped corners.

Goals set before the recorded run
---------------------------------

The bounds in ``signoff/bottrop_vre_eco1.toml`` come from the change and from this run:

- ``cells_moved`` at most 0: every cell of the release is locked.
- ``cells_added`` at most 115: the edit list's 32 gates and 2 flops, the electrical buffers on the
  new nets (50 here), hold buffers for the 9 endpoints that run 09's sign-off put under the
  0.1 ns margin at ff (5 here), antenna diodes (5 here), and room for 20 more. The sign-off
  counted 89 cells added on this layout, which leaves out the 5 antenna diodes (run 13).
- ``nets_rerouted`` at most 320: the 184 nets whose pins the functional stage changed, the 10 of
  the hold repair, and the nets whose wires the detailed router moved beside them. The sign-off
  counted 291 on this layout, and the bound leaves 10% above that.

Testbench case on release 1.0
-----------------------------

The ``stalls`` run holds the new case: two volumes, one with a threshold from 0 to 255 and one
from 256 to 511, each with a random default depth, whose columns either have no gradient above
the threshold or find their surface at exactly the default depth (seed 1: 22 and 32 columns, and
20 and 32). Run on release 1.0's RTL with the patched bench (Verilator, the kit's cell and SRAM
models, ``+test=stalls +verilator+seed+1 +period_ns=12.5``), it fails::

    MISMATCH cycle 2399 (29981250): request 40000000 beat 1 byte 1 (column 5 x 5 y 0): expected 95, seen 15
    bench: threshold 89, default depth 21: 22 columns without a surface, 32 at the default depth, 10 elsewhere
    MISMATCH cycle 2399 (29981250): default depth volume: 22 of 64 surface entries with bit 7 wrong, 0 with bits 6:0 wrong
    MISMATCH cycle 4628 (57843750): request 40000000 beat 0 byte 1 (column 1 x 1 y 0): expected 8f, seen 0f
    BENCH FAIL: 66 mismatches in test stalls seed 1

The other eleven runs fail too on release 1.0, since the model now sets bit 7 wherever no surface
is found. On the patched copy all twelve pass in 6.95 s of simulation, and the bench figures are
those of 1.0 (first voxel 7, en-face 261, B-scan 133, surface map 517 cycles).

Not checked in this run
-----------------------

- The mutant draw on the patched copy is the release's, so no mutant fell in the new logic.
  The two survivors are the release's (10 and 92).
- The setup branch of the repair stage has not added a cell in any run. With every cell held, a
  trial with a 0.73 ns setup margin found nothing to add on the ``head_word[8]`` path.

After the fix, ``make eco-signoff`` in the working tree (commit f0f4b5a) passed 30 checks and
failed only the record, which had no rows for the configuration yet. The frozen check counted 89
cells added, 70 removed, 0 resized, 0 moved and 291 nets rerouted. ``make timer-gap`` on that
layout against that sign-off read every figure within 1.6 ps (setup ss -0.4 ps, hold ff 0.0 ps).
