# Deliberate test bug: in the routed database, scan_en enters the cell in front of bank 0's memory
# clock gate inverted, so the gate follows the bank's select in shift instead of staying shut.
read_db $::env(DB_IN)
source tests/cases/chain_trace.tcl

set block [ord::get_db_block]
set gate [$block findInst u_volume_store.u_bank0.u_clock_gate.u_gate]
if {$gate eq "NULL"} {
    error "memory_gate_open_in_shift: no memory clock gate u_volume_store.u_bank0.u_clock_gate.u_gate"
}

# ENABLE CELL
set driver [driver_of [[$gate findITerm GATE] getNet]]
while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
}
if {$driver eq ""} {
    error "memory_gate_open_in_shift: the GATE of [$gate getName] has no driving cell"
}
set cell [$driver getInst]

# SCAN ENABLE INPUT
proc reaches_scan_en {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en"}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![regexp {__(clk|buf)?inv_\d+$} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set input ""
foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_scan_en [$iterm getNet]]} {
        set input $iterm
    }
}
if {$input eq ""} {
    error "memory_gate_open_in_shift: scan_en does not enter [$cell getName]"
}

# INVERT IT
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] memory_gate_open_inverter]
set inverted [odb::dbNet_create $block memory_gate_open_scan_en]
[$inverter findITerm A] connect [$input getNet]
[$inverter findITerm Y] connect $inverted
$input disconnect
$input connect $inverted
puts "memory_gate_open_in_shift: scan_en inverted at [$cell getName]/[[$input getMTerm] getName], in front of [$gate getName]"

write_db $::env(DB_IN)
