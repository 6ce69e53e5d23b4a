lassign $argv out_dir
if {$out_dir eq ""} {
    error "usage: tclsh flow/macro_views.tcl OUT_DIR"
}
set source_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
file mkdir $out_dir

foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set channel [open $source_dir/${name}_TT_1p8V_25C.lib r]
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
