include = "signoff/bottrop_vre.limits.toml"
design = "design.json"

# A run on another layout folder sets it with -D flow=FOLDER.
[vars]
flow = "build/pnr"

[files]
synth = "build/synth/bottrop_vre.synth.v"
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

# PROJECT CHECKS ON BAD INPUTS
[[fault]]
name = "no_response_reset"
patch = "tests/cases/no_response_reset.patch"
command = "make four-state"
says = "FOUR STATE FAIL"

[[fault]]
name = "narrow_outline"
patch = "tests/cases/narrow_outline.patch"
command = "make check-floorplan"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/synth/bottrop_vre.synth.v"]

[[fault]]
name = "slow_gray_bit"
build = "python3 tests/cases/slow_net.py build/pnr/final.def 'u_lane_rx0.u_write_gray_sync.meta\\[0\\]$_DFF_PN0_ D' 3000 build/pnr/final_slow.spef"
command = "make gray-skew"
says = "GRAY SKEW FAIL"
needs = ["build/synth/bottrop_vre.synth.v", "build/pnr/1_floorplan.odb", "build/pnr/2_scan.odb", "build/pnr/3_pins.odb", "build/pnr/4_macros.odb", "build/pnr/5_grid.odb", "build/pnr/6_global_place.odb", "build/pnr/7_scan_chains.odb", "build/pnr/8_detail_place.odb", "build/pnr/9_clock_tree.odb", "build/pnr/10_global_route.odb", "build/pnr/11_detail_route.odb", "build/pnr/12_final.odb", "build/pnr/13_eco.odb", "build/pnr/final.odb", "build/pnr/final.def", "build/pnr/final_slow.spef", "build/pnr/final_fast.spef"]

[[fault]]
name = "slow_lane_leaf"
build = "python3 tests/cases/slow_net.py build/pnr/final.def 'u_lane_rx0.storage\\[0\\]\\[0\\]$_DFFE_PP_ CLK' 1000 build/pnr/final_slow.spef"
command = "make check-clocks"
says = "CLOCK CHECK FAIL"
needs = ["build/synth/bottrop_vre.synth.v", "build/pnr/1_floorplan.odb", "build/pnr/2_scan.odb", "build/pnr/3_pins.odb", "build/pnr/4_macros.odb", "build/pnr/5_grid.odb", "build/pnr/6_global_place.odb", "build/pnr/7_scan_chains.odb", "build/pnr/8_detail_place.odb", "build/pnr/9_clock_tree.odb", "build/pnr/10_global_route.odb", "build/pnr/11_detail_route.odb", "build/pnr/12_final.odb", "build/pnr/13_eco.odb", "build/pnr/final.odb", "build/pnr/final.def", "build/pnr/final_slow.spef", "build/pnr/final_fast.spef"]

[[fault]]
name = "swapped_phy_pins"
patch = "tests/cases/swapped_phy_view.patch"
build = "python3 tests/cases/swap_phy_pins.py flow/phy_pins.lef 'lane_data[20]' 'lane_data[19]' build/phy_swapped.lef"
command = "make check-floorplan"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/synth/bottrop_vre.synth.v", "build/pnr/1_floorplan.odb", "build/pnr/2_scan.odb", "build/pnr/3_pins.odb", "build/pnr/4_macros.odb", "build/pnr/5_grid.odb", "build/pnr/6_global_place.odb", "build/pnr/7_scan_chains.odb", "build/pnr/8_detail_place.odb", "build/pnr/1_floorplan.def", "build/pnr/8_detail_place.def"]

[[fault]]
name = "reordered_chain"
build = "make case-reorder-chain"
command = "make scan-shift"
says = "scan flops are on no chain"
needs = ["build/synth/bottrop_vre.synth.v", "build/pnr/1_floorplan.odb", "build/pnr/2_scan.odb", "build/pnr/3_pins.odb", "build/pnr/4_macros.odb", "build/pnr/5_grid.odb", "build/pnr/6_global_place.odb", "build/pnr/7_scan_chains.odb", "build/pnr/8_detail_place.odb", "build/pnr/9_clock_tree.odb", "build/pnr/10_global_route.odb", "build/pnr/11_detail_route.odb", "build/pnr/12_final.odb", "build/pnr/13_eco.odb", "build/pnr/final.odb", "build/pnr/final.def"]

[[fault]]
name = "flop_off_scan_enable"
build = "make case-flop-off-scan-enable"
command = "make scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/synth/bottrop_vre.synth.v", "build/pnr/1_floorplan.odb", "build/pnr/2_scan.odb", "build/pnr/3_pins.odb", "build/pnr/4_macros.odb", "build/pnr/5_grid.odb", "build/pnr/6_global_place.odb", "build/pnr/7_scan_chains.odb", "build/pnr/8_detail_place.odb", "build/pnr/9_clock_tree.odb", "build/pnr/10_global_route.odb", "build/pnr/11_detail_route.odb", "build/pnr/12_final.odb", "build/pnr/13_eco.odb", "build/pnr/final.odb", "build/pnr/final.def"]

[[fault]]
name = "chain_ends_on_sync"
build = "make case-chain-ends-on-sync"
command = "make check-floorplan"
says = "ends on a first synchronizer stage"
needs = ["build/synth/bottrop_vre.synth.v", "build/pnr/1_floorplan.odb", "build/pnr/2_scan.odb", "build/pnr/3_pins.odb", "build/pnr/4_macros.odb", "build/pnr/5_grid.odb", "build/pnr/6_global_place.odb", "build/pnr/7_scan_chains.odb", "build/pnr/8_detail_place.odb", "build/pnr/1_floorplan.def", "build/pnr/8_detail_place.def"]

[[fault]]
name = "moved_lef_pin"
build = "tclsh tests/cases/move_lef_pin.tcl build/handoff/bottrop_vre.lef 'lane_data[5]' 0.46"
command = "make handoff-check"
says = "1 of 135 pins (direction, use, layer and shapes) differ: lane_data[5]"
needs = ["build/handoff/bottrop_vre.gds", "build/handoff/bottrop_vre.v", "build/handoff/bottrop_vre_ss_100C_1v60.spef", "build/handoff/bottrop_vre_tt_025C_1v80.spef", "build/handoff/bottrop_vre_ff_n40C_1v95.spef", "build/pnr/final_slow.spef", "build/pnr/final_fast.spef"]
