# BOTTROP-VRE

BOTTROP-VRE is one volume resectioning engine of a full-field OCT acquisition ASIC. It takes
four 72 MHz lanes of depth profiles from the deserializer PHY, aligns them, finds the sample
surface in each of 32 x 32 columns, keeps the 16 depths below it in eight 512x32 SRAM banks and
a 1024x8 surface map, and serves en-face slices, B-scans and the surface map to the host link.
It is one flat hard block, `bottrop_vre`, in sky130hd at an 80 MHz core clock, signed off in
the modes `func` and `shift` at every corner. Release 2.0 is a 100 MHz grade of the same block
for the same slot in the chip, and release 2.1 changes its status word in metal alone.

![Routed layout of release 2.1 (run 21): the three spares used in group g04, the rewired cells and the eight rerouted nets](doc/layout_2_1.png)

**Status: release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF PASS, release 2.0 SIGNOFF PASS,
release 2.1 SIGNOFF PASS.**
A release is named
by its commit, because a tag does not travel with a handed-over branch. Release 1.0 is commit
15233bc (15233bc2dcecf7d2f91114a33b5b25db18995b03), and the tag `v1.0` is only a convenience
where a clone has it. Run 09, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
that commit, passed every check of the sign-off in both modes at every corner, with DRC and
LVS clean, all nine planted faults caught and the project's own checks passing
(`runs/09_release_signoff.rst`). RTL freeze is at commit 3b08e99, and no file under `rtl/` has
changed since.

Release 1.1, commit 22e22d7, adds a `no_surface` flag in bit 7 of each surface
map entry. It is a functional ECO on the routed database of release 1.0, kept as patches and a
script in `eco/no_surface/`, so the frozen sources still rebuild release 1.0. Its pins, pin
order, timing budgets and outline are those of release 1.0. Run 12, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit, signed off both releases, each
under its own configuration, with every project check passing on both layouts
(`runs/12_release_1_1_resized_goal.rst`; run 11 passed before the goal on resized cells was
added). The picture above is release 1.1, and release 1.0's is `doc/layout.png`.

After release 1.1 only verification changed. Run 13, the same command on a clean checkout of
commit 4df8af2, signed off both releases again with the bench that runs at any core period
from 10.0 to 12.5 ns and with eight planted faults in the flag logic under release 1.1's
configuration. Both layouts and every sign-off figure are those of run 12
(`runs/13_bench_core_period.rst`).

Release 2.0, commit bbfbac9, is release 1.1's function with `core_clk` at 10.0 ns in `func`
(`shift` stays at 50 ns). Readout is paced by the core clock, so every read takes a fifth less
time, while acquisition stays paced by the lanes. It is a new implementation on new base layers
with release 1.0's outline, pins, pin order, PHY pin view and power pins, so the chip takes it
without a floorplan change. Its sources are `rtl/` with release 1.1's patch and
`grade100/rtl.patch`, which sets the aligner's marker wait to 15 cycles (the 150 ns of release
1.0). Synthesized for 10 ns, release 1.1's logic met every path class once the clock tree was
built (run 14), so none of the plan's timing fixes was made. The base layers carry 190 spare
cells for metal-only changes. Run 15 signed it off in the working tree under
`signoff/bottrop_vre_100.toml` (`runs/15_grade_signoff.rst`), and run 16, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of bbfbac9, signed off all three releases
(`runs/16_three_releases.rst`). The pictures of releases 1.0, 1.1 and 2.0 are `doc/layout.png`,
`doc/layout_1_1.png` and `doc/layout_2_0.png`.

Release 2.1, commit db34b57, is release 2.0 with two changes of the status word: `ARM` clears
`bad_opcode` with the other flags, and bits [31:28] of every status beat carry the revision,
4'h1. It is a metal-only change on release 2.0's routed database, made by
`eco/status_word/eco.tcl` with three spare cells of group g04 and three existing gates, so every
cell of 2.0, fill and decap included, keeps its master and place, and met5 and via4 are
unchanged. Only the eight nets whose pins change were routed, with every other net held as it
was, and hold at ff is 2.0's +0.096 ns exactly. Its sources are release 2.0's copy with
`eco/status_word/rtl.patch`, and its bench has `eco/status_word/tb.patch`. Run 21 signed it off
in the working tree under `signoff/bottrop_vre_100_eco1.toml` (`runs/21_status_word_signoff.rst`),
and run 22, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of db34b57, signed off
all four releases (`runs/22_four_releases.rst`). `doc/layout_2_1_detail.png` shows the change
close up.

## Targets and results

SRAM timing and power rest on the macros' typical-only views and are estimates. Run 09 is the
layout of runs 06 and 07 with two hold cells resized by the ECO stage, and its sign-off figures
equal theirs. The release 1.1 column comes from the sign-off of the ECO's layout, and the 2.0
column from the sign-off of the grade's layout under its own limits (core period 10.0 ns). The
2.1 column comes from the sign-off of the change's layout under the same limits.

| Target | Limit | 1.0: run 09, commit 15233bc | 1.1: run 12, commit 22e22d7 | 2.0: runs 15 and 16, commit bbfbac9 | 2.1: runs 21 and 22, commit db34b57 |
|---|---|---|---|---|---|
| Core clock period, func | 12.5 ns, 10.0 ns in 2.0 | 12.5 ns | 12.5 ns | 10.0 ns | 10.0 ns |
| Setup slack, func and shift, ss_100C_1v60, 5% OCV | at least 0 | +0.724 ns | +0.724 ns | +0.274 ns | +0.272 ns |
| Hold slack, every mode and corner | at least 0 | +0.085 ns at ff | +0.103 ns at ff | +0.096 ns at ff | +0.096 ns at ff |
| First voxel after a request is accepted | at most 7 cycles | 7 (SURFACE), 6 (ENFACE, BSCAN) (87.5 ns, 75 ns) | 7, 6, 6 | 7, 6, 6 (70 ns, 60 ns) | 7, 6, 6 |
| En-face slice | at most 262 cycles | 261 (3,262.5 ns) | 261 | 261 (2,610 ns) | 261 |
| B-scan | at most 134 cycles | 133 (1,662.5 ns) | 133 | 133 (1,330 ns) | 133 |
| Surface map | two entries a cycle | 517 cycles (6,462.5 ns) | 517 cycles | 517 cycles (5,170 ns) | 517 cycles |
| core_clk insertion and skew, ss | 3.5 ns, 0.7 ns | 2.615 ns, 0.329 ns | 2.632 ns, 0.344 ns | 2.723 ns, 0.283 ns | 2.723 ns, 0.283 ns |
| Lane clock insertion and skew, ss | 3.0 ns, 0.5 ns | at most 1.248 ns, 0.137 ns | at most 1.248 ns, 0.137 ns | at most 1.397 ns, 0.165 ns | at most 1.397 ns, 0.165 ns |
| Gray pointer skew, 8 buses, ss and ff | spread 0.8 ns, longest 5.0 ns | 16 of 16 pass; worst spread 0.153 ns, longest 0.972 ns | 16 of 16; 0.153 ns, 0.972 ns | 16 of 16; 0.123 ns, 0.931 ns | 16 of 16; 0.123 ns, 0.931 ns |
| Lane pins against the PHY pin view | order, within 2.76 um | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off |
| Power at the release's period, workload | estimate | 86.8 mW | 86.8 mW | 93.9 mW at 10 ns | 93.9 mW at 10 ns |
| Static IR drop | 3% a rail | 0.041% (fed over all met5 pin shapes) | 0.041% | 0.044% | 0.044% |
| Maximum fanout | 20 | met (electrical check) | met | met | met |
| Outline, starting utilization | 2:1, 46% | 2.0001:1, 45.99% | unchanged | release 1.0's; 46.00% of its core | 2.0's |
| Die area | at most 5,820,000 um2 | 5,816,300 um2 | 5,816,300 um2 | 5,816,300 um2 | 5,816,300 um2 |
| Synthesized cells | at most 1.5 x 36,000 | 13,082 | 13,095 | 13,121 | 13,108 (the patched copy's own synthesis) |
| Placed cells | about 18,000 (corrected from 36,000, runs 02 and 06) | 17,837 at SEARCH_DEPTH 48 | 17,861 | 18,588, 190 of them spare cells | 18,588, as 2.0 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS pass, 0 antenna | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Coverage, mutants | 90%, 85% and 70% | 100% lines, 100% branches; 29 of 30 and 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 |
| `no_surface` in bit 7 of each `SURFACE` byte | as the interface specification | not in 1.0, bit 7 reads 0 | checked in every entry (`stalls` run); the case fails on 1.0's RTL (run 10) | checked in every entry (`stalls` run at 10 ns) | as 2.0 |
| Ports, pins, pin order and outline against release 1.0 | unchanged | not applicable, the start layout | 0 changes (frozen check); pin order file equal | abstract and pin order file equal release 1.0's (hand-off check) | 0 changes against 2.0 (frozen check); abstract and pin order file equal 2.0's |
| ECO: cells moved, resized, added; nets rerouted | 0, 0, at most 115, at most 320 | not applicable | 0, 0, 89 and 5 antenna diodes (70 removed), 291 | not applicable, new base layers | 0, 0, 0 (and 0 removed, fill and decap included); 8, the nets whose pins change |
| Planted faults caught by the sign-off | every one | 9 of 9 | 8 of 8 in the flag logic (run 13) | 19 of 19 (grade, flag and project-check faults) | 5 of 5 (four in the status word, registered `slice_ready`) |
| Bench at core periods 10.0, 11.0 and 12.5 ns (`make bench-period`) | 12 of 12 runs at each | 12 of 12 at each (run 13) | 12 of 12 at each (run 13) | 12 of 12 at 10.0 ns, its period | 12 of 12 at 10.0 ns |
| Timer of the ECO repair against the sign-off | within 5 ps | 2 ps at most (`make timer-gap`) | 1.6 ps at most | 0.6 ps at most | 0.6 ps at most, no repair made |
| Spare cells for metal-only changes | about 1% of placed cells | none | none | 190 in 19 groups of gates (1.02%) | 187 left; 3 used (nand2_2, inv_2, mux2_2 of g04) |
| Status word: `ARM` clears `bad_opcode`, revision 4'h1 in [31:28] | as the interface specification, 2.1 | reads 0, kept through `ARM` | as 1.0 | as 1.0 | every status beat checked; the cases fail on 2.0's sources (run 17) |
| New nets at ss: slew, load | 0.75 ns, Liberty | not applicable | not applicable | not applicable | worst 0.477 ns; longest new net 41.4 fF (run 20) |

The frozen check counts added cells without antenna diodes and fill. The ECO placed 94 new
cells by its own change lists, 5 of them antenna diodes (run 13 has the breakdown).

The surface map is served at two entries a cycle, since one two-port 1024x8 memory gives no
more. The requirement's four voxels a cycle is met by en-face slices and B-scans. The block
is flat, so flat timing across a hierarchy does not apply.

## Closed and open

Closed in release 2.1 (runs 17 to 22):

- The status word change as a metal-only ECO on release 2.0's routed database
  (`eco/status_word/`): a gate-level change list from the cones of the patched copy's own
  synthesis, mapped onto the routed netlist, and the change made with a spare nand2_2, inv_2
  and mux2_2 of group g04 and three existing gates. No cell is added, removed, moved or
  resized, and the three spares used lose dont_touch while the others keep it (run 20).
- Drive of the new nets (review row 25): sources are drivers of strength 2 or more and no
  flop, and the worst slew of a new or changed net is 0.477 ns at ss against 0.75 ns. The
  slack of `slice_data[28]` (review row 26) is +0.894 ns before and +0.899 ns after.
- Wiring held (review row 27): every other signal net is held as special wiring while the
  eight changed nets are routed, and their entries are spliced into 2.0's DEF. The frozen check
  counts 8 nets rerouted, no clock net among them, and hold at ff stays +0.096315 ns.
- The bench's 2.1 cases, which fail every run on 2.0's sources, and four planted faults in the
  status word logic, each caught (run 17).
- The `errors` run ends with a read with `slice_ready` toggling, so a registered
  `slice_ready` is caught by three runs, not by `stalls` alone (review row 14, run 17).
  Releases 1.0, 1.1 and 2.0 pass the new bench with their figures unchanged.
- Synthesis stops on an SDC line that it cannot run or that matches nothing, seen on a planted
  line, with the netlists of 1.0, 1.1 and 2.0 unchanged by MD5 (review row 19, run 19).
- The four-state check takes its core period from the make call and runs at 10 ns on the 2.0
  and 2.1 sources and synthesized netlists (review row 24, run 19).
- The spare groups' places against the function's cells, and each spare master's usable load
  at 0.75 ns, measured on 2.0's layout and given in the integration notes (run 18).
- The synchronizer settling deck is committed and runs with `make settling`, and the
  specification's figures name its run (run 18).
- The storage read bound's loss of 0.24 ns between runs 14 and 15 was traced to cell delays.
  Run 14's timing repair upsized three gates and a buffer of the path, while run 15's repair,
  with no setup miss at global route, left them at their synthesized sizes. Not a fault, so
  nothing was changed (run 18).
- The floorplan check traces the scan enable through bufinv cells, which 2.0's repair put
  into that tree, so it reads the routed DEFs of 2.0 and 2.1.

Open, or weak, in release 2.1 and its base layers:

- The spare grid of 2.0's base layers is uniform over the core, while the function's cells
  crowd the south centre. Twelve of the 19 groups have fewer than 50 function cells within
  200 um, and only g02, g03, g04, g10 and g11 stand among more than 1,000 (run 18).
- The spares' drive: at 0.75 ns of slew at ss a nor2_2 reaches about 230 um of wire, an
  a21oi_2 about 210 um and an xor2_1 about 120 um, so only their nand2_2, mux2_2, inv_2 and
  buf_4 serve long nets. The groups hold no flop, so no register can be added in metal (review
  row 23).
- The mutant draw of the 2.1 copy is 2.0's, so no mutant falls in the new logic, which the
  planted faults cover instead. A second draw (seed 2), run as a probe, catches 23 of 30 (bar
  26) and 15 of 20, on 2.0 as well, with survivors in the lane receivers, aligner, lane clock
  mux and volume writer that have not been answered with tests (run 17).
- The `ARM` fault in the status word fails two runs only, and every case runs at one seed.
- The synthesis stop reads the tool's standard error as a file, so synthesis must be run with
  its standard error sent to a log, as every make target does.
- The settling deck runs at ss without layout parasitics, on the captured side only. The lane
  side's settling times of the specification were not reproduced (run 18).
- A plain OpenROAD session can run the change's script but cannot hold every wire patch, and
  its router left three met1 shorts in a trial. The layout is made with the team's router
  (run 20).

Closed in release 2.0 (runs 14 to 16):

- The grade's sources, patch, constraints, settings and make files (`grade100/`,
  `constraints/grade100/`), with a trial of release 1.1's sources at 10 ns before any change
  (run 14). Every path class met 10 ns once the tree was built, so the plan's four timing
  fixes were not made. The review table gives each departure (rows 13, 14, 16, 18 and 23).
- The marker wait of 15 cycles, with its derivation at 10 ns and the synchronizer settling time
  in the specification. The review's worst-phase case at 8 words of skew now merges in the first
  wait.
- Lane clock leaf buffers seated in their regions, which cleared 21 clock pins at 154.6 ps of
  slew at tt (run 14), and an inverter clock tree, after the tree builder's own choice of cells
  gave 3.5 ns of core insertion on some placements (run 15).
- 190 spare cells in 19 groups of gates, placed by query and kept out of optimization, counted
  in size and power.
- The project's checks and the 13-file hand-off on the grade's layout, with its abstract and
  pin order held to release 1.0's. Nineteen planted faults under the grade's configuration.
- CI runs the grade's bench, coverage and mutants, its flow through detailed placement, the
  equivalence proof of its placed netlist, the early check and the floorplan check.

Open, or weak, in release 2.0, and where each stands now:

- No four-state run at 10 ns (review row 24). Closed by run 19.
- Only the `stalls` run caught a registered `slice_ready` (review row 14). Closed by run 17.
- The spare groups hold gates only (review row 23), and no routed trial of a metal-only change
  had been made. Release 2.1 is that change (runs 20 and 21).
- The storage read bound's loss between runs 14 and 15 was not looked into. Traced by run 18.
- Synthesis only warned on an SDC line that it could not run (review row 19). Closed by run 19.
- The synchronizer settling and MTBF figures rested on a simulation outside the repository.
  Its deck is committed (run 18), and the figures remain low estimates without parasitics.

Closed after release 1.1, in verification only (run 13):

- The bench runs at any core period from 10.0 to 12.5 ns. Its lane-paced waits and watchdogs
  follow the period, and at 12.5 ns they equal the old constants, so every figure there is
  unchanged. Before, four of twelve runs failed at 10.0 and 11.0 ns on correct sources.
- The bench holds the cases of a review of the 100 MHz grade (design review rows 13 to 17):
  a frame start from idle lanes at the worst lane phase for 8 words of skew, and two planted
  faults in `tests/cases/` (the aligner's pop one cycle late, a registered `slice_ready`),
  both caught at 10.0 ns.
- The ECO configuration plants eight faults in the flag logic, and the sign-off catches each.
- `signoff run --release` was run on both configurations (run 13).

Closed in release 1.1:

- The `no_surface` flag, as a functional ECO on release 1.0's routed database (`eco/`), with
  its own sign-off configuration, frozen table and goals, and the project's checks and the
  hand-off set on the ECO layout.
- The ECO repair's timer equals the sign-off's within 2 ps on both layouts (`make timer-gap`,
  run in `make signoff`). The release's ECO stage read setup 70 ps worse and the worst hold
  16 ps better, from the router's own extraction and from timing all corners in one session
  (run 10). Nothing of the gap lay in the sign-off command.
- The floorplan check's scan chain trace steps through double buffers and delay cells too, so
  it reads the routed DEF of the ECO as well as the placed one.
- Releases are named by commit in this README and the release notes.
- A review of release 1.1 (design review rows f to h) found that the ECO configuration bounded
  no resized cell of the release. A goal now does, and run 12 passed it.

Closed in release 1.0:

- Limits at RTL freeze: the cell limit of 36,000 and the die-area goal, both met.
- The lane buffer overflow is reached by the bench (a lane clock at 88 MHz in the `errors`
  test), so coverage reaches every line and branch.
- A capture cycle across the crossings is timed by `make capture-hold`. Every crossing
  register path meets hold, so patterns need mask only the synchronizer first stages.
- Every project check has a planted fault that the sign-off sees caught: four-state,
  floorplan (outline, PHY pin order, scan chain end), Gray pointer skew, clock insertion and
  skew, scan shift (two faults) and the hand-off check.
- The PHY pin view drives the lane pin placement and the floorplan check.
- The ECO stage is in the flow (run 08).

Open, and listed in the run records:

- The two surviving mutants are equivalent at the ports (reasons in the specification). The
  mutant draw of the patched copy is the release's, so no mutant falls in the new logic. The
  planted flag faults cover that logic instead. A second draw was tried on 2.0 and 2.1 only
  (run 17).
- The ECO configuration's faults are all in the flag logic. Its project checks are the
  release's, whose faults are caught under `signoff/bottrop_vre.toml`.
- The review's worst-phase case at 8 words of skew (row 15) does not fail at 10.0 ns on these
  sources, because the aligner gives a late lane a second wait at the slot while the lanes are
  idle. It stays in the bench for the 100 MHz grade.
- Only the `stalls` run catches a registered `slice_ready`, since every other slice read holds
  `slice_ready` high.
- The bench has run at 10.0, 11.0 and 12.5 ns, and not at other periods or on netlists at
  another period.
- `eco/cones.py` finds changed cones by random simulation. An endpoint whose change it missed
  would stay in the old logic, and only the sign-off's equivalence checks (which passed) would
  show it.
- The release's own ECO stage (`flow/eco.tcl`) keeps its timer, since the flow of 1.0 is
  frozen. Its 16 ps of kindness on hold is the reason the 1.1 repair has a stage of its own.
- The setup branch of the 1.1 repair has not had to add a cell in any run.

## Hand-off

`make handoff` writes into `build/handoff/`, from the final routed database, and then checks
every view against the routed layout:

| View | File |
|---|---|
| layout | `bottrop_vre.gds` |
| abstract | `bottrop_vre.lef` |
| timing, one corner a session | `bottrop_vre_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` |
| netlist | `bottrop_vre.v` |
| parasitics | `bottrop_vre_ss_100C_1v60.spef`, `_tt_025C_1v80.spef`, `_ff_n40C_1v95.spef` |
| constraints | `bottrop_vre_func.sdc`, `bottrop_vre_shift.sdc` |
| pin order | `bottrop_vre_pin_order.tsv` |
| Gray pointer skew, each bus at ss and ff | `bottrop_vre_gray_skew.txt` |

`make sw-handoff` writes the release 2.1 set into `build/eco/status_word/handoff/`, checks it
the same way with `core_clk` at 10.0 ns, and then shows that its abstract and its pin order
file equal release 2.0's, which `make grade-handoff` builds first.

`make eco-handoff` writes the release 1.1 set, the same 13 files from the ECO's layout, into
`build/eco/no_surface/handoff/` and checks it the same way. `make grade-handoff` writes the
release 2.0 set into `build/grade100/handoff/`, checks it the same way with `core_clk` at
10.0 ns, and then shows that its abstract (outline and every pin's direction, use, layer and
shapes) and its pin order file equal release 1.0's.

The deserializer PHY's pin view is `flow/phy_pins.lef`. The integration notes
(`doc/integration.rst`) give the pins, clocks, budgets, resets, scan, power and the ECO
procedure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface; the 100 MHz grade's in `constraints/grade100/` |
| `flow/` | place-and-route stages, ECO stage, PHY pin view, pin order table and settings |
| `eco/` | functional changes after release, each in `eco/NAME/` as patches and a script on the routed database, and their make include |
| `grade100/` | release 2.0, the 100 MHz grade: its RTL patch, settings, make includes and picture script |
| `tools/` | synthesis script, tool commands and versions (see `tools/README.rst`) |
| `scripts/` | project checks (floorplan, clocks, Gray pointer skew, scan shift, four-state, capture hold, hand-off) and CI |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | four-state and scan shift benches, planted-fault inputs in `tests/cases/` |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, run by `.ci/run`, is `make ci`. It runs the testbench, its mutants and
coverage through the sign-off command, the four-state check, the bench of the ECO configuration
on the patched copy at 12.5 and at 10.0 ns, the flow through detailed placement, the equivalence proof of the
placed netlist against the RTL, the sign-off command's early check on the placed DEF, and the
floorplan check. `make signoff` rebuilds everything from a clean checkout to GDS and runs the
project checks (floorplan, clock insertion and skew, Gray pointer skew, scan shift through all
eight chains, four-state, equivalence, capture hold), builds the hand-off and runs the whole
sign-off, then does the same for release 1.1 through the ECO targets; it runs outside CI.
`make bench-period PERIOD_NS="10.0 11.0" BENCH_SOURCES="1.0 1.1"` runs the sign-off's bench
checks at other core periods, and CI runs release 1.1's copy at 10.0 ns. The
ECO targets (`eco-copy`, `eco-synth`, `eco-bench`, `eco-functional`, `eco-repair`, `eco-checks`, `eco-handoff` and
`eco-signoff`) are described in the integration notes. `make closure` prints the worst slack
of each path class.

`make ci` also runs the 100 MHz grade: the bench, coverage and mutants of its patched copy under
`signoff/bottrop_vre_100.toml`, its flow through detailed placement, the equivalence proof of its
placed netlist, the early check on its placed DEF and its floorplan check. It then runs release
2.1's bench, coverage and mutants on its copy under `signoff/bottrop_vre_100_eco1.toml`
(`sw-bench`, `sw-coverage`, `sw-mutants`). On a clean checkout of db34b57 with an empty build
folder and home, CI ran 20 steps in 11.8 minutes beside a sign-off run (`ci: 20 passed, 0
failed`), 2.5 minutes of them in the 2.1 steps. `make signoff` ends with `make grade-signoff`, which builds the grade's final layout,
pictures, project checks and hand-off, runs the whole sign-off into `build/signoff_grade`, and
compares the repair timer with it (`build/grade100/timer_gap`). The grade's other targets are
`grade-copy`, `grade-synth`, `grade-place`, `grade-final`, `grade-paths` (paths by class on a
stage database, `GRADE_STAGE=8_detail_place`), `grade-closure`, `grade-checks` and
`grade-handoff`.

`make signoff` then ends with `make sw-signoff`, which makes release 2.1's layout from 2.0's
final DEF (`sw-changes`, `sw-layout`), its GDS, parasitics and picture, the project checks and
the hand-off set on it, runs the whole sign-off into `build/signoff_sw` and compares the timer
with it. `make sw-net-report` gives the load, slew and slack of every changed net on both
layouts. `make spare-table`, `make settling` and `make crossing-paths` run the analyses of run
18, and `make settling` needs ngspice.

Needed on the machine: the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, KLayout for the picture and
the GDS, OpenROAD for the ECO repair's extraction, OpenSTA for the hand-off check, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/bottrop_vre.toml` signs release 1.0
off, from `signoff run signoff/bottrop_vre_eco1.toml` release 1.1, from `signoff run
signoff/bottrop_vre_100.toml` release 2.0, and from `signoff run
signoff/bottrop_vre_100_eco1.toml` release 2.1.

`build/` is not committed. Every result in it is rebuilt by make from committed files.

## Release notes

1.0, commit 15233bc (tag `v1.0` where present): the first release. It is run 09, the
clean-checkout `make signoff SIGNOFF_FLAGS=--record` of that commit, which ended in SIGNOFF
PASS with 30 checks, and `signoff run --release` on that build, which ended in SIGNOFF PASS
with 31 checks and nothing open (`runs/09_release_signoff.rst`).

1.1, commit 22e22d7: adds the `no_surface` flag in bit 7 of each surface map
entry, which is 1 when the detector found no surface and took the default depth. A host reads
it in bit 7 of each `SURFACE` byte, where release 1.0 gives 0. Nothing else at the ports
changes. The change is a functional ECO on the routed database of release 1.0, in
`eco/no_surface/`, with its own sign-off configuration `signoff/bottrop_vre_eco1.toml`. The
hand-off set comes from `make eco-handoff`. Sign-off: run 12, the
clean-checkout `make signoff SIGNOFF_FLAGS=--record` of that commit, SIGNOFF PASS with 30
checks for release 1.1 and with 30 for release 1.0 (`runs/12_release_1_1_resized_goal.rst`).
Run 11 (commit f0f4b5a) had passed the same way before the goal on resized cells was added.

After 1.1, commit 4df8af2: verification only, with no change to either layout. The bench runs
at any core period from 10.0 to 12.5 ns (`make bench-period`), and release 1.1's
configuration plants eight faults in the flag logic. Run 13, the clean-checkout `make signoff
SIGNOFF_FLAGS=--record` of that commit, gave SIGNOFF PASS for both releases with run 12's
figures, and `signoff run --release` on that build gave SIGNOFF PASS with nothing open for
release 1.0 (31 checks) and release 1.1 (32 checks) (`runs/13_bench_core_period.rst`).

2.0, commit bbfbac9: the 100 MHz grade of release 1.1's function, with `core_clk` at 10.0 ns in
`func` and every port cycle of release 1.1, on new base layers in release 1.0's slot (outline,
pins, pin order, PHY pin view and power pins unchanged). The aligner's marker wait is 15 core
cycles, and the base layers carry 190 spare cells. Its configuration is
`signoff/bottrop_vre_100.toml`, and its hand-off set comes from `make grade-handoff`. Sign-off:
run 15 in the working tree (`runs/15_grade_signoff.rst`) and run 16, the clean-checkout `make
signoff SIGNOFF_FLAGS=--record` of that commit, for all three releases, with the final DEFs
of releases 1.0 and 1.1 byte-identical to run 13's (`runs/16_three_releases.rst`). `signoff
run signoff/bottrop_vre_100.toml --release` on run 15's build gave SIGNOFF PASS with 31 checks
and nothing open.

2.1, commit db34b57: release 2.0 with two changes of the status word. An `ARM` clears
`bad_opcode` with the other flags, and bits [31:28] of every status beat carry the revision,
4'h1, where earlier releases read 0. Nothing else at the ports changes. It is a metal-only
change on release 2.0's base layers, made with three of its spare cells, with every cell in its
place and met5 and via4 unchanged. Its configuration is `signoff/bottrop_vre_100_eco1.toml`,
and its hand-off set comes from `make sw-handoff`. Sign-off: run 21 in the working tree, SIGNOFF
PASS with 31 checks and `--release` with 32 and nothing open (`runs/21_status_word_signoff.rst`),
and run 22, the clean-checkout `make signoff SIGNOFF_FLAGS=--record` of that commit, for all four
releases (`runs/22_four_releases.rst`). The base bench gained a read with `slice_ready` toggling,
which releases 1.0, 1.1 and 2.0 pass with their figures unchanged.
