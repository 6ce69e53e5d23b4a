include = "signoff/bottrop_vre_100.limits.toml"
name = "bottrop_vre_100-eco1"
design = "$release21/design.json"

# Release 2.1: the status word change, made in metal alone on release 2.0's routed database. The
# modes, constraints, port budgets and exceptions are release 2.0's.
[vars]
release21 = "build/eco/status_word"
grade = "build/grade100"

[files]
synth = "$release21/synth/bottrop_vre.synth.v"
def = "$release21/pnr/final.def"
gds = "$release21/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade100/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$grade/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$grade/pnr/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# FROZEN FROM RELEASE 2.0
# netlist and logic: left out, because the change rewires gates and spare cells.
[frozen]
start = "$grade/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met5", "via4"]
reason = "a metal-only change: every cell of release 2.0, fill and decap included, keeps its master and place, and the supply layers are untouched"

# GOALS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change list has eight nets whose pins change: the three new nets at the spares' outputs, the
# four existing nets that gain or lose a pin, and the spare group's tie-low net, which loses the
# inputs of the spares used. Every other net keeps its wiring, so nothing else may be rerouted.
[[goal]]
figure = "nets_rerouted"
max = 8

# SCAN SHIFT PORTS
# Shift runs at 50 ns as in release 1.0. The functional ports keep their functional budgets on
# core_clk, and the scan ports take a fifth of the shift period on each side.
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

# A fifth of the 10 ns core period in functional mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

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

# FAULTS IN THE STATUS WORD
# Planted in the patched copy after its build, and each must fail the bench at 10 ns.
[[fault]]
name = "status_arm_keeps_bad_opcode"
build = "patch -p1 -d $release21 -s < tests/cases/status_arm_keeps_bad_opcode.patch"
fails = "bench"

[[fault]]
name = "status_revision_0"
build = "patch -p1 -d $release21 -s < tests/cases/status_revision_0.patch"
fails = "bench"

[[fault]]
name = "status_revision_every_beat"
build = "patch -p1 -d $release21 -s < tests/cases/status_revision_every_beat.patch"
fails = "bench"

[[fault]]
name = "status_revision_bit_27"
build = "patch -p1 -d $release21 -s < tests/cases/status_revision_bit_27.patch"
fails = "bench"

# The slice head register freed by a registered slice_ready, as on release 2.0.
[[fault]]
name = "registered_slice_ready"
build = "patch -p1 -d $release21 -s < tests/cases/registered_slice_ready.patch"
fails = "bench"
