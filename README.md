# BOTTROP-VRE

BOTTROP-VRE is one volume resectioning engine of a full-field OCT acquisition ASIC. It takes
four 72 MHz lanes of depth profiles from the deserializer PHY, aligns them, finds the sample
surface in each of 32 x 32 columns, keeps the 16 depths below it in eight 512x32 SRAM banks and
a 1024x8 surface map, and serves en-face slices, B-scans and the surface map to the host link.
It is one flat level, `bottrop_vre`, in sky130hd at an 80 MHz core clock, signed off in the
modes `func` and `shift`.

![Routed layout, run 06](doc/layout.png)

**Status: SIGNOFF PASS (run 07, commit fcd03a7).** The whole sign-off of the routed layout
passed 31 checks in both modes at every corner, with DRC and LVS clean, the planted faults
caught and the figures within 2% of `runs/signoff.csv` (run 06, the same layout). RTL freeze is declared at commit 3b08e99: from then on
every RTL change needs a reason from a report, a review or a failing test, and CI runs coverage
and the four-state check too. No RTL has changed since.

## Targets and results

Figures come from run 06 (`runs/06_lane_logic_in_regions.rst`) unless another run is named.
SRAM timing and power rest on the macros' typical-only views and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup slack, func and shift, ss_100C_1v60, 5% OCV | at least 0 | +0.724 ns |
| Hold slack, every mode and corner | at least 0 | +0.085 ns at ff |
| First voxel after a request is accepted | at most 7 cycles | 7 (SURFACE), 6 (ENFACE, BSCAN) |
| En-face slice | at most 262 cycles | 261 |
| B-scan | at most 134 cycles | 133 |
| Surface map | two entries a cycle | 517 cycles |
| core_clk insertion and skew, ss | 3.5 ns, 0.7 ns | 2.615 ns, 0.329 ns |
| Lane clock insertion and skew, ss | 3.0 ns, 0.5 ns | at most 1.248 ns, 0.137 ns |
| Gray pointer skew, 8 buses, ss and ff | spread 0.8 ns, longest 5.0 ns | 16 of 16 pass; worst spread 0.153 ns, longest 0.972 ns |
| Power at 12.5 ns, workload | estimate | 86.8 mW |
| Static IR drop | 3% a rail | 0.041% (fed over all met5 pin shapes) |
| Maximum fanout | 20 | met (electrical check) |
| Outline, starting utilization | 2:1, 46% | 2.0001:1, 45.99% |
| Placed cells | about 18,000 (corrected from 36,000, runs 02 and 06) | 17,837 at SEARCH_DEPTH 48 |
| Synthesized cells | at most 1.5 x 36,000 | 13,082 |
| Die area | at most 5,820,000 um2 | 5,816,300 um2 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS pass, 0 antenna |
| Coverage, mutants | 90%, 85% and 70% | 100% lines, 100% branches; 29 of 30 and 19 of 20 |

The surface map is served at two entries a cycle, since one two-port 1024x8 memory gives no
more. The requirement's four voxels a cycle is met by en-face slices and B-scans. The block
is flat, so flat timing across a hierarchy does not apply.

Known weaknesses, each written up in a run record or the review table:

- The two surviving mutants are equivalent at the ports.
- The sign-off plants faults for four of the project checks (four-state, floorplan, Gray pointer
  skew, clock insertion and skew). The scan shift and the scan chain checks were shown to fail
  on a bad input by hand only, as their commit messages record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface |
| `flow/` | place-and-route stages, pin order table and settings |
| `tools/` | synthesis script, tool commands and versions (see `tools/README.rst`) |
| `scripts/` | project checks (floorplan, clocks, Gray pointer skew, scan shift, four-state) and CI |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, run by `.ci/run`, is `make ci`. It runs the testbench, its mutants and
coverage through the sign-off command, the four-state check, the flow through detailed placement, the equivalence proof of the
placed netlist against the RTL, the sign-off command's early check on the placed DEF, and the
floorplan check. `make signoff` rebuilds everything from a clean checkout to GDS and runs the
project checks (floorplan, clock insertion and skew, Gray pointer skew, scan shift through all
eight chains, four-state, equivalence) and the whole sign-off; it runs outside CI.
`make handoff` writes the hand-off views (GDS, abstract LEF, Liberty at three corners,
netlist, SPEF, flat SDC per mode), the pin order and the Gray pointer skew report into
`build/handoff/`, and checks every view against the routed layout.

Needed on the machine: the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for the
picture and the GDS, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/bottrop_vre.toml` signs the block
off.

`build/` is not committed. Every result in it is rebuilt by make from committed files.
