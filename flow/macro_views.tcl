set names [lassign $argv out_dir]
if {$out_dir eq "" || ![llength $names]} {
    error "usage: tclsh flow/macro_views.tcl OUT_DIR MACRO..."
}
set source_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

# LIBERTY
foreach name $names {
    set channel [open $source_dir/lib/${name}_TT_1p8V_25C.lib r]
    set text [read $channel]
    close $channel

    # The address and mask pins carry a 0.04 ns max_transition that no standard cell can meet, which
    # stops electrical repair at the slow corner. The copies drop it, and the constraints' design-wide
    # limit binds those pins instead.
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {$removed == 0} {
        error "macro_views.tcl: no 0.04 ns max_transition found in $name"
    }

    set channel [open $out_dir/${name}_TT_1p8V_25C.lib w]
    puts -nonewline $channel $text
    close $channel
    puts "$name: $removed pin limits removed"
}

# LEF
# The kit's LEFs carry no antenna values, so a net into an SRAM input could break the antenna rule
# in the GDS while the router's check passes. Each input pin of the copies gets a gate area, so that
# antenna repair sees those nets.
foreach name $names {
    set channel [open $source_dir/lef/$name.lef r]
    set lines [split [read $channel] "\n"]
    close $channel

    set text {}
    set pins 0
    foreach line $lines {
        lappend text $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend text "${indent}ANTENNAGATEAREA 0.06 ;"
            incr pins
        }
    }
    if {$pins == 0} {
        error "macro_views.tcl: no input pins found in $name.lef"
    }

    set channel [open $out_dir/$name.lef w]
    puts -nonewline $channel [join $text "\n"]
    close $channel
    puts "$name: gate area on $pins input pins"
}
