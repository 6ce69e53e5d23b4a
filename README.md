# BOTTROP-VRE

BOTTROP-VRE is one volume resectioning engine of a full-field OCT acquisition ASIC. It takes
four 72 MHz lanes of depth profiles from the deserializer PHY, aligns them, finds the sample
surface in each of 32 x 32 columns, keeps the 16 depths below it in eight 512x32 SRAM banks and
a 1024x8 surface map, and serves en-face slices, B-scans and the surface map to the host link.
It is one flat hard block, `bottrop_vre`, in sky130hd at an 80 MHz core clock, signed off in
the modes `func` and `shift` at every corner.

![Routed layout of run 09 with its pin groups](doc/layout.png)

**Status: SIGNOFF PASS, release 1.0.** Run 09, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 15233bc (tag `v1.0`), passed every check of the sign-off in both modes
at every corner, with DRC and LVS clean, all nine planted faults caught and the project's own
checks passing (`runs/09_release_signoff.rst`). RTL freeze is at commit 3b08e99, and no RTL
has changed since.

## Targets and results

SRAM timing and power rest on the macros' typical-only views and are estimates. Run 09 is the
layout of runs 06 and 07 with two hold cells resized by the ECO stage, and its sign-off figures
equal theirs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func and shift, ss_100C_1v60, 5% OCV | at least 0 | +0.724 ns | 09, 15233bc |
| Hold slack, every mode and corner | at least 0 | +0.085 ns at ff | 09, 15233bc |
| First voxel after a request is accepted | at most 7 cycles | 7 (SURFACE), 6 (ENFACE, BSCAN) | 09, 15233bc |
| En-face slice | at most 262 cycles | 261 | 09, 15233bc |
| B-scan | at most 134 cycles | 133 | 09, 15233bc |
| Surface map | two entries a cycle | 517 cycles | 09, 15233bc |
| core_clk insertion and skew, ss | 3.5 ns, 0.7 ns | 2.615 ns, 0.329 ns | 09, 15233bc |
| Lane clock insertion and skew, ss | 3.0 ns, 0.5 ns | at most 1.248 ns, 0.137 ns | 09, 15233bc |
| Gray pointer skew, 8 buses, ss and ff | spread 0.8 ns, longest 5.0 ns | 16 of 16 pass; worst spread 0.153 ns, longest 0.972 ns | 09, 15233bc |
| Lane pins against the PHY pin view | order, within 2.76 um | 44 of 44, 0.00 um off | 09, 15233bc |
| Power at 12.5 ns, workload | estimate | 86.8 mW | 09, 15233bc |
| Static IR drop | 3% a rail | 0.041% (fed over all met5 pin shapes) | 09, 15233bc |
| Maximum fanout | 20 | met (electrical check) | 09, 15233bc |
| Outline, starting utilization | 2:1, 46% | 2.0001:1, 45.99% | 09, 15233bc |
| Die area | at most 5,820,000 um2 | 5,816,300 um2 | 09, 15233bc |
| Synthesized cells | at most 1.5 x 36,000 | 13,082 | 09, 15233bc |
| Placed cells | about 18,000 (corrected from 36,000, runs 02 and 06) | 17,837 at SEARCH_DEPTH 48 | 09, 15233bc |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS pass, 0 antenna | 09, 15233bc |
| Coverage, mutants | 90%, 85% and 70% | 100% lines, 100% branches; 29 of 30 and 19 of 20 | 09, 15233bc |

The surface map is served at two entries a cycle, since one two-port 1024x8 memory gives no
more. The requirement's four voxels a cycle is met by en-face slices and B-scans. The block
is flat, so flat timing across a hierarchy does not apply.

## Closed and open

Closed in this release:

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

- The two surviving mutants are equivalent at the ports (reasons in the specification).
- The ECO stage's timer and the sign-off's disagree by about 20 ps on the worst hold path at ff
  (`req_data[30]`), so a 0.1 ns ECO margin does not reach the sign-off's worst hold endpoint.
- The floorplan check's scan chain trace steps back only through buffers and inverters. It
  reads the placed DEF, where that holds, and would need more on the routed database.
- The eco/ folder for a later functional change is described in the integration notes, but
  not built.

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

The deserializer PHY's pin view is `flow/phy_pins.lef`. The integration notes
(`doc/integration.rst`) give the pins, clocks, budgets, resets, scan, power and the ECO
procedure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface |
| `flow/` | place-and-route stages, ECO stage, PHY pin view, pin order table and settings |
| `tools/` | synthesis script, tool commands and versions (see `tools/README.rst`) |
| `scripts/` | project checks (floorplan, clocks, Gray pointer skew, scan shift, four-state, capture hold, hand-off) and CI |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | four-state and scan shift benches, planted-fault inputs in `tests/cases/` |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, run by `.ci/run`, is `make ci`. It runs the testbench, its mutants and
coverage through the sign-off command, the four-state check, the flow through detailed placement, the equivalence proof of the
placed netlist against the RTL, the sign-off command's early check on the placed DEF, and the
floorplan check. `make signoff` rebuilds everything from a clean checkout to GDS and runs the
project checks (floorplan, clock insertion and skew, Gray pointer skew, scan shift through all
eight chains, four-state, equivalence, capture hold), builds the hand-off and runs the whole
sign-off; it runs outside CI. `make closure` prints the worst slack of each path class.

Needed on the machine: the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, KLayout for the picture and
the GDS, OpenSTA for the hand-off check, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/bottrop_vre.toml` signs the block
off.

`build/` is not committed. Every result in it is rebuilt by make from committed files.

## Release notes

1.0: the first release. It is run 09, the clean-checkout `make signoff SIGNOFF_FLAGS=--record`
of commit 15233bc, which ended in SIGNOFF PASS with 30 checks, and `signoff run --release` on
that build, which ended in SIGNOFF PASS with 31 checks and nothing open
(`runs/09_release_signoff.rst`).
