include = "signoff/bottrop_vre.limits.toml"
name = "bottrop_vre-eco1"
design = "build/eco/no_surface/design.json"

# Release 1.1: the no_surface flag in bit 7 of each surface-map entry, made on the routed database of
# release 1.0. The modes, constraints, port budgets and exceptions are the release's.
[vars]
flow = "build/eco/no_surface/pnr"
release = "build/pnr"

[files]
synth = "build/eco/no_surface/synth/bottrop_vre.synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# FROZEN FROM RELEASE 1.0
# netlist: left out, because the change adds cells and connections.
# logic: left out, because the flag adds gates and two registers that no sizing or buffering explains.
# base_layers: left out, because the new cells and their wires stand on the base layers.
# The two new flops join the core_clk tree's leaves, and the cells under except are the release's gates
# and buffers of the old bit 7 cones and the tie cell of the surface map's din0[7], which drive nothing
# once the new cones take their endpoints (eco/no_surface/eco.tcl removes them).
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
except = [
    "u_surface_detect.no_surface$_DFF_P_", "u_volume_write.map_no_surface$_DFF_P_",
    "_11381_", "_11382_", "_11383_", "_11384_", "_11385_", "_11438_", "_11439_", "_11440_", "_11441_",
    "_11442_", "_11491_", "_11492_", "_11493_", "_11494_", "_11495_", "_11543_", "_11544_", "_11545_",
    "_11546_", "_11547_", "load_slew4666", "load_slew4669", "load_slew4688", "load_slew4689",
    "load_slew4692", "load_slew4718", "rebuffer1585", "rebuffer1586", "rebuffer1587", "rebuffer1612",
    "rebuffer1613", "rebuffer1614", "rebuffer1621", "rebuffer1622", "rebuffer1623", "rebuffer1627",
    "rebuffer1628", "rebuffer1629", "rebuffer2478", "rebuffer2479", "rebuffer2485", "rebuffer2498",
    "rebuffer2499", "rebuffer3561", "rebuffer3568", "rebuffer3581", "rebuffer3660", "rebuffer3663",
    "rebuffer3668", "rebuffer3672", "rebuffer3674", "rebuffer3678", "rebuffer3680", "rebuffer3682",
    "rebuffer3687", "rebuffer3692", "rebuffer3694", "rebuffer3699", "rebuffer3701", "rebuffer3704",
    "rebuffer4002", "rebuffer4078", "rebuffer604", "rebuffer639", "rebuffer653", "rebuffer673",
    "rebuffer689", "rebuffer709", "rebuffer718", "u_volume_store.u_surface_map.u_macro_90"
]
reason = "the no_surface flag adds two scan flops on core_clk leaves and replaces the cones of read_low and read_high bits 7 and 15 and of the surface map's din0[7], whose old gates, buffers and tie cell drive nothing afterwards"

# GOALS OF THE ECO
[[goal]]
figure = "cells_moved"
max = 0

# The change resizes no cell of the release, and the repair stage holds every one in its size.
[[goal]]
figure = "cells_resized"
max = 0

# 34 cells of the edit list, buffers of the electrical repair on the new nets (50 in run 10) and hold
# buffers for the 9 endpoints under the margin at ff, with room for 20 more. The figure leaves out
# antenna diodes and fill: it was 89 in run 12, the 94 new cells less the 5 diodes. The nets are those
# whose pins change and those the router moved around them (291 in run 10).
[[goal]]
figure = "cells_added"
max = 115

[[goal]]
figure = "nets_rerouted"
max = 320

# FAULTS IN THE FLAG LOGIC
# Each is planted in the patched copy, after its build, and must fail the bench.
[[fault]]
name = "flag_inverted"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_inverted.patch"
fails = "bench"

[[fault]]
name = "flag_stuck_0"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_stuck_0.patch"
fails = "bench"

[[fault]]
name = "flag_stuck_1"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_stuck_1.patch"
fails = "bench"

[[fault]]
name = "flag_late"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_late.patch"
fails = "bench"

[[fault]]
name = "flag_swapped"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_swapped.patch"
fails = "bench"

[[fault]]
name = "flag_group_0"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_group_0.patch"
fails = "bench"

[[fault]]
name = "flag_last_group"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_last_group.patch"
fails = "bench"

[[fault]]
name = "flag_at_default"
build = "patch -p1 -d build/eco/no_surface -s < tests/cases/flag_at_default.patch"
fails = "bench"

# SCAN SHIFT PORTS
# In shift the functional ports keep their functional budgets on core_clk, and the scan ports take a
# fifth of the 50 ns shift period on each side.
[[timing.port]]
name = ["lane_data*", "lane_ctrl*"]
modes = ["shift"]
input_ns = [2.0, 7.0]

[[timing.port]]
name = ["req_data*", "req_valid", "slice_ready"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["req_ready"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["slice_data*", "slice_valid", "slice_last"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.5]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_volume_store.u_bank*.u_macro/addr0*", "u_volume_store.u_bank*.u_macro/wmask0*", "u_volume_store.u_bank*.u_macro/addr1*", "u_volume_store.u_surface_map.u_macro/addr0*", "u_volume_store.u_surface_map.u_macro/wmask0*", "u_volume_store.u_surface_map.u_macro/addr1*"]
reason = "the macro view's 0.04 ns slew limit on address and mask pins is met by no kit cell; these pins are held to the SDC's design-wide limit"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and functional mode holds scan_en at 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray", "u_lane_rx*.read_gray", "u_lane_rx*.overflow_toggle"]
reason = "Gray-coded buffer pointers and the overflow toggle, launched from registers straight into two-flop synchronizers; one bit changes at a time"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_rx*.u_lane_reset_sync.meta", "u_lane_rx*.u_reset_seen_sync.meta"]
reason = "the lane reset pin is taken only by a two-flop synchronizer in its lane domain, which stops writes, and another in the core domain, which flushes the buffer; it clears no register directly"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n"]
reason = "in scan shift test_mode bypasses every reset synchronizer, so the tester drives the asynchronous resets from the pin and holds it inactive while shifting"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.sync", "u_lane_rx*.u_write_reset.meta", "u_lane_rx*.u_write_reset.sync"]
reason = "the core reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.storage"]
to = ["u_lane_rx*.head_word"]
reason = "buffer words are read into the head register only after the write pointer that covers them has passed its synchronizer, so they are stable when taken"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[26]", "req_data[27]"]
reason = "reserved bits of the request word, which the interface specification says are ignored"
