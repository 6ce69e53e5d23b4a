set defer_constraints 1
source flow/setup.tcl

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive: dfxtp to sdfxtp, edfxtp to sedfxtp and so on.
# SCE goes to scan_en. Until the chains are stitched after the first global placement, SCD takes the
# flop's own Q, so that a shift holds each flop and no input floats.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: the scan_en port has no net"
}

set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $master -> plain]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$plain]
    if {$twin eq "NULL"} {
        error "scan: $master has no scan twin"
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name

    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}__q]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped "$master -> [$twin getName]"
}

dict for {swap count} $swapped {
    puts [format "scan: %6d %s" $count $swap]
}
puts "scan: [tcl::mathop::+ {*}[dict values $swapped]] flops swapped"

read_constraints $::env(FLOW_SDC)
check_constraints

save_stage 2_scan
