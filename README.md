# BOTTROP-VRE

BOTTROP-VRE is one volume resectioning engine of a full-field OCT acquisition ASIC. It takes
four 72 MHz lanes of depth profiles from the deserializer PHY, aligns them, finds the sample
surface in each of 32 x 32 columns, keeps the 16 depths below it in eight 512x32 SRAM banks and
a 1024x8 surface map, and serves en-face slices, B-scans and the surface map to the host link.
It is one flat hard block, `bottrop_vre`, in sky130hd at an 80 MHz core clock, signed off in the
modes `func` and `shift` at every corner. Release 2.0 is a 100 MHz grade of the same block for
the same slot in the chip, release 2.1 changes its status word in metal alone, and release 2.2
gates every macro clock by its accesses, at 70 mW on the workload where 2.0 and 2.1 draw 94 mW.
Release 3.0 is release 2.2 with the surface map in a 32x256 macro, four entries a word, so that
the map is read at four entries a cycle like every other slice, in 261 cycles where 2.2 takes
517. Release 3.1 is release 3.0 with two mends in the lane alignment after resets, release 3.2
is release 3.1 with a third, for a lane lost before the first beat of a profile, and release 3.3
is release 3.2 with a fourth, for a lane fresh from a reset while the other lanes hold backlog,
each on new base layers. Release 1.2 is the 80 MHz block again, release 1.1's function with all
four mends, on new base layers in the same slot.

<img src="doc/layout_3_3.png" width="560" alt="Routed layout of release 3.3 (run 43), drawn by make wm-picture-spares, with its 17 spare groups at the centres of the cell clusters">

**Status: releases 1.0, 1.1, 1.2, 2.0, 2.1, 2.2, 3.0, 3.1 and 3.2 are signed off, each with
SIGNOFF PASS. Release 3.3 is not signed off.** Release 1.2 is the release for an 80 MHz core
clock, signed off by `make al-signoff SIGNOFF_FLAGS=--record` in the working tree at commit
4793527 ([run 44](runs/44_release_1_2.rst)). Release 3.3, at the same commit, mends a serious
fault of 3.2 and is meant as the next lead release, but its sign-off (`make wm-signoff
SIGNOFF_FLAGS=--record`, [run 43](runs/43_release_3_3.rst)) ended in SIGNOFF FAIL on one item:
the planted fault `narrow_outline` was not caught, because with its taller outline two spare
groups overlap in detailed placement and the flow stops before the floorplan check runs. Every
other check passed, and the item stands in `signoff/pending`. Until it is mended, release 3.2
(7af8ca1) is the last signed-off release at 10 ns. The last clean-checkout sign-off is [run
42](runs/42_release_3_2_signoff.rst), `make signoff SIGNOFF_FLAGS=--record` on commit 7af8ca1,
which rebuilt and signed off releases 1.0, 1.1, 2.0, 2.1, 2.2 and 3.2 in one call. No
clean-checkout `make signoff` has run since releases 1.2 and 3.3 were added. Releases 3.0, 3.1
and 3.2 stand signed off at their own commits. A release is
named by its commit, because a tag does not travel with a handed-over branch. RTL freeze is at
commit 3b08e99. No file under `rtl/` has changed since, because every later release patches a
copy. The [release notes](doc/releases.rst) give what each release changes, its closed items,
the state of every item that was open at its release, which releases carry each fault that a
later one mends, and the figures of releases 1.0, 1.1 and 2.0.

| Release | Commit | Core clock | Configuration | Signed off by |
|---|---|---|---|---|
| 1.0 | 15233bc | 12.5 ns | `signoff/bottrop_vre.toml` | [run 09](runs/09_release_signoff.rst), [run 32](runs/32_five_releases.rst), [run 36](runs/36_six_releases.rst) |
| 1.1 | 22e22d7 | 12.5 ns | `signoff/bottrop_vre_eco1.toml` | [run 12](runs/12_release_1_1_resized_goal.rst), [run 32](runs/32_five_releases.rst), [run 36](runs/36_six_releases.rst) |
| 2.0 | bbfbac9 | 10.0 ns | `signoff/bottrop_vre_100.toml` | [run 15](runs/15_grade_signoff.rst), [run 32](runs/32_five_releases.rst), [run 36](runs/36_six_releases.rst) |
| 2.1 | db34b57 | 10.0 ns | `signoff/bottrop_vre_100_eco1.toml` | [run 21](runs/21_status_word_signoff.rst), [run 32](runs/32_five_releases.rst), [run 36](runs/36_six_releases.rst) |
| 2.2 | 3a33214 | 10.0 ns | `signoff/bottrop_vre_100_lp.toml` | [run 31](runs/31_release_2_2_signoff.rst), [run 32](runs/32_five_releases.rst), [run 36](runs/36_six_releases.rst) |
| 3.0 | 06eaf92 | 10.0 ns | `signoff/bottrop_vre_100_widemap.toml` | [run 35](runs/35_release_3_0_signoff.rst), [run 36](runs/36_six_releases.rst) |
| 3.1 | cf0d89d | 10.0 ns | `signoff/bottrop_vre_100_widemap.toml` | [run 38](runs/38_release_3_1_layout.rst), [run 39](runs/39_release_3_1_signoff.rst) |
| 3.2 | 7af8ca1 | 10.0 ns | `signoff/bottrop_vre_100_widemap.toml` | [run 41](runs/41_release_3_2_layout.rst), [run 42](runs/42_release_3_2_signoff.rst) |
| 3.3 | 4793527 | 10.0 ns | `signoff/bottrop_vre_100_widemap.toml` | not signed off: [run 43](runs/43_release_3_3.rst) ended in SIGNOFF FAIL on one pending item |
| 1.2 | 4793527 | 12.5 ns | `signoff/bottrop_vre_align80.toml` | [run 44](runs/44_release_1_2.rst) |

Releases 3.1 and 3.2 add steps to the flow's clock tree and ECO stages that only their own
settings turn on. Releases 1.0, 2.0 and 2.2 ran the new steps with their final DEFs unchanged
(runs 38 and 41). Releases 1.0 to 3.2 carry aligner faults that later releases mend, as the
[release notes](doc/releases.rst) say, and were not changed. Release 1.2 carries every mend at
12.5 ns and release 3.3 at 10.0 ns. Releases 3.0, 3.1 and 3.2 are built from their own commits,
since `make wm-NAME` now builds 3.3. Release 1.2 is a new layout, so the functional ECO of
release 1.1 (`eco/no_surface/eco.tcl`) does not run in it. That script stays in the tree and
still builds release 1.1 at every commit, in `make signoff` and `make eco-signoff`.

## Targets and results

SRAM timing and power rest on the macros' typical-only views and are estimates. Each column
comes from the sign-off of its release's own layout under its own limits, at a core period of
10.0 ns. The figures of releases 1.0, 1.1 and 1.2 at 12.5 ns and release 2.0's column are in
the release notes.

| Target | Limit | 3.3: run 43, commit 4793527 | 3.2: runs 41 and 42, commit 7af8ca1 | 3.1: runs 38 and 39, commit cf0d89d | 3.0: runs 35 and 36, commit 06eaf92 | 2.2: runs 31 and 32, commit 3a33214 | 2.1: runs 21 and 22, commit db34b57 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock period, func | 12.5 ns, 10.0 ns from 2.0 | 10.0 ns | 10.0 ns | 10.0 ns | 10.0 ns | 10.0 ns | 10.0 ns |
| Setup slack, func and shift, ss_100C_1v60, 5% OCV | at least 0 | +0.348 ns | +0.149 ns | +0.525 ns | +0.344 ns | +0.347 ns | +0.272 ns |
| Hold slack, every mode and corner | at least 0 | +0.083 ns at ff | +0.095 ns at ff | +0.092 ns at ff | +0.091 ns at ff | +0.100 ns at ff | +0.096 ns at ff |
| First voxel after a request is accepted | at most 7 cycles | 6, 6, 6 | 6, 6, 6 | 6, 6, 6 | 6, 6, 6 | 7, 6, 6 | 7, 6, 6 |
| En-face slice | at most 262 cycles | 261 | 261 | 261 | 261 | 261 | 261 |
| B-scan | at most 134 cycles | 133 | 133 | 133 | 133 | 133 | 133 |
| Surface map | two entries a cycle; at most 262 cycles from 3.0 | 261 cycles, four entries a cycle | 261 cycles, four entries a cycle | 261 cycles, four entries a cycle | 261 cycles, four entries a cycle | 517 cycles | 517 cycles |
| core_clk insertion and skew, ss | 3.5 ns, 0.7 ns | 2.985 ns, 0.324 ns, with the macro clock pins (2.830 ns, 0.275 ns) | 2.957 ns, 0.312 ns, with the macro clock pins (2.858 ns, 0.309 ns) | 2.884 ns, 0.302 ns, with the macro clock pins (2.766 ns, 0.252 ns) | 2.881 ns, 0.385 ns, with the macro clock pins (2.639 ns, 0.334 ns) | 2.880 ns, 0.327 ns, with the macro clock pins (2.689 ns, 0.295 ns) | 2.723 ns, 0.283 ns |
| Lane clock insertion and skew, ss | 3.0 ns, 0.5 ns | at most 1.355 ns, 0.060 ns | at most 1.463 ns, 0.286 ns | at most 1.492 ns, 0.213 ns | at most 1.382 ns, 0.101 ns | at most 1.371 ns, 0.056 ns | at most 1.397 ns, 0.165 ns |
| Gray pointer skew, 8 buses, ss and ff | spread 0.8 ns, longest 5.0 ns | 16 of 16; 0.146 ns, 0.977 ns | 16 of 16; 0.202 ns, 0.970 ns | 16 of 16; 0.186 ns, 0.963 ns | 16 of 16; 0.200 ns, 0.977 ns | 16 of 16; 0.132 ns, 0.963 ns | 16 of 16; 0.123 ns, 0.931 ns |
| Lane pins against the PHY pin view | order, within 2.76 um | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off | 44 of 44, 0.00 um off |
| Power at the release's period, workload | estimate; at most 72 mW in 2.2 | 70.1 mW at 10 ns (goal at most 72 mW) | 70.3 mW at 10 ns (goal at most 72 mW) | 69.8 mW at 10 ns (goal at most 72 mW) | 69.8 mW at 10 ns (goal at most 72 mW) | 70.0 mW at 10 ns (goal at most 72 mW) | 93.9 mW at 10 ns |
| Macro clocks gated by their accesses | every macro clock pin, from 2.2 | 9 of 9; not measured in run 43 | 9 of 9; macro clock power 2.26 mW | 9 of 9; macro clock power 2.26 mW | 9 of 9; macro clock power 2.26 mW | 10 of 10; macro clock power 2.29 mW | none; 26.03 mW |
| Clock tree and gates: leaf drivers, power | fewer and leaner than 2.0's, from 2.2 | not measured in run 43 (needs release 2.2's build) | 354 leaf drivers, 5.89 mW | 328 leaf drivers, 5.65 mW | 395 leaf drivers, 5.65 mW | 371 leaf drivers, 5.83 mW | as 2.0 |
| Static IR drop | 3% a rail; the block's share 0.5% | 0.223%, each met5 strap fed at both ends | 0.222%, each met5 strap fed at both ends | 0.224%, each met5 strap fed at both ends | 0.031% with every pin shape held, also with the map charged at 6 mW | 0.031%, pin shapes held | 0.044%, pin shapes held |
| Maximum fanout | 20 | met | met | met | met | met | met |
| Outline, starting utilization | 2:1, 46% | release 1.0's; 45.82% of its core | release 1.0's; 45.81% of its core | release 1.0's; 45.81% of its core | release 1.0's; 45.80% of its core | release 1.0's; 46.00% of its core | 2.0's |
| Die area | at most 5,820,000 um2 | 5,816,300 um2 | 5,816,300 um2 | 5,816,300 um2 | 5,816,300 um2 | 5,816,300 um2 | 5,816,300 um2 |
| Synthesized cells | at most 1.5 x 36,000 | 13,223 | 13,207 | 13,225 | 13,207 | 13,137 | 13,108 (the patched copy's own synthesis) |
| Placed cells | about 18,000 (corrected from 36,000, runs 02 and 06) | 18,539, 187 of them spare cells | 18,195, 187 of them spare cells | 18,310, 187 of them spare cells | 18,197, 187 of them spare cells | 18,227, 187 of them spare cells | 18,588, as 2.0 |
| DRC, LVS, antennas | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Coverage, mutants | 90%, 85% and 70% | 99.7%, 99.6%; 27 of 30, 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 | 100%, 100%; 29 of 30, 19 of 20 |
| `no_surface` in bit 7 of each `SURFACE` byte | as the interface specification | checked in every entry, as 2.0 | checked in every entry, as 2.0 | checked in every entry, as 2.0 | checked in every entry, as 2.0 | checked in every entry, as 2.0 | as 2.0 |
| Ports, pins, pin order and outline against release 1.0 | unchanged | abstract and pin order file equal 2.0's (hand-off check) | abstract and pin order file equal 2.0's (hand-off check) | abstract and pin order file equal 2.0's (hand-off check) | abstract and pin order file equal 2.0's (hand-off check) | abstract and pin order file equal 2.0's (hand-off check) | 0 changes against 2.0 (frozen check); abstract and pin order file equal 2.0's |
| ECO: cells moved, resized, added; nets rerouted | 0, 0, at most 115, at most 320 | not applicable, new base layers | not applicable, new base layers | not applicable, new base layers | not applicable, new base layers | not applicable, new base layers | 0, 0, 0 (and 0 removed, fill and decap included); 8, the nets whose pins change |
| Planted faults caught by the sign-off | every one | 29 of 30: `narrow_outline` not caught, listed in `signoff/pending` | 28 of 28 (one more in the lane alignment) | 27 of 27 (two more in the lane alignment) | 25 of 25 (six in the map, three more in its checks) | 18 of 18 (four in the memory clock gates, three more in their checks) | 5 of 5 (four in the status word, registered `slice_ready`) |
| Bench at core periods 10.0, 11.0 and 12.5 ns (`make bench-period`) | 12 of 12 runs at each | 12 of 12 at 10.0 ns, its period | 12 of 12 at 10.0 ns, its period | 12 of 12 at 10.0 ns, its period | 12 of 12 at 10.0 ns, its period | 12 of 12 at 10.0 ns, its period | 12 of 12 at 10.0 ns |
| Timer of the ECO repair against the sign-off | within 5 ps | 2.5 ps at most | 0.7 ps at most | 0.4 ps at most | 1.7 ps at most | 1.2 ps at most | 0.6 ps at most, no repair made |
| Spare cells for metal-only changes | about 1% of placed cells | 187 in 17 groups at the cell clusters (1.01%), 34 of them scan flops | 187 in 17 groups at the cell clusters (1.03%), 34 of them scan flops | 187 in 17 groups at the cell clusters (1.02%), 34 of them scan flops | 187 in 17 groups at the cell clusters (1.03%), 34 of them scan flops | 187 in 17 groups at the cell clusters (1.03%), 34 of them scan flops | 187 left; 3 used (nand2_2, inv_2, mux2_2 of g04) |
| Status word: `ARM` clears `bad_opcode`, revision 4'h1 in [31:28] | as the interface specification, 2.1 | every status beat checked, as 2.1 | every status beat checked, as 2.1 | every status beat checked, as 2.1 | every status beat checked, as 2.1 | every status beat checked, as 2.1 | every status beat checked; the cases fail on 2.0's sources (run 17) |
| New nets at ss: slew, load | 0.75 ns, Liberty | not applicable | not applicable | not applicable | not applicable | not applicable | worst 0.477 ns; longest new net 41.4 fF (run 20) |

The frozen check counts added cells without antenna diodes and fill. The ECO placed 94 new
cells by its own change lists, 5 of them antenna diodes (run 13 has the breakdown).

Up to release 2.2 the surface map is served at two entries a cycle, since one two-port 1024x8
memory gives no more. Release 3.0 serves it at four entries a cycle from the 32x256, so it
meets the requirement's four voxels a cycle on every read. The block is flat, so flat timing
across a hierarchy does not apply.

## Open items

These are open now. Items that concern only the frozen flow or configuration of release 1.0
or 1.1 are kept with that release in the release notes, as is every closed item.

- The default mutant draw leaves two survivors in every release, mutants 10 and 92, which are
  equivalent at the ports (*BOTTROP-VRE specification*, section Verification). In release 2.2
  the same two are numbered 12 and 92, and in releases 3.1 to 3.3 11 and 91, and in release 1.2
  10 and 92. Release 3.1's first bench left mutant 17 (a trailing lane's marker compare
  inverted) alive, which `backlog_rejoin` now catches in its first trial only. Its second trial,
  and the `trailing_lane` case of `lane_resets`, fail with the mutant applied by hand but pass
  in the mutant check, for a cause not found (run 37). In release 3.3 mutant 17 survives again,
  because the lane that `backlog_rejoin` resets now gets the wait as a fresh lane, and mutant 29
  (bit 1 of the sequence number taken at a skip stuck at 1) survives too. Release 1.2 leaves the
  same one as mutant 30 and also mutant 28 (a lane's fresh flag kept when it joins). No test was
  written against these four (runs 43 and 44). The draw of a patched copy is its base release's,
  so no mutant falls in the logic that 1.1 or 2.1 adds, and planted faults cover it instead. The
  2.2 draw has three mutants in its gate logic: one caught, two set aside by the sign-off's rule
  for scan-mode changes (run 29).
- Each SRAM wrapper's assertion reads the enable where it enters the gate. A fault that bypasses
  that enable inside the wrapper, or one in the gate cell, is not seen by it and changes nothing
  at the ports, and only the power goal would show a gate stuck enabled (about 2.5 mW a bank).
- Timing repair sized every memory gate down to sdlclkp_1, whose own delay from the clock to the
  macro pin is about 0.4 ns at ss. The macro pins still land within 0.295 ns of skew in 2.2 and
  0.334 ns in 3.0, and 2.2's map read keeps +0.804 ns, 0.16 ns less than in 2.0 (run 30).
- The clock pin slew at tt is 132.4 ps in 2.2, 133.1 ps in 3.0, 146.8 ps in 3.1, 144.8 ps in
  3.2, 132.6 ps in 3.3 and 143.3 ps in 1.2 against the 150 ps limit, from the longer leaf wires
  of the clkinv_4 leaves (runs 30, 35, 38, 41, 43 and 44). Release 3.1's first layout read 178.7
  ps on a read register byte behind its own gate and release 3.2's 154.8 ps on a lane leaf of 19
  flops, which the ECO stage mends by sizing the gate or leaf up. The stage judges the slew at
  ss (0.28 ns for gates, 0.26 ns for leaves) as a stand-in for tt, thresholds read off these two
  layouts.
- Lane 0's clock skew at ss, 0.101 ns in 3.0, grew to 0.213 ns in 3.1 and 0.286 ns in 3.2, and
  reads 0.060 ns in 3.3 and 0.239 ns in 1.2 against 0.5 ns (runs 38, 41, 43 and 44). It follows
  the placement of each new layout, and no setting was changed for it.
- The bench of release 2.2, without release 3.0's bench patch, fails 7 of its 12 runs on 3.0,
  each on the SURFACE latency that 3.0 changes by design (6 and 261 cycles against 7 and 517).
  The configuration of 3.0 to 3.3 runs the patched bench, so no row stands in `tb/pending` (run
  33). It was not run on 3.1 to 3.3.
- Release 3.0 has one placement of the map's read register and one tree on the per-byte read
  gates. A single gate for the whole read register, pulled toward the map, had missed the clock
  plan at 3.095 ns (run 34), and no other arrangement was tried.
- Register gating beyond the macro clocks was not taken in 2.2. The goal is met with 2.0 mW to
  spare, and the lane buffers, the largest group with an enable, would save at most about 1.8 mW
  at a cost of about 0.4 ns on a lane branch (review row 32).
- Release 2.2's spare flops are covered by the floorplan, scan shift and four-state checks, the
  last on the stitched placed netlist (`make lp-four-state-netlist`), not on the final netlist
  with the tree and hold buffers. Release 3.0 also runs the four-state check on its routed
  netlist (`make wm-four-state-final`, run 35), which 2.2's rules do not. No metal-only change
  has used a spare flop.
- Global routing leaves 53 overflowed tracks in four tiles in 2.2, 30 in three tiles in 3.0, 39
  in four tiles in 3.1, 35 in two tiles in 3.2, 18 in two tiles in 3.3 and 24 in two tiles in
  1.2, under the corridor on the detector's profile nets and the shifter's selects, which the
  detailed router clears (runs 30, 34, 38, 41, 43 and 44).
- The second draw (seed 2) catches 29 of 30 and 19 of 20 on 2.0 and 2.1 since run 24's directed
  tests. Its two survivors, 16 in the aligner and 90 in the volume writer, change no port in any
  mode (*BOTTROP-VRE specification*, section Bench results), which rests on reasoning and
  scratch checks, not on the sign-off's proof. The draw was not run on 1.0 or 1.1.
- A third draw (seed 3), a probe against which no test was written, catches 27 of 30 and 18 of
  20 on 2.0, 2.1 and 3.0's first sources. Its five survivors, three of them lost resets, lie
  outside the logic that 3.0 changes and are not analysed (runs 27 and 33). Neither the second
  nor the third draw was run on 3.1 to 3.3 or 1.2.
- The drop figures of releases 1.0 to 3.0 held every met5 pin shape at the supply. With the
  straps fed at both ends, where alone the chip can join them, release 2.0 reads 0.283% (run
  38), inside the block's share of 0.5%. Their sign-offs were not run again that way. Releases
  3.1, 3.2 and 1.2 are signed off, and release 3.3 was judged, with the straps fed at both ends.
- The three directed tests run after a base test in the same run, because the sign-off allows
  twelve runs. A fault that fails the base test first hides what the directed test would show.
  In the test mode case the check that `req_ready` rises within 5 cycles of the release was
  never seen to fail (run 24).
- The status word cases of 2.1 run at two seeds, since both `errors` runs end with them. The
  `ARM` fault fails four runs (`arm_collide`, `errors`, `errors` seed 2, `stalls`) and a
  registered `slice_ready` three (run 23). The bench has run at 10.0, 11.0 and 12.5 ns, and not
  at other periods or on netlists at another period (run 13).
- The spare grid of 2.0's and 2.1's base layers is uniform over the core, while the function's
  cells crowd the south centre. Twelve of the 19 groups have fewer than 50 function cells within
  200 um, and only g02, g03, g04, g10 and g11 stand among more than 1,000 (run 18). Release
  2.2's groups stand at the cell clusters, none with fewer than 174 (run 30).
- At 0.75 ns of slew at ss a spare nor2_2 of 2.0 reaches about 230 um of wire, an a21oi_2 about
  210 um and an xor2_1 about 120 um, so only the nand2_2, mux2_2, inv_2 and buf_4 serve long
  nets. The 2.0 groups hold no flop, so no register can be added in metal on 2.0 or 2.1 (review
  row 23). The groups of releases 2.2 and 3.0 hold those four long-net masters and two scan
  flops each.
- The settling decks run at ss, 100 C and 1.60 V only, with the flop's own extracted capacitance
  but no block wiring, resistance, mismatch or supply noise. Release 2.0's write pointer buses
  fail about once in 650,000 years a block, with tau 17% below the 1,000-year bound (run 25).
- The synthesis stop reads the tool's standard error as a file, so synthesis must be run with
  its standard error sent to a log, as every make target does.
- `eco/cones.py` finds changed cones by random simulation. An endpoint whose change it missed
  would stay in the old logic, and only the sign-off's equivalence checks (which passed) would
  show it.
- CI took 16 min 59 s alone on a host of 15 cores (run 36) and 16 to 19 min beside a sign-off
  (runs 39 and 42) with five lanes. With release 1.2's sixth lane and the new bench cases it
  took 66 min 54 s on commit 4793527 beside both sign-offs of runs 43 and 44, with a load of
  about 25 on 15 cores (run 43), far over the 20-minute aim, with every step passing (`ci: 41
  passed, 0 failed`). It was not timed alone. Each step compiles its own simulation, and no step
  was merged or dropped to gain time.
- No clean-checkout `make signoff` has run since releases 1.2 and 3.3 were added. Releases 1.2
  and 3.3 were signed off in the working tree (runs 43 and 44), and the other releases' layouts
  and configurations did not change. Such a run is the next work.
- The lane buffers' extra backlog from a fresh lane's two marker waits, about 22 words, stays
  within the 32-word buffer from a backlog no larger than the skew (*BOTTROP-VRE specification*,
  section Marker slot). That rests on reasoning. No test holds a lane quiet after its reset
  while the others stream at the buffer's limit.
- Bench cases that pass on the sources before their mend stay in as coverage and are listed
  here: `fresh_lane_rejoin`'s drained trial with a 5 ns later phase on 3.2, four of its trials
  and the first two of `backlog_rejoin` on 1.1, and `fresh_lane_second_slot` on 1.1.
  `drained_rejoin`'s third trial passes with the quiet-lane fault planted on 3.3 and 1.2, so
  that fault is caught by its first two trials alone (runs 43 and 44).
- The `lanes` test leaves a process running that takes words from the lane model at every core
  edge, so no test can be chained after it in its run (run 43).
- `make lp-signoff` and `make wm-signoff` compare their hand-off sets with release 2.0's folder,
  which `make handoff grade-handoff` must build first (run 36), and `make al-signoff` with
  release 1.0's, which `make handoff` builds.
- A plain OpenROAD session can run 2.1's change script but cannot hold every wire patch, and its
  router left three met1 shorts in a trial. The layout is made with the team's router (run 20).

## Building and testing

The test command, run by `.ci/run`, is `make ci`. It runs the testbench, coverage and mutants of
releases 1.0, 1.2, 2.0, 2.1, 2.2 and 3.3 through the sign-off command, release 1.1's bench at
12.5 and 10.0 ns and the four-state check. For 1.0, 1.2, 2.0, 2.2 and 3.3 it runs the flow
through detailed placement, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early check on the placed DEF and the floorplan check. The steps run in six
lanes, one for releases 1.0 and 1.1, one for 2.0, one for 2.1 with 1.0's layout steps, one for
2.2, one for 3.3 and one for 1.2. On a clean checkout of 4793527 with an empty home, on a host
of 15 cores, CI passed its 41 steps (`ci: 41 passed, 0 failed`) in 66 min 54 s beside the
sign-offs of runs 43 and 44, far over the 20-minute aim under that load. With five lanes it took
16 min 59 s on e65ccb2 with nothing beside it, and 19 min 5 s on 9488a34 beside part of run 42.

`make signoff` runs outside CI. It rebuilds release 1.0 from a clean checkout to GDS, runs the
project checks (floorplan, clock insertion and skew, Gray pointer skew, scan shift through all
eight chains, four-state, equivalence, capture hold), builds the hand-off and runs the whole
sign-off. It then does the same for releases 1.1, 2.0, 2.1, 2.2, 3.3 and 1.2 with `make
eco-signoff`, `make grade-signoff`, `make sw-signoff`, `make lp-signoff`, `make wm-signoff` and
`make al-signoff`, and compares the layout flow's timer with each sign-off. A whole call took
180 min on a host of 15 cores with CI and a release run beside it (run 42), 175 min with two of
its layouts built beside it (run 39), and 304 min with other runs beside it (run 36). `build/`
is not committed, and make rebuilds all of it. The stages and checks of the later releases also
run alone under the prefixes `eco-`, `grade-`, `sw-`, `lp-`, `wm-` and `al-` (for example
`grade-synth`, `grade-paths`, `sw-layout`, `sw-net-report`, `lp-final`,
`lp-four-state-netlist`), and the integration notes describe the ECO targets. `make bench-period
PERIOD_NS="10.0 11.0" BENCH_SOURCES="1.0 1.1"` runs the bench at other core periods, `make
closure` prints the worst slack of each path class, and `make spare-table`, `make settling` and
`make crossing-paths` run the analyses of runs 18 and 25. `make power-groups` splits release
2.1's sign-off power by group, unit and macro access, and `make clock-tree-cells` traces the
clock trees of 1.0 and 2.0 (integration notes, section Power of release 2.1, run 26). For
release 2.2, `make power-groups-lp`, `make lp-clock-tree-cells` and `make lp-spare-table` give
its power by group against 2.0's, both trees and its spare groups (integration notes, section
Release 2.2, runs 30 and 31). For release 3.2, `make power-groups-wm`, `make
clock-tree-cells-wm` and `make wm-spare-table` give the same against 2.2 (runs 35, 39 and 41),
and `make wm-paths` the path classes of a stage database (run 34).

## Tools needed

- The sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff run` under a release's
  configuration signs that release off.
- A synthesis tool, a place-and-route tool that takes OpenROAD's commands, a simulator and an
  equivalence checker, named with their versions in [tools/README.rst](tools/README.rst).
- KLayout (GDS and pictures), OpenROAD (extraction for the ECO repair and the timer gap),
  OpenSTA (hand-off check), tclsh, python3, and ngspice and Magic for `make settling`. `.ci/run`
  installs the Debian packages make, python3, git, rsync and patch where they are missing.
- The sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
  sky130hd platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Hand-off

Each release's target writes its set from the final routed database and checks every view
against the routed layout, the sets of releases 2.0 to 3.3 with `core_clk` at 10.0 ns and the
others at 12.5 ns. The abstract
comparison covers the outline and every pin's direction, use, layer and shapes.

| Release | Target | Folder | Held equal to |
|---|---|---|---|
| 1.0 | `make handoff` | `build/handoff/` | |
| 1.1 | `make eco-handoff` | `build/eco/no_surface/handoff/` | 1.0's pin order file |
| 2.0 | `make grade-handoff` | `build/grade100/handoff/` | 1.0's abstract and pin order file |
| 2.1 | `make sw-handoff` | `build/eco/status_word/handoff/` | 2.0's abstract and pin order file |
| 2.2 | `make lp-handoff` | `build/lowpower/handoff/` | 2.0's abstract and pin order file |
| 3.3 | `make wm-handoff` | `build/widemap/handoff/` | 2.0's abstract and pin order file |
| 1.2 | `make al-handoff` | `build/align80/handoff/` | 1.0's abstract and pin order file |

Each target compares its set with the folder of the release in its last column, so that
release's target runs first, and `make signoff` runs them in the table's order. On a clean
checkout, `make wm-signoff` alone stopped at `FAIL  no release 2.0 hand-off file` until `make
handoff grade-handoff` had run (run 36), and `make al-signoff` needs `make handoff` the same way.

| View | File in each folder |
|---|---|
| layout | `bottrop_vre.gds` |
| abstract | `bottrop_vre.lef` |
| timing, one corner a session | `bottrop_vre_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` |
| netlist | `bottrop_vre.v` |
| parasitics | `bottrop_vre_ss_100C_1v60.spef`, `_tt_025C_1v80.spef`, `_ff_n40C_1v95.spef` |
| constraints | `bottrop_vre_func.sdc`, `bottrop_vre_shift.sdc` |
| pin order | `bottrop_vre_pin_order.tsv` |
| Gray pointer skew, each bus at ss and ff | `bottrop_vre_gray_skew.txt` |

The deserializer PHY's pin view is `flow/phy_pins.lef`. The integration notes
([doc/integration.rst](doc/integration.rst)) give the pins, clocks, budgets, resets, scan,
power and the ECO procedure.
