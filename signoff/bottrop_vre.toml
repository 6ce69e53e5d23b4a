include = "signoff/bottrop_vre.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bottrop_vre.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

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
