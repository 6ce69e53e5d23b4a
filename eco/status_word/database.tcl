set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(SW_DEF)
set block [ord::get_db_block]

# VIA RESISTANCE
# A database read from LEF and DEF has none, and the hand-off's parasitics would lose it. The
# Liberty comes first, because its units scale the values of the platform's settings.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
source $platform/setRC.tcl

# DONT_TOUCH MARKS
# The DEF carries none. Every spare cell and tie net gets release 2.0's mark again, except the spares
# that the change list uses.
set used {}
set channel [open $::env(SW_CHANGE_LIST) r]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "spare"} {
        dict set used $name 1
    }
}
close $channel

set marked 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![dict exists $used [$inst getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_low$} [$net getName]]} {
        $net setDoNotTouch 1
        incr marked
    }
}
foreach name [dict keys $used] {
    if {[$block findInst $name] eq "NULL"} {
        error "database: no spare $name in the layout"
    }
}
puts "database: $marked spare cells and tie nets dont_touch, [dict size $used] spares used"

write_db $::env(SW_ODB)
