include = "signoff/bottrop_vre.limits.toml"
name = "bottrop_vre-align80"
design = "$grade/design.json"

# Release 1.2: release 1.1's function with the lane alignment mended after resets, for a member lost
# before the first beat and for a lane fresh from a reset, at the 12.5 ns core clock, on new base layers
# in release 1.0's outline. A run on another build of the release sets its folder with -D grade=FOLDER.
[vars]
grade = "build/align80"

[files]
synth = "$grade/synth/bottrop_vre.synth.v"
def = "$grade/pnr/final.def"
gds = "$grade/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$grade/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$grade/pnr/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The met5 straps run west to east and met5 is the kit's top layer, so the chip can join them only at
# their ends. The drop is taken with each strap fed at both ends, 1.42 um inside the core edge. The
# points are written by scripts/strap_feeds.py from the routed DEF.
[power]
sources.VDD = [["met5", 12.00, 32.64], ["met5", 3398.44, 32.64], ["met5", 12.00, 59.84], ["met5", 3398.44, 59.84], ["met5", 12.00, 87.04], ["met5", 3398.44, 87.04], ["met5", 12.00, 114.24], ["met5", 3398.44, 114.24], ["met5", 12.00, 141.44], ["met5", 3398.44, 141.44], ["met5", 12.00, 168.64], ["met5", 3398.44, 168.64], ["met5", 12.00, 195.84], ["met5", 3398.44, 195.84], ["met5", 12.00, 223.04], ["met5", 3398.44, 223.04], ["met5", 12.00, 250.24], ["met5", 3398.44, 250.24], ["met5", 12.00, 277.44], ["met5", 3398.44, 277.44], ["met5", 12.00, 304.64], ["met5", 3398.44, 304.64], ["met5", 12.00, 331.84], ["met5", 3398.44, 331.84], ["met5", 12.00, 359.04], ["met5", 3398.44, 359.04], ["met5", 12.00, 386.24], ["met5", 3398.44, 386.24], ["met5", 12.00, 413.44], ["met5", 3398.44, 413.44], ["met5", 12.00, 440.64], ["met5", 3398.44, 440.64], ["met5", 12.00, 467.84], ["met5", 3398.44, 467.84], ["met5", 12.00, 495.04], ["met5", 3398.44, 495.04], ["met5", 12.00, 522.24], ["met5", 3398.44, 522.24], ["met5", 12.00, 549.44], ["met5", 3398.44, 549.44], ["met5", 12.00, 576.64], ["met5", 3398.44, 576.64], ["met5", 12.00, 603.84], ["met5", 3398.44, 603.84], ["met5", 12.00, 631.04], ["met5", 3398.44, 631.04], ["met5", 12.00, 658.24], ["met5", 3398.44, 658.24], ["met5", 12.00, 685.44], ["met5", 3398.44, 685.44], ["met5", 12.00, 712.64], ["met5", 3398.44, 712.64], ["met5", 12.00, 739.84], ["met5", 3398.44, 739.84], ["met5", 12.00, 767.04], ["met5", 3398.44, 767.04], ["met5", 12.00, 794.24], ["met5", 3398.44, 794.24], ["met5", 12.00, 821.44], ["met5", 3398.44, 821.44], ["met5", 12.00, 848.64], ["met5", 3398.44, 848.64], ["met5", 12.00, 875.84], ["met5", 3398.44, 875.84], ["met5", 12.00, 903.04], ["met5", 3398.44, 903.04], ["met5", 12.00, 930.24], ["met5", 3398.44, 930.24], ["met5", 12.00, 957.44], ["met5", 3398.44, 957.44], ["met5", 12.00, 984.64], ["met5", 3398.44, 984.64], ["met5", 12.00, 1011.84], ["met5", 3398.44, 1011.84], ["met5", 12.00, 1039.04], ["met5", 3398.44, 1039.04], ["met5", 12.00, 1066.24], ["met5", 3398.44, 1066.24], ["met5", 12.00, 1093.44], ["met5", 3398.44, 1093.44], ["met5", 12.00, 1120.64], ["met5", 3398.44, 1120.64], ["met5", 12.00, 1147.84], ["met5", 3398.44, 1147.84], ["met5", 12.00, 1175.04], ["met5", 3398.44, 1175.04], ["met5", 12.00, 1202.24], ["met5", 3398.44, 1202.24], ["met5", 12.00, 1229.44], ["met5", 3398.44, 1229.44], ["met5", 12.00, 1256.64], ["met5", 3398.44, 1256.64], ["met5", 12.00, 1283.84], ["met5", 3398.44, 1283.84], ["met5", 12.00, 1311.04], ["met5", 3398.44, 1311.04], ["met5", 12.00, 1338.24], ["met5", 3398.44, 1338.24], ["met5", 12.00, 1365.44], ["met5", 3398.44, 1365.44], ["met5", 12.00, 1392.64], ["met5", 3398.44, 1392.64], ["met5", 12.00, 1419.84], ["met5", 3398.44, 1419.84], ["met5", 12.00, 1447.04], ["met5", 3398.44, 1447.04], ["met5", 12.00, 1474.24], ["met5", 3398.44, 1474.24], ["met5", 12.00, 1501.44], ["met5", 3398.44, 1501.44], ["met5", 12.00, 1528.64], ["met5", 3398.44, 1528.64], ["met5", 12.00, 1555.84], ["met5", 3398.44, 1555.84], ["met5", 12.00, 1583.04], ["met5", 3398.44, 1583.04], ["met5", 12.00, 1610.24], ["met5", 3398.44, 1610.24], ["met5", 12.00, 1637.44], ["met5", 3398.44, 1637.44], ["met5", 12.00, 1664.64], ["met5", 3398.44, 1664.64], ["met5", 12.00, 1691.84], ["met5", 3398.44, 1691.84]]
sources.VSS = [["met5", 12.00, 19.04], ["met5", 3398.44, 19.04], ["met5", 12.00, 46.24], ["met5", 3398.44, 46.24], ["met5", 12.00, 73.44], ["met5", 3398.44, 73.44], ["met5", 12.00, 100.64], ["met5", 3398.44, 100.64], ["met5", 12.00, 127.84], ["met5", 3398.44, 127.84], ["met5", 12.00, 155.04], ["met5", 3398.44, 155.04], ["met5", 12.00, 182.24], ["met5", 3398.44, 182.24], ["met5", 12.00, 209.44], ["met5", 3398.44, 209.44], ["met5", 12.00, 236.64], ["met5", 3398.44, 236.64], ["met5", 12.00, 263.84], ["met5", 3398.44, 263.84], ["met5", 12.00, 291.04], ["met5", 3398.44, 291.04], ["met5", 12.00, 318.24], ["met5", 3398.44, 318.24], ["met5", 12.00, 345.44], ["met5", 3398.44, 345.44], ["met5", 12.00, 372.64], ["met5", 3398.44, 372.64], ["met5", 12.00, 399.84], ["met5", 3398.44, 399.84], ["met5", 12.00, 427.04], ["met5", 3398.44, 427.04], ["met5", 12.00, 454.24], ["met5", 3398.44, 454.24], ["met5", 12.00, 481.44], ["met5", 3398.44, 481.44], ["met5", 12.00, 508.64], ["met5", 3398.44, 508.64], ["met5", 12.00, 535.84], ["met5", 3398.44, 535.84], ["met5", 12.00, 563.04], ["met5", 3398.44, 563.04], ["met5", 12.00, 590.24], ["met5", 3398.44, 590.24], ["met5", 12.00, 617.44], ["met5", 3398.44, 617.44], ["met5", 12.00, 644.64], ["met5", 3398.44, 644.64], ["met5", 12.00, 671.84], ["met5", 3398.44, 671.84], ["met5", 12.00, 699.04], ["met5", 3398.44, 699.04], ["met5", 12.00, 726.24], ["met5", 3398.44, 726.24], ["met5", 12.00, 753.44], ["met5", 3398.44, 753.44], ["met5", 12.00, 780.64], ["met5", 3398.44, 780.64], ["met5", 12.00, 807.84], ["met5", 3398.44, 807.84], ["met5", 12.00, 835.04], ["met5", 3398.44, 835.04], ["met5", 12.00, 862.24], ["met5", 3398.44, 862.24], ["met5", 12.00, 889.44], ["met5", 3398.44, 889.44], ["met5", 12.00, 916.64], ["met5", 3398.44, 916.64], ["met5", 12.00, 943.84], ["met5", 3398.44, 943.84], ["met5", 12.00, 971.04], ["met5", 3398.44, 971.04], ["met5", 12.00, 998.24], ["met5", 3398.44, 998.24], ["met5", 12.00, 1025.44], ["met5", 3398.44, 1025.44], ["met5", 12.00, 1052.64], ["met5", 3398.44, 1052.64], ["met5", 12.00, 1079.84], ["met5", 3398.44, 1079.84], ["met5", 12.00, 1107.04], ["met5", 3398.44, 1107.04], ["met5", 12.00, 1134.24], ["met5", 3398.44, 1134.24], ["met5", 12.00, 1161.44], ["met5", 3398.44, 1161.44], ["met5", 12.00, 1188.64], ["met5", 3398.44, 1188.64], ["met5", 12.00, 1215.84], ["met5", 3398.44, 1215.84], ["met5", 12.00, 1243.04], ["met5", 3398.44, 1243.04], ["met5", 12.00, 1270.24], ["met5", 3398.44, 1270.24], ["met5", 12.00, 1297.44], ["met5", 3398.44, 1297.44], ["met5", 12.00, 1324.64], ["met5", 3398.44, 1324.64], ["met5", 12.00, 1351.84], ["met5", 3398.44, 1351.84], ["met5", 12.00, 1379.04], ["met5", 3398.44, 1379.04], ["met5", 12.00, 1406.24], ["met5", 3398.44, 1406.24], ["met5", 12.00, 1433.44], ["met5", 3398.44, 1433.44], ["met5", 12.00, 1460.64], ["met5", 3398.44, 1460.64], ["met5", 12.00, 1487.84], ["met5", 3398.44, 1487.84], ["met5", 12.00, 1515.04], ["met5", 3398.44, 1515.04], ["met5", 12.00, 1542.24], ["met5", 3398.44, 1542.24], ["met5", 12.00, 1569.44], ["met5", 3398.44, 1569.44], ["met5", 12.00, 1596.64], ["met5", 3398.44, 1596.64], ["met5", 12.00, 1623.84], ["met5", 3398.44, 1623.84], ["met5", 12.00, 1651.04], ["met5", 3398.44, 1651.04], ["met5", 12.00, 1678.24], ["met5", 3398.44, 1678.24]]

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

# A fifth of the 12.5 ns core period in functional mode.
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

# FAULTS IN THE LANE ALIGNMENT
# Each undoes one mend of the release's copy, after its build, and must fail the bench at 12.5 ns.
# The marker wait while the members hold no backlog goes only to a quiet lane, as before release 3.1.
[[fault]]
name = "slot_wait_live_lanes_only"
build = "patch -p1 -d $grade -s < tests/cases/slot_wait_live_lanes_only.patch"
fails = "bench"

[[fault]]
name = "short_reset_keeps_words"
build = "patch -p1 -d $grade -s < tests/cases/short_reset_keeps_words.patch"
fails = "bench"

# The abort of a merged profile reported only after its first beat, as before release 3.2.
[[fault]]
name = "abort_after_first_beat"
build = "patch -p1 -d $grade -s < tests/cases/abort_after_first_beat.patch"
fails = "bench"

# A lane fresh from a reset without the marker wait of its own, as before release 3.3, and with it for
# one slot that runs out in place of two.
[[fault]]
name = "fresh_lane_short_wait"
build = "patch -p1 -d $grade -s < tests/cases/fresh_lane_short_wait.patch"
fails = "bench"

[[fault]]
name = "fresh_lane_one_wait"
build = "patch -p1 -d $grade -s < tests/cases/fresh_lane_one_wait.patch"
fails = "bench"

# FAULTS IN THE FLAG LOGIC
[[fault]]
name = "flag_inverted"
build = "patch -p1 -d $grade -s < tests/cases/flag_inverted.patch"
fails = "bench"

[[fault]]
name = "flag_stuck_0"
build = "patch -p1 -d $grade -s < tests/cases/flag_stuck_0.patch"
fails = "bench"

[[fault]]
name = "flag_stuck_1"
build = "patch -p1 -d $grade -s < tests/cases/flag_stuck_1.patch"
fails = "bench"

[[fault]]
name = "flag_late"
build = "patch -p1 -d $grade -s < tests/cases/flag_late.patch"
fails = "bench"

[[fault]]
name = "flag_swapped"
build = "patch -p1 -d $grade -s < tests/cases/flag_swapped.patch"
fails = "bench"

[[fault]]
name = "flag_group_0"
build = "patch -p1 -d $grade -s < tests/cases/flag_group_0.patch"
fails = "bench"

[[fault]]
name = "flag_last_group"
build = "patch -p1 -d $grade -s < tests/cases/flag_last_group.patch"
fails = "bench"

[[fault]]
name = "flag_at_default"
build = "patch -p1 -d $grade -s < tests/cases/flag_at_default.patch"
fails = "bench"

# PROJECT CHECKS ON BAD INPUTS
# Release 1.0's faults on the release's copy and layout, through the release's own targets. The release
# takes its outline from its own settings, so the narrow outline has a patch of its own.
[[fault]]
name = "no_response_reset"
build = "patch -p1 -d $grade -s < tests/cases/no_response_reset.patch"
command = "make al-four-state AL_DIR=$grade"
says = "FOUR STATE FAIL"

[[fault]]
name = "narrow_outline"
patch = "tests/cases/al_narrow_outline.patch"
command = "make al-check-floorplan AL_DIR=$grade"
says = "FLOORPLAN CHECK FAIL"
needs = ["$grade/synth/bottrop_vre.synth.v"]

# Release 1.0's factor of 3000 left this bit's spread on release 2.0's layout under the 0.8 ns limit,
# so the fault on new base layers takes 10000.
[[fault]]
name = "slow_gray_bit"
build = "python3 tests/cases/slow_net.py $grade/pnr/final.def 'u_lane_rx0.u_write_gray_sync.meta\\[0\\]$_DFF_PN0_ D' 10000 $grade/pnr/final_slow.spef"
command = "make al-gray-skew AL_DIR=$grade"
says = "GRAY SKEW FAIL"
needs = ["$grade/synth/bottrop_vre.synth.v", "$grade/pnr/*.odb", "$grade/pnr/final.def", "$grade/pnr/final_slow.spef", "$grade/pnr/final_fast.spef"]

[[fault]]
name = "slow_lane_leaf"
build = "python3 tests/cases/slow_net.py $grade/pnr/final.def 'u_lane_rx0.storage\\[0\\]\\[0\\]$_DFFE_PP_ CLK' 1000 $grade/pnr/final_slow.spef"
command = "make al-check-clocks AL_DIR=$grade"
says = "CLOCK CHECK FAIL"
needs = ["$grade/synth/bottrop_vre.synth.v", "$grade/pnr/*.odb", "$grade/pnr/final.def", "$grade/pnr/final_slow.spef", "$grade/pnr/final_fast.spef"]

[[fault]]
name = "swapped_phy_pins"
patch = "tests/cases/swapped_phy_view.patch"
build = "python3 tests/cases/swap_phy_pins.py flow/phy_pins.lef 'lane_data[20]' 'lane_data[19]' build/phy_swapped.lef"
command = "make al-check-floorplan AL_DIR=$grade"
says = "FLOORPLAN CHECK FAIL"
needs = ["$grade/synth/bottrop_vre.synth.v", "$grade/pnr/*.odb", "$grade/pnr/1_floorplan.def", "$grade/pnr/8_detail_place.def"]

[[fault]]
name = "reordered_chain"
build = "make al-case-reorder-chain AL_DIR=$grade"
command = "make al-scan-shift AL_DIR=$grade"
says = "scan flops are on no chain"
needs = ["$grade/synth/bottrop_vre.synth.v", "$grade/pnr/*.odb", "$grade/pnr/final.def"]

[[fault]]
name = "flop_off_scan_enable"
build = "make al-case-flop-off-scan-enable AL_DIR=$grade"
command = "make al-scan-shift AL_DIR=$grade"
says = "SCAN SHIFT FAIL"
needs = ["$grade/synth/bottrop_vre.synth.v", "$grade/pnr/*.odb", "$grade/pnr/final.def"]

[[fault]]
name = "chain_ends_on_sync"
build = "make al-case-chain-ends-on-sync AL_DIR=$grade"
command = "make al-check-floorplan AL_DIR=$grade"
says = "ends on a first synchronizer stage"
needs = ["$grade/synth/bottrop_vre.synth.v", "$grade/pnr/*.odb", "$grade/pnr/1_floorplan.def", "$grade/pnr/8_detail_place.def"]

[[fault]]
name = "moved_lef_pin"
build = "tclsh tests/cases/move_lef_pin.tcl $grade/handoff/bottrop_vre.lef 'lane_data[5]' 0.46"
command = "make al-handoff-check AL_DIR=$grade"
says = "1 of 135 pins (direction, use, layer and shapes) differ: lane_data[5]"
needs = ["$grade/handoff/bottrop_vre.gds", "$grade/handoff/bottrop_vre.v", "$grade/handoff/bottrop_vre_ss_100C_1v60.spef", "$grade/handoff/bottrop_vre_tt_025C_1v80.spef", "$grade/handoff/bottrop_vre_ff_n40C_1v95.spef", "$grade/pnr/final_slow.spef", "$grade/pnr/final_fast.spef"]
