source flow/setup.tcl

# TAPS
# Rows are cut MACRO_HALO around each macro, which is the macros' keep-out. Row pieces too short for a
# tap are dropped.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails under the rows, met4 straps up and met5 straps across, met5 being the block's supply pins.
# The SRAM rings are fed where the met5 straps cross their met4 sides: at a 27.2 um pitch every bank is
# crossed by 15 straps of each net, against about 5 mA per bank.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(GRID_MET4_WIDTH) -pitch $::env(GRID_MET4_PITCH) \
    -offset [expr {$::env(GRID_MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(GRID_MET5_WIDTH) -pitch $::env(GRID_MET5_PITCH) \
    -offset [expr {$::env(GRID_MET5_PITCH) / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -halo 2.0 -grid_over_boundary \
    -cells $::env(SRAM_NAMES)
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_grid
