lassign $argv out_dir sdc_file views_dir threads design_json
if {$design_json eq ""} {
    set design_json design.json
}
foreach {name value} [list OUT_DIR $out_dir SDC $sdc_file VIEWS_DIR $views_dir THREADS $threads] {
    if {$value eq ""} {
        error "synth.tcl: $name is missing; run from the project's root as\
            gatesyn tools/synth.tcl OUT_DIR SDC VIEWS_DIR THREADS \[DESIGN_JSON\] 2> LOG"
    }
}

# DESIGN DESCRIPTION
# Only the top-level "top", "files" and "macros" keys are read, so the bench's own "files" list is
# skipped by depth.
proc top_level_value {text key} {
    set depth 0
    set length [string length $text]
    for {set at 0} {$at < $length} {incr at} {
        set char [string index $text $at]
        if {$char eq "\""} {
            set end [string first "\"" $text [expr {$at + 1}]]
            set word [string range $text [expr {$at + 1}] [expr {$end - 1}]]
            if {$depth == 1 && $word eq $key} {
                return [string range $text [expr {$end + 1}] end]
            }
            set at $end
        } elseif {$char in {"\{" "\["}} {
            incr depth
        } elseif {$char in {"\}" "\]"}} {
            incr depth -1
        }
    }
    error "synth.tcl: no top-level \"$key\" in the design description"
}

set channel [open $design_json r]
set description [read $channel]
close $channel

regexp {^\s*:\s*"([^"]+)"} [top_level_value $description top] -> top
regexp {^\s*:\s*\[([^\]]*)\]} [top_level_value $description files] -> file_list
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]
regexp {^\s*:\s*\[([^\]]*)\]} [top_level_value $description macros] -> macro_list
set macro_names [regexp -all -inline {[^\s",]+} $macro_list]
if {![info exists top] || ![llength $rtl_files] || ![llength $macro_names]} {
    error "synth.tcl: $design_json gives no top, no files or no macros"
}

# LIBRARIES
# The slow corner sets the units and the timing. The SRAM views come last, from the run-time copies.
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $threads
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views_dir/*.lib]] {
    read_liberty $lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach name $macro_names {
    read_lef $pdk/sky130_sram_macros/lef/$name.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Enable flops are barred because their scan twin (sedfxtp) costs twice the delay of a plain scan flop.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# REGISTERS
# Registers keep their names, polarity and copies so that sign-off can pair them with the RTL and the
# per-group select copies are not merged back into one register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$rtl_files

# CONSTRAINTS
# A constraint that fails or matches nothing is only a warning (SDC-002), and once gave a netlist built
# without the files that its mode file sources. The script reads those warnings back from its own log,
# which must be a file, and stops on any.
set synth_log /proc/self/fd/2
if {![file isfile $synth_log]} {
    error "synth.tcl: standard error is not a file, so the constraint warnings cannot be read;\
        send it to a log (2> FILE)"
}
set log_start [file size $synth_log]

# A mode file in a folder below constraints/ sources the shared files from constraints/.
read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $sdc_file

set channel [open $synth_log r]
seek $channel $log_start
set sdc_warnings [regexp -all -inline -line {^Warning: \[SDC-[0-9]+\].*$} [read $channel]]
close $channel
if {[llength $sdc_warnings]} {
    error "synth.tcl: synthesis stops on [llength $sdc_warnings] constraint warning(s) of $sdc_file,\
        the first: [lindex $sdc_warnings 0]"
}

# BUILD
file mkdir $out_dir/reports
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.synth.v
write_register_record $out_dir/reports/registers.tsv
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/reports/checks.txt
