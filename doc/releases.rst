BOTTROP-VRE releases
====================

BOTTROP-VRE is one flat hard block, ``bottrop_vre``, in sky130hd. Nine releases are signed off,
and release 3.3 is built but not signed off. Each is named by its commit, because a tag does not
travel with a handed-over branch, and each has a sign-off configuration of its own in
``signoff/``. RTL freeze is at commit 3b08e99, and no file under ``rtl/`` has changed since.
Every later release applies its patches to a copy of the frozen sources, so ``make`` still
rebuilds release 1.0 and each later one from the same checkout.

=======  =======  =======================================  ================================  ===========
Release  Commit   Built as                                 Configuration                     Sign-off
=======  =======  =======================================  ================================  ===========
1.0      15233bc  the block at 12.5 ns                     ``bottrop_vre.toml``              run 09
1.1      22e22d7  functional ECO on 1.0's routed database  ``bottrop_vre_eco1.toml``         run 12
2.0      bbfbac9  new implementation at 10.0 ns            ``bottrop_vre_100.toml``          runs 15, 16
2.1      db34b57  metal-only change on 2.0's database      ``bottrop_vre_100_eco1.toml``     runs 21, 22
2.2      3a33214  new implementation, gated macro clocks   ``bottrop_vre_100_lp.toml``       runs 31, 32
3.0      06eaf92  new implementation, word-wide map        ``bottrop_vre_100_widemap.toml``  runs 35, 36
3.1      cf0d89d  new implementation, mended lane resets   ``bottrop_vre_100_widemap.toml``  runs 38, 39
3.2      7af8ca1  new implementation, mended early abort   ``bottrop_vre_100_widemap.toml``  runs 41, 42
3.3      4793527  new implementation, fresh-lane wait      ``bottrop_vre_100_widemap.toml``  not yet
1.2      4793527  new implementation at 12.5 ns, mended    ``bottrop_vre_align80.toml``      run 44
                  aligner
=======  =======  =======================================  ================================  ===========

Items that are still open and bear on the current releases stand once, in the README's open
list. The lists below give every other item with its state, including those still open that
concern only the frozen flow or configuration of release 1.0 or 1.1.

Figures of releases 1.0, 1.1 and 1.2
------------------------------------

The README's table of targets gives the releases at 10 ns. These are the figures of releases
1.0, 1.1 and 1.2 at 12.5 ns, from run 09 on commit 15233bc and run 12 on commit 22e22d7, which
run 28 recorded again from a clean checkout, and from run 44 on commit 4793527.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0
     - 1.1
     - 1.2
   * - Core clock period, func
     - 12.5 ns, 10.0 ns in 2.0
     - 12.5 ns
     - 12.5 ns
     - 12.5 ns
   * - Setup slack, func and shift, ss_100C_1v60, 5% OCV
     - at least 0
     - +0.724 ns
     - +0.724 ns
     - +0.727 ns
   * - Hold slack, every mode and corner
     - at least 0
     - +0.085 ns at ff
     - +0.103 ns at ff
     - +0.096 ns at ff
   * - First voxel after a request is accepted
     - at most 7 cycles
     - 7 (SURFACE), 6 (ENFACE, BSCAN) (87.5 ns, 75 ns)
     - 7, 6, 6
     - 7, 6, 6
   * - En-face slice
     - at most 262 cycles
     - 261 (3,262.5 ns)
     - 261
     - 261
   * - B-scan
     - at most 134 cycles
     - 133 (1,662.5 ns)
     - 133
     - 133
   * - Surface map
     - two entries a cycle
     - 517 cycles (6,462.5 ns)
     - 517 cycles
     - 517 cycles
   * - core_clk insertion and skew, ss
     - 3.5 ns, 0.7 ns
     - 2.615 ns, 0.329 ns
     - 2.632 ns, 0.344 ns
     - 2.890 ns, 0.410 ns
   * - Lane clock insertion and skew, ss
     - 3.0 ns, 0.5 ns
     - at most 1.248 ns, 0.137 ns
     - at most 1.248 ns, 0.137 ns
     - at most 1.588 ns, 0.239 ns
   * - Gray pointer skew, 8 buses, ss and ff
     - spread 0.8 ns, longest 5.0 ns
     - 16 of 16 pass; worst spread 0.153 ns, longest 0.972 ns
     - 16 of 16; 0.153 ns, 0.972 ns
     - 16 of 16; 0.106 ns, 0.978 ns
   * - Lane pins against the PHY pin view
     - order, within 2.76 um
     - 44 of 44, 0.00 um off
     - 44 of 44, 0.00 um off
     - 44 of 44, 0.00 um off
   * - Power at the release's period, workload
     - estimate
     - 86.8 mW
     - 86.8 mW
     - 87.0 mW
   * - Static IR drop
     - 3% a rail
     - 0.041% (fed over all met5 pin shapes)
     - 0.041%
     - 0.262%, each met5 strap fed at both ends
   * - Maximum fanout
     - 20
     - met (electrical check)
     - met
     - met
   * - Outline, starting utilization
     - 2:1, 46%
     - 2.0001:1, 45.99%
     - unchanged
     - release 1.0's; 46.01% of its core
   * - Die area
     - at most 5,820,000 um2
     - 5,816,300 um2
     - 5,816,300 um2
     - 5,816,300 um2
   * - Synthesized cells
     - at most 1.5 x 36,000
     - 13,082
     - 13,095
     - 13,142
   * - Placed cells
     - about 18,000 (corrected from 36,000, runs 02 and 06)
     - 17,837 at SEARCH_DEPTH 48
     - 17,861
     - 18,362, 187 of them spare cells
   * - DRC, LVS, antennas
     - clean
     - 0 DRC markers, LVS pass, 0 antenna
     - 0, pass, 0
     - 0, pass, 0
   * - Coverage, mutants
     - 90%, 85% and 70%
     - 100% lines, 100% branches; 29 of 30 and 19 of 20
     - 100%, 100%; 29 of 30, 19 of 20
     - 100%, 100%; 27 of 30, 19 of 20
   * - ``no_surface`` in bit 7 of each ``SURFACE`` byte
     - as the interface specification
     - not in 1.0, bit 7 reads 0
     - checked in every entry (``stalls`` run); the case fails on 1.0's RTL (run 10)
     - checked in every entry, as 1.1
   * - Ports, pins, pin order and outline against release 1.0
     - unchanged
     - not applicable, the start layout
     - 0 changes (frozen check); pin order file equal
     - abstract and pin order file equal 1.0's (hand-off check)
   * - ECO: cells moved, resized, added; nets rerouted
     - 0, 0, at most 115, at most 320
     - not applicable
     - 0, 0, 89 and 5 antenna diodes (70 removed), 291
     - not applicable, new base layers
   * - Planted faults caught by the sign-off
     - every one
     - 9 of 9
     - 8 of 8 in the flag logic (run 13)
     - 22 of 22 (five in the lane alignment, eight in the flag logic)
   * - Bench at core periods 10.0, 11.0 and 12.5 ns (``make bench-period``)
     - 12 of 12 runs at each
     - 12 of 12 at each (run 13)
     - 12 of 12 at each (run 13)
     - 12 of 12 at 12.5 ns, its period
   * - Timer of the ECO repair against the sign-off
     - within 5 ps
     - 2 ps at most (``make timer-gap``)
     - 1.6 ps at most
     - 1.9 ps at most
   * - Spare cells for metal-only changes
     - about 1% of placed cells
     - none
     - none
     - 187 in 17 groups at the cell clusters (1.02%), 34 of them scan flops
   * - Status word: ``ARM`` clears ``bad_opcode``, revision 4'h1 in [31:28]
     - as the interface specification, 2.1
     - reads 0, kept through ``ARM``
     - as 1.0
     - as 1.0
   * - New nets at ss: slew, load
     - 0.75 ns, Liberty
     - not applicable
     - not applicable
     - not applicable

Release 1.0
-----------

Commit 15233bc (15233bc2dcecf7d2f91114a33b5b25db18995b03). The tag ``v1.0`` is only a
convenience where a clone has it.

This is the first release, the whole function at an 80 MHz core clock, under
``signoff/bottrop_vre.toml``. The hand-off set comes from ``make handoff``, and the picture of
its layout is ``doc/layout.png``. Its layout is that of runs 06 and 07 with two hold cells
resized by the ECO stage, and its sign-off figures equal theirs.

It was signed off by `run 09 <../runs/09_release_signoff.rst>`__, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of that commit. The run passed every check of the
sign-off in both modes at every corner, with DRC and LVS clean, all nine planted faults caught
and the project's own checks passing, and ended in SIGNOFF PASS with 30 checks. ``signoff run
--release`` on that build ended in SIGNOFF PASS with 31 checks and nothing open.

Closed in release 1.0:

- Limits at RTL freeze: the cell limit of 36,000 and the die-area goal, both met.
- The lane buffer overflow is reached by the bench (a lane clock at 88 MHz in the ``errors``
  test), so coverage reaches every line and branch.
- A capture cycle across the crossings is timed by ``make capture-hold``. Every crossing
  register path meets hold, so patterns need mask only the synchronizer first stages.
- Every project check has a planted fault that the sign-off sees caught: four-state,
  floorplan (outline, PHY pin order, scan chain end), Gray pointer skew, clock insertion and
  skew, scan shift (two faults) and the hand-off check.
- The PHY pin view drives the lane pin placement and the floorplan check.
- The ECO stage is in the flow (run 08).

Release 1.1
-----------

Commit 22e22d7.

Release 1.1 adds a ``no_surface`` flag in bit 7 of each surface map entry, which is 1 when the
detector found no surface and took the default depth. A host reads it in bit 7 of each
``SURFACE`` byte, where release 1.0 gives 0. Nothing else at the ports changes. Its pins, pin
order, timing budgets and outline are those of release 1.0.

The change is a functional ECO on the routed database of release 1.0, kept as patches and a
script in ``eco/no_surface/``, so the frozen sources still rebuild release 1.0. Its
configuration is ``signoff/bottrop_vre_eco1.toml``, the hand-off set comes from ``make
eco-handoff``, and the picture of its layout is ``doc/layout_1_1.png``.

It was signed off by `run 12 <../runs/12_release_1_1_resized_goal.rst>`__, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of that commit. Run 12 signed off both
releases, each under its own configuration, SIGNOFF PASS with 30 checks for release 1.1 and
with 30 for release 1.0, with every project check passing on both layouts. Run 11 (commit
f0f4b5a) had passed the same way before the goal on resized cells was added.

Closed in release 1.1:

- The ``no_surface`` flag, as a functional ECO on release 1.0's routed database (``eco/``),
  with its own sign-off configuration, frozen table and goals, and the project's checks and the
  hand-off set on the ECO layout.
- The ECO repair's timer equals the sign-off's within 2 ps on both layouts (``make
  timer-gap``, run in ``make signoff``). The release's ECO stage read setup 70 ps worse and the
  worst hold 16 ps better, from the router's own extraction and from timing all corners in one
  session (run 10). Nothing of the gap lay in the sign-off command.
- The floorplan check's scan chain trace steps through double buffers and delay cells too, so
  it reads the routed DEF of the ECO as well as the placed one.
- Releases are named by commit in the README and in these notes.
- A review of release 1.1 (*BOTTROP-VRE design review*, rows f to h) found that the ECO
  configuration bounded no resized cell of the release. A goal now does, and run 12 passed it.

Verification after release 1.1
------------------------------

Commit 4df8af2 changed verification only, with no change to either layout. The bench runs at
any core period from 10.0 to 12.5 ns (``make bench-period``), and release 1.1's configuration
plants eight faults in the flag logic. `Run 13 <../runs/13_bench_core_period.rst>`__, ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of that commit, gave SIGNOFF PASS for both
releases, and both layouts and every sign-off figure are those of run 12. ``signoff run
--release`` on that build gave SIGNOFF PASS with nothing open for release 1.0 (31 checks) and
release 1.1 (32 checks).

Closed in run 13:

- The bench runs at any core period from 10.0 to 12.5 ns. Its lane-paced waits and watchdogs
  follow the period, and at 12.5 ns they equal the old constants, so every figure there is
  unchanged. Before, four of twelve runs failed at 10.0 and 11.0 ns on correct sources.
- The bench holds the cases of the review of the 100 MHz grade (*BOTTROP-VRE design review*,
  rows 13 to 17): a frame start from idle lanes at the worst lane phase for 8 words of skew,
  and two planted faults in ``tests/cases/`` (the aligner's pop one cycle late, a registered
  ``slice_ready``), both caught at 10.0 ns.
- The ECO configuration plants eight faults in the flag logic, and the sign-off catches each.
- ``signoff run --release`` was run on both configurations.

Open after run 13, and where each stands now:

- The ECO configuration's planted faults are all in the flag logic. Its project checks are the
  release's, whose faults are caught under ``signoff/bottrop_vre.toml``. Still open (runs 11
  and 13).
- Release 1.0's own ECO stage (``flow/eco.tcl``) keeps its timer, since the flow of 1.0 is
  frozen. Its hold figure, 16 ps more optimistic than the sign-off's, is the reason the 1.1
  repair has a stage of its own. Still open (run 10).
- The setup branch of the 1.1 repair has not had to add a cell in any run. Still open (run 10).
- The review's worst-phase case at 8 words of skew (design review row 15) does not fail at
  10.0 ns on these sources, because the aligner gives a late lane a second wait at the slot
  while the lanes are idle. It stays in the bench for the 100 MHz grade. Answered in release
  2.0, whose marker wait of 15 cycles merges the case in the first wait (design review row 15),
  and whose bench passes at 10.0 ns (run 15).
- The surviving mutants, the mutant draw of the patched copy, the bench's periods and the
  changed-cone search of ``eco/cones.py`` are still open and stand in the README's open list.
  The registered ``slice_ready`` is under release 2.0 below.

Release 2.0
-----------

Commit bbfbac9.

Release 2.0 is the 100 MHz grade of release 1.1's function, with ``core_clk`` at 10.0 ns in
``func`` (``shift`` stays at 50 ns) and every port cycle of release 1.1. Readout is paced by
the core clock, so every read takes a fifth less time, while acquisition stays paced by the
lanes. It is a new implementation on new base layers in release 1.0's slot, with release 1.0's
outline, pins, pin order, PHY pin view and power pins, so the chip takes it without a
floorplan change.

Its sources are ``rtl/`` with release 1.1's patch and ``grade100/rtl.patch``, which sets the
aligner's marker wait to 15 core cycles (the 150 ns of release 1.0). Synthesized for 10 ns,
release 1.1's logic met every path class once the clock tree was built (run 14), so none of the
plan's timing fixes was made. The base layers carry 190 spare cells for metal-only changes. The
configuration is ``signoff/bottrop_vre_100.toml``, the hand-off set comes from ``make
grade-handoff``, and the picture of its layout is ``doc/layout_2_0.png``.

It was signed off by `run 15 <../runs/15_grade_signoff.rst>`__ in the working tree and by
`run 16 <../runs/16_three_releases.rst>`__, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of bbfbac9, for all three releases, with the final DEFs of releases 1.0 and 1.1
byte-identical to run 13's. ``signoff run signoff/bottrop_vre_100.toml --release`` on run 15's
build gave SIGNOFF PASS with 31 checks and nothing open.

Closed in release 2.0 (runs 14 to 16):

- The grade's sources, patch, constraints, settings and make files (``grade100/``,
  ``constraints/grade100/``), with a trial of release 1.1's sources at 10 ns before any change
  (run 14). Every path class met 10 ns once the tree was built, so the plan's four timing fixes
  were not made. The design review gives each departure (rows 13, 14, 16, 18 and 23).
- The marker wait of 15 cycles, with its derivation at 10 ns and the synchronizer settling time
  in the specification. The review's worst-phase case at 8 words of skew now merges in the
  first wait.
- Lane clock leaf buffers seated in their regions, which cleared 21 clock pins at 154.6 ps of
  slew at tt (run 14), and an inverter clock tree, after the tree builder's own choice of cells
  gave 3.5 ns of core insertion on some placements (run 15).
- 190 spare cells in 19 groups of gates, placed by query and kept out of optimization, counted
  in size and power.
- The project's checks and the 13-file hand-off on the grade's layout, with its abstract and
  pin order held to release 1.0's. Nineteen planted faults under the grade's configuration.
- CI runs the grade's bench, coverage and mutants, its flow through detailed placement, the
  equivalence proof of its placed netlist, the early check and the floorplan check.

Open or weak in release 2.0, and where each stands now:

- No four-state run at 10 ns (design review row 24). Closed by run 19. The four-state check
  takes its core period from the make call and runs at 10 ns on the 2.0 and 2.1 sources and
  synthesized netlists.
- Only the ``stalls`` run caught a registered ``slice_ready`` (design review row 14), since
  every other slice read held ``slice_ready`` high. Closed by `run 17
  <../runs/17_bench_status_word.rst>`__. The ``errors`` run now ends with a whole ``ENFACE``
  read with ``slice_ready`` toggling, and the fault fails ``errors``, ``errors`` at seed 2 and
  ``stalls``, on the copies of releases 2.0 and 2.1. Releases 1.0, 1.1 and 2.0 pass the new
  bench with their figures unchanged.
- Synthesis only warned on an SDC line that it could not run (design review row 19). Closed by
  run 19. Synthesis stops on an SDC line that it cannot run or that matches nothing, seen on a
  planted line, with the netlists of 1.0, 1.1 and 2.0 unchanged by MD5.
- The storage read bound's loss of 0.24 ns between runs 14 and 15 was not looked into. Traced
  by run 18 to cell delays. Run 14's timing repair upsized three gates and a buffer of the
  path, while run 15's repair, with no setup miss at global route, left them at their
  synthesized sizes. Not a fault, so nothing was changed.
- The spare groups hold gates only (design review row 23), and no routed trial of a metal-only
  change had been made. Release 2.1 is that change (runs 20 and 21). That no register can be
  added in metal is still open and stands in the README's open list.
- The synchronizer settling and MTBF figures rested on a simulation outside the repository.
  Its deck is committed and runs with ``make settling``, and the specification's figures name
  its run (run 18). That the figures remain low estimates without parasitics is still open and
  stands in the README's open list.

Release 2.1
-----------

Commit db34b57.

Release 2.1 is release 2.0 with two changes of the status word. An ``ARM`` clears
``bad_opcode`` with the other flags, and bits [31:28] of every status beat carry the revision,
4'h1, where earlier releases read 0. Nothing else at the ports changes.

It is a metal-only change on release 2.0's routed database, made by ``eco/status_word/eco.tcl``
with three spare cells of group g04 and three existing gates. Every cell of 2.0, fill and decap
included, keeps its master and place, and met5 and via4 are unchanged. Only the eight nets
whose pins change were routed, with every other net held as it was, and hold at ff is 2.0's
+0.096 ns exactly. Its sources are release 2.0's copy with ``eco/status_word/rtl.patch``, and
its bench has ``eco/status_word/tb.patch``. The configuration is
``signoff/bottrop_vre_100_eco1.toml``, the hand-off set comes from ``make sw-handoff``, and the
pictures of its layout are ``doc/layout_2_1.png`` and, close up, ``doc/layout_2_1_detail.png``.

It was signed off by `run 21 <../runs/21_status_word_signoff.rst>`__ in the working tree,
SIGNOFF PASS with 31 checks and ``--release`` with 32 and nothing open, and by `run 22
<../runs/22_four_releases.rst>`__, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of db34b57, for all four releases. The first call of run 22 signed off 1.0 and 1.1,
but release 2.0's faults check could not copy the project for lack of disk space and failed.
With old build folders removed, ``make grade-signoff`` and ``make sw-signoff`` in the same
checkout passed (faults 19 of 19 and 5 of 5). The final DEFs of 1.0, 1.1 and 2.0 equal run
16's and 2.1's equals run 21's. The base bench gained a read with ``slice_ready`` toggling,
which releases 1.0, 1.1 and 2.0 pass with their figures unchanged.

Closed in release 2.1 (runs 17 to 22), besides the items of release 2.0 above:

- The status word change as a metal-only ECO on release 2.0's routed database
  (``eco/status_word/``). A gate-level change list comes from the cones of the patched copy's
  own synthesis and is mapped onto the routed netlist, and the change is made with a spare
  nand2_2, inv_2 and mux2_2 of group g04 and three existing gates. No cell is added, removed,
  moved or resized, and the three spares used lose dont_touch while the others keep it
  (run 20).
- Drive of the new nets (design review row 25). Sources are drivers of strength 2 or more and
  no flop, and the worst slew of a new or changed net is 0.477 ns at ss against 0.75 ns. The
  slack of ``slice_data[28]`` (row 26) is +0.894 ns before and +0.899 ns after.
- Wiring held (design review row 27). Every other signal net is held as special wiring while
  the eight changed nets are routed, and their entries are spliced into 2.0's DEF. The frozen
  check counts 8 nets rerouted, no clock net among them, and hold at ff stays +0.096315 ns.
- The bench's 2.1 cases, which fail every run on 2.0's sources, and four planted faults in the
  status word logic, each caught (run 17).
- The spare groups' places against the function's cells, and each spare master's usable load
  at 0.75 ns, measured on 2.0's layout and given in the integration notes (run 18).
- The floorplan check traces the scan enable through bufinv cells, which 2.0's repair put into
  that tree, so it reads the routed DEFs of 2.0 and 2.1.

Every item still open in release 2.1 and its base layers stands in the README's open list.

Bench and documents after release 2.1
-------------------------------------

Commits after db34b57 strengthen the bench and the documents and change no layout. The final
DEFs of all four releases stay byte-identical, and run 28 signs all four off again with the new
bench (see the README's status).

Closed (runs 23 to 27):

- The second mutant draw's survivors (seed 2). Directed tests for the lane receivers and lane
  clock muxes in test mode (``lanes``), the aligner (``align_markers``) and the volume writer
  (``write_sequence``) catch ten of the twelve, and the other two are reasoned equivalent in the
  specification. The directed tests follow base tests in their runs, since the sign-off allows
  twelve runs (run 24).
- The status word cases of 2.1 also run at the end of both ``errors`` runs, so at two seeds, and
  the ``ARM`` fault fails four runs (run 23).
- Both sides' synchronizer settling times are reproduced by ``make settling``, on the kit's
  netlists and on cells extracted from the kit's layouts, and the MTBF figures of the
  specification are reworked from tau 179.7 ps. Each figure names its run (run 25).
- Release 2.1's power by group, unit and macro access, and release 2.0's clock tree read cell by
  cell. Its tree holds 742 inverters. The figure of 2,004 counted every cell whose master name
  begins with ``clk``, most of them repair buffers on data nets (run 26).
- The labels of ``doc/layout_2_1_detail.png`` stand clear of the cells and wires.
- The README is a short hand-off document, and the release history moved into these notes.

Still open from this work, in the README's open list: the two equivalent survivors of the
second draw, the survivors of the third draw (run 27), the directed tests' place behind base
tests, and the settling decks' corners and parasitics.

Release 2.2
-----------

Commit 3a33214.

Release 2.2 is release 2.1's function at release 2.0's clocks, with every port cycle and status
bit of release 2.1, the revision 4'h1 included, since that field numbers the register interface.
It is a new implementation on new base layers in release 1.0's slot, with release 1.0's outline,
pins, pin order, PHY pin view and power pins, and its abstract and pin order file equal release
2.0's. Each of the ten macro clock pins is gated by its port's access, and the clock tree is
rebuilt for power. It draws 70.01 mW on the workload at 10 ns, against 93.86 mW for release
2.0, under a goal of 72 mW.

Its sources are release 2.1's copy with ``lowpower/rtl.patch``, its settings are
``lowpower/config.mk``, and ``make lp-NAME`` runs the grade's rule ``grade-NAME`` on its copy
in ``build/lowpower/``. The configuration is ``signoff/bottrop_vre_100_lp.toml`` with the locked
``signoff/bottrop_vre_100_lp.limits.toml``, the hand-off set comes from ``make lp-handoff``,
and the picture of its layout is ``doc/layout_2_2.png``.

It was signed off by `run 31 <../runs/31_release_2_2_signoff.rst>`__ in the working tree and by
`run 32 <../runs/32_five_releases.rst>`__, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 3a33214, for all five releases, with the final DEFs of releases 1.0 to 2.1
byte-identical to run 28's. ``signoff run signoff/bottrop_vre_100_lp.toml --release`` on run
32's build gave SIGNOFF PASS with 31 checks and nothing open.

Closed in release 2.2 (runs 29 to 32):

- A clock gate on each macro clock pin, inside the SRAM wrappers, enabled by the registered
  select that drives the port's csb and shut while ``scan_en`` is 1 (design review rows 29 and
  31). Each wrapper asserts that the enable at its gate's input equals the port's select, and
  four planted faults (a gate stuck enabled, every bank's gate opened by any bank's read, a
  gate enabled one cycle late, an enable stuck at 0) each fail all twelve bench runs (run 29).
- The memory gates stand at their macro pins and the tree builder taps them early by their own
  delay. The clock check reports the ten macro pins with core_clk's insertion and skew, and
  the closure table gives the bank and map half-cycle reads and the memory gate enables as
  classes of their own (runs 30 and 31).
- A clock tree of 150 um leaves, each driven by a clkinv_4: 371 leaf drivers against 557, 3.75
  pF of leaf input against 6.08, and 5.83 mW against 6.07 mW with the gates (run 30).
- Spare groups at the centres of the placed cell clusters, 17 groups of 11 cells with two reset
  scan flops each, placed before stitching and covered by the floorplan, scan shift and
  four-state checks, the last one on the stitched placed netlist (design review rows 30 and
  33). No tie net drives more than 17 inputs.
- The scan and floorplan checks hold the memory gates to their own rule (SCE tied, scan_en into
  the enable, no SRAM clock edge in shift), and two planted cases fail them.
- Power by group for release 2.2 (``make power-groups-lp``) with each macro's power against its
  accesses, and the clock trees of 2.0 and 2.2 traced cell by cell (``make
  lp-clock-tree-cells``).
- The status revision field numbers the register interface in the interface specification and
  the integration notes (design review row 34).
- CI runs release 2.2's bench, coverage, mutants, flow through detailed placement, the
  equivalence proof of its placed netlist, the early check and the floorplan check.

Register gating beyond the macro clocks was not taken. The goal is met with 2.0 mW to spare,
and the largest remaining group with an enable, the lane buffers, saves at most about 1.8 mW
while a gate adds about 0.4 ns to a lane branch (design review row 32). Every item still open
in release 2.2 stands in the README's open list.

Figures of release 2.0
----------------------

Release 2.0's column of the README's table of targets, from the sign-off of its own layout
(runs 15 and 16, commit bbfbac9, and the same figures from runs 22, 28 and 32).

====================================================================  ================================================================
Target                                                                Release 2.0
====================================================================  ================================================================
Core clock period, func                                               10.0 ns
Setup slack, func and shift, ss_100C_1v60, 5% OCV                     +0.274 ns
Hold slack, every mode and corner                                     +0.096 ns at ff
First voxel after a request is accepted                               7, 6, 6 (70 ns, 60 ns)
En-face slice                                                         261 (2,610 ns)
B-scan                                                                133 (1,330 ns)
Surface map                                                           517 cycles (5,170 ns)
core_clk insertion and skew, ss                                       2.723 ns, 0.283 ns
Lane clock insertion and skew, ss                                     at most 1.397 ns, 0.165 ns
Gray pointer skew, 8 buses, ss and ff                                 16 of 16; 0.123 ns, 0.931 ns
Lane pins against the PHY pin view                                    44 of 44, 0.00 um off
Power at the release's period, workload                               93.9 mW at 10 ns
Macro clocks gated by their accesses                                  none; 26.03 mW
Clock tree and gates: leaf drivers, power                             557 leaf drivers, 6.07 mW
Static IR drop                                                        0.044%
Maximum fanout                                                        met
Outline, starting utilization                                         release 1.0's; 46.00% of its core
Die area                                                              5,816,300 um2
Synthesized cells                                                     13,121
Placed cells                                                          18,588, 190 of them spare cells
DRC, LVS, antennas                                                    0, pass, 0
Coverage, mutants                                                     100%, 100%; 29 of 30, 19 of 20
``no_surface`` in bit 7 of each ``SURFACE`` byte                      checked in every entry (``stalls`` run at 10 ns)
Ports, pins, pin order and outline against release 1.0                abstract and pin order file equal release 1.0's (hand-off check)
ECO: cells moved, resized, added; nets rerouted                       not applicable, new base layers
Planted faults caught by the sign-off                                 19 of 19 (grade, flag and project-check faults)
Bench at core periods 10.0, 11.0 and 12.5 ns (``make bench-period``)  12 of 12 at 10.0 ns, its period
Timer of the ECO repair against the sign-off                          0.6 ps at most
Spare cells for metal-only changes                                    190 in 19 groups of gates (1.02%)
Status word: ``ARM`` clears ``bad_opcode``, revision 4'h1 in [31:28]  as 1.0
New nets at ss: slew, load                                            not applicable
====================================================================  ================================================================

Release 3.3
-----------

Commit 4793527.

Release 3.3 is release 3.2 with one more mend in the lane alignment, on new base layers in
release 1.0's slot. Its ports, pins, cycle counts, status word and goals are release 3.2's, and
its abstract and pin order file equal release 2.0's. It draws 70.14 mW on the workload at 10 ns.

Its sources are release 3.2's with ``widemap/rtl_wait.patch``, its bench release 3.2's with
``widemap/tb_wait.patch``, ``widemap/tb_wait_drained.patch`` and
``widemap/tb_wait_second.patch``, and ``make wm-NAME`` builds it in ``build/widemap/`` under
release 3.0's configuration. Release 3.2 is therefore built from its own commit, 7af8ca1. The
picture of its layout is ``doc/layout_3_3.png``. Its sign-off in the working tree, `run 43
<../runs/43_release_3_3.rst>`__, ended in SIGNOFF FAIL on one item, so release 3.3 is not signed
off. The planted fault ``narrow_outline`` was not caught, because with its taller outline two
spare groups overlap in detailed placement and the flow stops before the floorplan check runs.
The item stands in ``signoff/pending``. Every other check passed.

Closed in release 3.3 (run 43):

- A lane fresh from a reset while the members hold backlog. Release 3.1 gave a missing lane the
  marker wait only while every member had run empty since the last slot. In a stream without
  idle words a leading member keeps its lead as backlog, so a lane reset that cut the lane's
  marker of a volume's last profile left it the 2-cycle wait at the next frame start, and the
  armed volume began a frame late, where *BOTTROP-VRE interface*, section Resets, has the lane
  rejoin at its next marker slot. A lane fresh from a lane or core reset now gets the marker
  wait at each slot until it joins, for at most two slots where it does not come. Releases 1.0
  to 3.2 carry this fault, 1.0 to 3.0 in the wider form that release 3.1 narrowed.
- One directed bench test, ``fresh_lane_rejoin``, of whose ten trials nine fail on release 3.2's
  sources, and two more tests, ``drained_rejoin`` and ``fresh_lane_second_slot``, that catch the
  planted faults of the quiet-lane wait and of a fresh-lane wait for a single slot, which the
  older tests no longer see.

Open at release 3.3: the planted fault ``narrow_outline`` (``signoff/pending``), and mutants 17
(a trailing lane's marker compare inverted), which ``backlog_rejoin`` no longer catches because
its reset lane now gets the wait as a fresh lane, and 29 (bit 1 of the sequence number taken at
a skip stuck at 1), beside mutants 11 and 91, which are equivalent at the ports.

Release 1.2
-----------

Commit 4793527.

Release 1.2 is the 80 MHz block again: release 1.1's function at the 12.5 ns core clock with the
four mends in the lane alignment of releases 3.1 to 3.3, on new base layers in release 1.0's
slot. Its ports, pins, cycle counts, status word, limits and goals are release 1.1's, and its
abstract and pin order file equal release 1.0's. It draws 87.01 mW on the workload at 12.5 ns.
Releases 1.0 and 1.1 keep their layouts and faults.

Its sources are the frozen sources with release 1.1's patches and ``widemap/rtl_resets.patch``,
``widemap/rtl_stop.patch`` and ``widemap/rtl_wait.patch``, its bench release 1.1's with
``align80/tb.patch``, ``align80/tb_drained.patch`` and ``align80/tb_second.patch``, and ``make
al-NAME`` builds it in ``build/align80/`` under ``signoff/bottrop_vre_align80.toml``, with the
grade's rules, release 1.0's constraints, release 2.2's spare groups and an inverter clock tree.
The picture of its layout is ``doc/layout_1_2.png``. Its sign-off in the working tree is `run 44
<../runs/44_release_1_2.rst>`__. No clean-checkout ``make signoff`` has run on it yet.

Closed in release 1.2 (run 44), at 80 MHz:

- The marker wait after a reset, as in releases 3.1 and 3.3.
- A short lane reset outside a volume, as in release 3.1.
- A member lost before the first beat, as in release 3.2.
- The bench runs the directed tests of releases 3.1 to 3.3 at 12.5 ns. Those of releases 3.1 and
  3.2 and ``fresh_lane_rejoin`` each fail on release 1.1's sources in at least one trial.
  ``fresh_lane_second_slot`` passes there and ``drained_rejoin`` was not run there, and each
  fails with its planted fault on release 1.2. The five planted faults that undo one mend each
  fail the bench.

Open at release 1.2: mutants 28 (a lane's fresh flag kept when it joins) and 30 (bit 1 of the
sequence number of the profile in progress held at 1 after a skip) survive the bench, beside
mutants 10 and 92, which are equivalent at the ports as in release 1.0.

Release 3.2
-----------

Commit 7af8ca1.

Release 3.2 is release 3.1 with one more mend in the lane alignment, on new base layers in
release 1.0's slot. Its ports, pins, cycle counts, status word and goals are release 3.1's, and
its abstract and pin order file equal release 2.0's. It draws 70.27 mW on the workload at 10
ns.

Its sources are release 3.1's with ``widemap/rtl_stop.patch``, its bench release 3.1's with
``widemap/tb_stop.patch``, and ``make wm-NAME`` builds it in ``build/widemap/`` under release
3.0's configuration. Release 3.1 is therefore built from its own commit, cf0d89d. The picture of
its layout is ``doc/layout_3_2.png``. Its sign-off in the working tree is `run 41
<../runs/41_release_3_2_layout.rst>`__, and `run 42 <../runs/42_release_3_2_signoff.rst>`__ signs
off every release that the checkout builds from a clean checkout, with ``--release`` passing on
run 41's working tree.

Closed in release 3.2 (runs 40 to 42):

- A member lost before the first beat. The aligner reported the abort of a merged profile only
  once a beat had left. A lane that stopped once its marker was in the buffer, or lost words that brought
  its next marker where beat 0 was due, cut the merge without a report. An armed volume whose
  frame start was cut that way ended by the timeout, and an acquiring one only at the next
  slot, 80 to 96 cycles after the fault in run 40's trials, where *BOTTROP-VRE specification*,
  section Verification, asks for ``sequence_break`` within 40 cycles. Every abort is now
  reported. Releases 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 3.1 carry this fault.
- The early end for a lane that goes quiet between profiles. The 40 cycles of the
  specification's Verification do not hold for it, because the group waits for it twice at the
  slot. The specification now gives 51 core cycles at 10.0 ns and 43 at 12.5 ns for it, and the
  integration notes give no figure of their own. Only the documents changed, and every release
  behaves so.
- On the first layout the core tree missed its plan (3.028 ns against 3.0) and a lane leaf read
  154.8 ps of clock slew at tt. The tree inverters that drive memory gates now take clkinv_16
  (``MEMORY_GATE_LEAF_BUF``), and the ECO stage gives a leaf over 0.26 ns at ss the next larger
  inverter (``ECO_LEAF_CLOCK_SLEW``), which releases 1.0 to 2.2 do not set.
- One directed bench test, ``stop_after_marker``, whose six trials fail on release 3.1's sources,
  and a planted fault that undoes the mend and fails the bench.

Release 3.1
-----------

Commit cf0d89d.

Release 3.1 is release 3.0 with two mends in the lane alignment after resets, on new base
layers in release 1.0's slot. Its ports, pins, cycle counts, status word and goals are release
3.0's, and its abstract and pin order file equal release 2.0's. It draws 69.81 mW on the
workload at 10 ns.

Its sources are release 3.0's with ``widemap/rtl_resets.patch``, its bench release 3.0's with
``widemap/tb_resets.patch``, and at its commit ``make wm-NAME`` builds it in ``build/widemap/``
under release 3.0's configuration. Release 3.0 is built from its own commit, 06eaf92. The
picture of its layout is ``doc/layout_3_1.png``. Its sign-off in the working tree is `run 38
<../runs/38_release_3_1_layout.rst>`__, with the record renewed and a clean checkout in `run 39
<../runs/39_release_3_1_signoff.rst>`__.

Closed in release 3.1 (runs 37 to 39):

- The marker wait after a reset. While every member had run empty since the last slot, the
  group gave the marker wait only to a lane with an empty buffer that had shown a word since
  its last lane reset. A lane fresh from a lane reset, or one whose head still showed samples
  of a profile that a core reset had cut, got the 2-cycle wait, which *BOTTROP-VRE interface*,
  section Lane words, does not allow. The frame start was skipped, and the armed volume began a
  frame late or ended by the timeout. The group now waits for any missing lane while the members
  hold no backlog. Releases 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 carry this fault. Release 3.1 mends
  it only while the members hold no backlog, so releases 3.1 and 3.2 still skip the frame start
  after a lane reset that cut the lane's marker while a member held backlog, which release 3.3
  mends.
- A short lane reset outside a volume. While a reset of a few lane periods was seen, the read
  side took only 3 to 5 words, so words that the lane wrote before the reset took effect stayed
  in the buffer. The lane rejoined on such a marker, the merge broke a few beats later, and an
  ``ARM`` accepted in the meantime ended with ``sequence_break``, although the interface's
  section Resets gives a lane reset no effect at the ports outside a volume. The read side now
  discards every word up to the last write pointer seen during the reset. Releases 1.0, 1.1,
  2.0, 2.1, 2.2 and 3.0 carry this fault.
- The supply straps. The integration notes had the met5 straps running north to south, joined
  from above, and took the block's drop with every pin shape at the supply. The straps run west
  to east, the chip can join them only at their ends, and release 3.1's sign-off feeds them
  there. The notes now give 0.5% of the drop to the block and 2.5% to the chip. Releases 1.0 to
  3.0 have the same grid, and their signed-off drop figures leave out the drop along the straps.
- One read register byte spread over 100 um read 179 ps of clock slew at tt on the first layout.
  The ECO stage now gives a clock gate over 0.28 ns at ss the next larger master
  (``ECO_GATE_CLOCK_SLEW``), which releases 1.0 to 2.2 do not set.
- Three directed bench tests, each failing on release 3.0's sources, and two planted faults that
  undo one mend each and fail the bench (run 37).

Release 3.0
-----------

Commit 06eaf92.

Release 3.0 is release 2.2 with the surface map in the kit's 32 x 256 macro, four entries a
word in the order of a ``SURFACE`` beat, so that a ``SURFACE`` read gives one beat a cycle: the
first 6 and the last 261 cycles after the request is accepted, where release 2.2 takes 7 and
517. Every beat's bytes, every status bit and the revision 4'h1 are release 2.2's. It is a new
implementation on new base layers in release 1.0's slot, and its abstract and pin order file
equal release 2.0's. It draws 69.84 mW on the workload at 10 ns, under the goal of 72 mW.

Its sources are release 2.2's copy with ``widemap/rtl.patch``, its bench release 2.2's with
``widemap/tb.patch``, its settings ``widemap/config.mk``, and at its commit ``make wm-NAME`` runs
the grade's rule ``grade-NAME`` on its copy in ``build/widemap/``. The configuration is
``signoff/bottrop_vre_100_widemap.toml`` with the locked
``signoff/bottrop_vre_100_widemap.limits.toml``, the hand-off set comes from ``make
wm-handoff``, and the picture of its layout is ``doc/layout_3_0.png`` (``make
wm-picture-spares``).

Its sign-off in the working tree is `run 35 <../runs/35_release_3_0_signoff.rst>`__, and `run 36
<../runs/36_six_releases.rst>`__ is ``make signoff`` from a clean checkout of e65ccb2 for all six
releases, each with SIGNOFF PASS and 3.0's final DEF equal to run 35's, with ``--release``
passing on a second clean checkout.

Closed in release 3.0 (runs 33 to 35):

- An ``sram_256x32`` wrapper on port 0 of the macro, port 1 tied off, one memory clock gate
  enabled by the map's select with its assertion; entry e written at word e[9:2] with a
  one-hot mask at byte e[1:0] and the byte on all four lanes; one read a ``SURFACE`` beat.
- The map read on the half cycle read -0.435 ns on the first placed layout against the plan's
  bar of +0.3 ns (design review row 36), so the map has its own read register beside the macro,
  and the read register one clock gate a byte beside its bank column. The map read keeps
  +3.447 ns and the register into the rotate stage +6.774 ns on the routed layout (run 34).
- The map MX in release 2.2's place, data face north, controls west, with the address and
  mask registers at the corner of the two faces and the port-1 ties beside their pins (row 37).
  The flow finds the map by a master that is a setting of the release, and every check that
  counts memory gates or macro clock pins takes the number from the design.
- A bench patch with the new ``SURFACE`` latency and a map whose entries differ within every
  word, six planted faults in the map (mask of all ones, mask at the wrong byte, byte lanes
  swapped, read from the stored step, read register late, gate stuck enabled), each failing
  all twelve runs, and two more in its floorplan checks (run 33).
- Power by group against release 2.2 and the map's pulses at the view's energy (``make
  power-groups-wm``, row 38), the drop at a 6 mW map (row 39), and the four-state check on the
  routed netlist with the spare flops, which release 2.2 ran on the placed one.
- The planted case ``memory_gate_open_in_shift`` follows bufinv cells to ``scan_en``, which it
  had stopped at on the 3.0 layout (run 35).
- CI runs release 3.0's bench, coverage, mutants, flow through detailed placement, equivalence
  proof, early check and floorplan check in a fifth lane.
