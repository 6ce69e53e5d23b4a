if {$argc != 3} {
    puts stderr "usage: tclsh scripts/scan_shift.tcl NETLIST PLUSARG_FILE SRAM_FILE"
    exit 2
}
lassign $argv netlist plusarg_file sram_file

proc fail {text} {
    puts "scan-shift: $text"
    exit 1
}

if {![file isfile $netlist]} {
    fail "no netlist $netlist"
}
set channel [open $netlist r]
set text [read $channel]
close $channel

# PARSING
# The netlist is flat, one module, one statement an instance. Every statement must be read, so an
# unknown construct stops the check instead of dropping a cell.
set instances {}
set drivers {}
set loads {}
set module ""
set outputs {X Y Q Q_N GCLK SUM COUT HI LO dout0 dout1}
set pin_pattern {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+\s|[^\s\(\)\{\}]*)\s*\)}

set tail [string trim [lindex [set statements [split $text ";"]] end]]
if {$tail ne "endmodule"} {
    fail "the netlist does not end with endmodule"
}
foreach statement [lrange $statements 0 end-1] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\w+)} $statement -> name]} {
        if {$module ne ""} {
            fail "more than one module in $netlist"
        }
        set module $name
    } elseif {[regexp {^(input|output|inout|wire)\s} $statement]} {
        continue
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        if {[dict exists $drivers $left]} {
            fail "net $left has two drivers"
        }
        dict set drivers $left [list assign $right]
    } elseif {[regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
        set rest [regsub -all $pin_pattern $body ""]
        if {![regexp {^[\s,]*$} $rest]} {
            fail "unparsed connections of $name: [string range [string trim $rest] 0 80]"
        }
        set pins {}
        foreach {match pin net} [regexp -all -inline $pin_pattern $body] {
            set net [string trim $net]
            dict set pins $pin $net
            if {$pin in $outputs && $net ne "" && ![string match "\{*" $net]} {
                if {[dict exists $drivers $net]} {
                    fail "net $net has two drivers"
                }
                dict set drivers $net [list pin $name $pin]
            } elseif {$pin ni $outputs} {
                dict lappend loads $net [list $name $pin]
            }
        }
        dict set instances $name [list $cell $pins]
    } else {
        fail "unparsed statement: [string range $statement 0 80]"
    }
}
if {$module ne "bottrop_vre"} {
    fail "the netlist holds module '$module', not bottrop_vre"
}

# CELL KINDS
proc cell_of {name} {
    lindex [dict get $::instances $name] 0
}

proc pin_net {name pin} {
    set pins [lindex [dict get $::instances $name] 1]
    if {![dict exists $pins $pin]} {
        return ""
    }
    dict get $pins $pin
}

proc is_buffer {cell} {
    regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $cell
}

proc is_inverter {cell} {
    regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} $cell
}

proc is_scan_flop {cell} {
    regexp {^sky130_fd_sc_hd__s(e)?df\w+_\d+$} $cell
}

proc is_plain_register {cell} {
    regexp {^sky130_fd_sc_hd__(e?df|dl[rx])\w*_\d+$} $cell
}

# CLOCK ROOTS
# A clock pin is followed back through buffers, inverters and clock gates to the core_clk port
# (core) or to a lane clock mux (lane0 to lane3). In shift the muxes select core_clk, so the root
# names the clock of functional mode.
set roots {}
set flop_gates {}
proc clock_root {net flop} {
    set path {}
    while {1} {
        if {[llength $path] > 1000} {
            fail "the clock of $flop passes more than 1000 nets"
        }
        if {[dict exists $::roots $net]} {
            set root [dict get $::roots $net]
            break
        }
        lappend path $net
        if {$net eq "core_clk"} {
            set root core
            break
        }
        if {![dict exists $::drivers $net]} {
            fail "the clock of $flop reaches the undriven net $net"
        }
        set driver [dict get $::drivers $net]
        if {[lindex $driver 0] eq "assign"} {
            set net [lindex $driver 1]
            continue
        }
        lassign $driver kind inst pin
        set cell [cell_of $inst]
        if {[regexp {^\\u_lane_clock_mux(\d)\.u_mux$} $inst -> lane]} {
            set root lane$lane
            break
        } elseif {[is_buffer $cell] || [is_inverter $cell]} {
            set net [pin_net $inst A]
        } elseif {[regexp {__s?dlclkp_\d+$} $cell] && $pin eq "GCLK"} {
            dict set ::flop_gates $inst 1
            set net [pin_net $inst CLK]
        } else {
            fail "the clock of $flop passes $inst ($cell)"
        }
    }
    foreach seen $path {
        dict set ::roots $seen $root
    }
    return $root
}

# FLOPS
set scan_flops {}
set plain {}
dict for {name item} $instances {
    set cell [lindex $item 0]
    if {[is_scan_flop $cell]} {
        dict set scan_flops $name [clock_root [pin_net $name CLK] $name]
    } elseif {[is_plain_register $cell]} {
        lappend plain $name
    }
}
if {[llength $plain]} {
    fail "[llength $plain] registers have no scan twin, the first: [lindex $plain 0] ([cell_of [lindex $plain 0]])"
}

# SOURCES
# The driver of a net behind assignments, buffers and inverters: {port NAME parity} for a port or
# an undriven net, {pin INSTANCE PIN parity}, or {constant VALUE parity}.
proc net_source {net} {
    set parity 0
    for {set steps 0} {$steps < 1000} {incr steps} {
        if {[regexp {^1'b([01])$} $net -> value]} {
            return [list constant $value $parity]
        }
        if {![dict exists $::drivers $net]} {
            return [list port $net $parity]
        }
        set driver [dict get $::drivers $net]
        if {[lindex $driver 0] eq "assign"} {
            set net [lindex $driver 1]
            continue
        }
        lassign $driver kind inst pin
        set cell [cell_of $inst]
        if {[regexp {__conb_\d+$} $cell]} {
            return [list constant [expr {$pin eq "HI"}] $parity]
        } elseif {[is_buffer $cell]} {
            set net [pin_net $inst A]
        } elseif {[is_inverter $cell]} {
            set parity [expr {!$parity}]
            set net [pin_net $inst A]
        } else {
            return [list pin $inst $pin $parity]
        }
    }
    fail "the source of $net lies more than 1000 cells back"
}

# Cells that a net reaches, behind buffers and inverters.
proc net_sinks {net} {
    set sinks {}
    if {![dict exists $::loads $net]} {
        return {}
    }
    foreach load [dict get $::loads $net] {
        lassign $load inst pin
        set cell [cell_of $inst]
        if {[is_buffer $cell]} {
            lappend sinks {*}[net_sinks [pin_net $inst X]]
        } elseif {[is_inverter $cell]} {
            lappend sinks {*}[net_sinks [pin_net $inst Y]]
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

# CLOCK GATES
# A gate on the clock of a scan flop must pass the clock in shift, so its SCE is scan_en itself. A
# memory clock gate, whose clock reaches SRAM clock pins alone, is held shut in shift instead: its
# SCE is tied low and scan_en enters the cell that drives its GATE. The simulation shows that the
# SRAM clocks stay still while scan_en is 1.
foreach gate [dict keys $flop_gates] {
    if {[net_source [pin_net $gate SCE]] ne {port scan_en 0}} {
        fail "the clock gate $gate carries a scan flop's clock, and its SCE is not scan_en"
    }
}
set memory_gates {}
set macros {}
set macro_clocks {}
dict for {name item} $instances {
    lassign $item cell pins
    if {[regexp {__s?dlclkp_\d+$} $cell]} {
        set sinks [net_sinks [pin_net $name GCLK]]
        set masters [lmap sink $sinks {cell_of [lindex $sink 0]}]
        if {[llength $sinks] && ![llength [lsearch -all -not -glob $masters sky130_sram_*]]} {
            if {[dict exists $flop_gates $name]} {
                fail "the memory clock gate $name also carries a scan flop's clock"
            }
            if {[net_source [pin_net $name SCE]] ni {{constant 0 0} {constant 1 1}}} {
                fail "the memory clock gate $name has SCE [pin_net $name SCE], which is not tied low"
            }
            set enable [net_source [pin_net $name GATE]]
            if {[lindex $enable 0] ne "pin"} {
                fail "the GATE of the memory clock gate $name comes from $enable"
            }
            set driver [lindex $enable 1]
            set inputs [lmap {pin net} [lindex [dict get $instances $driver] 1] {
                expr {$pin in $outputs ? [continue] : [lindex [net_source $net] 1]}
            }]
            if {"scan_en" ni $inputs} {
                fail "scan_en does not enter $driver ([cell_of $driver]), which drives the GATE of the memory clock gate $name"
            }
            dict set memory_gates $name $sinks
        }
    } elseif {[string match sky130_sram_* $cell]} {
        lappend macros $name
        foreach port {clk0 clk1} {
            if {[dict exists $pins $port] && [lindex [net_source [dict get $pins $port]] 0] ne "constant"} {
                lappend macro_clocks "$name/$port"
            }
        }
    }
}
set gated {}
dict for {gate sinks} $memory_gates {
    foreach sink $sinks {
        lappend gated "[lindex $sink 0]/[lindex $sink 1]"
    }
}
if {![llength $macro_clocks]} {
    fail "no SRAM clock pin runs in the netlist"
}
if {[llength $gated] && [lsort $gated] ne [lsort $macro_clocks]} {
    fail "[llength $gated] of [llength $macro_clocks] SRAM clock pins are behind memory clock gates"
}
puts "scan-shift: netlist [dict size $flop_gates] clock gates on scan flop clocks with SCE on scan_en,\
    [dict size $memory_gates] memory clock gates with SCE tied low and GATE fed by scan_en,\
    [llength $macro_clocks] SRAM clock pins, [llength $gated] of them gated"

# CHAINS
# Each chain is traced from its scan_out port back to its scan_in port, through buffers and pairs
# of inverters. Every flop of a chain must share the chain's clock root.
set on_chain {}
set lengths {}
set plusargs {}
foreach bit {0 1 2 3 4 5 6 7} {
    set want [expr {$bit < 4 ? "lane$bit" : "core"}]
    set net "scan_out\[$bit\]"
    set chain {}
    set inverted 0
    set steps 0
    while {$net ne "scan_in\[$bit\]"} {
        if {[incr steps] > [dict size $instances]} {
            fail "chain $bit runs in a loop"
        }
        if {![dict exists $drivers $net]} {
            fail "chain $bit breaks at the undriven net $net after [llength $chain] flops"
        }
        set driver [dict get $drivers $net]
        if {[lindex $driver 0] eq "assign"} {
            set net [lindex $driver 1]
            continue
        }
        lassign $driver kind inst pin
        set cell [cell_of $inst]
        if {[is_buffer $cell]} {
            set net [pin_net $inst A]
        } elseif {[is_inverter $cell]} {
            set inverted [expr {!$inverted}]
            set net [pin_net $inst A]
        } elseif {[is_scan_flop $cell] && $pin eq "Q"} {
            if {$inverted} {
                fail "chain $bit is inverted between $inst and the flop after it"
            }
            if {[dict exists $on_chain $inst]} {
                fail "chain $bit meets $inst again, which is on chain [dict get $on_chain $inst]"
            }
            set root [dict get $scan_flops $inst]
            if {$root ne $want} {
                fail "chain $bit ($want) holds $inst, whose clock root is $root"
            }
            dict set on_chain $inst $bit
            lappend chain $inst
            set net [pin_net $inst SCD]
        } else {
            fail "chain $bit passes $inst/$pin ($cell) after [llength $chain] flops"
        }
        if {[regexp {^scan_in\[\d+\]$} $net] && $net ne "scan_in\[$bit\]"} {
            fail "chain $bit starts at $net"
        }
    }
    if {$inverted} {
        fail "chain $bit is inverted after scan_in\[$bit\]"
    }
    if {![llength $chain]} {
        fail "chain $bit holds no flop"
    }
    set length [llength $chain]
    lappend lengths $length
    lappend plusargs "+length$bit=$length" "+root$bit=$want"
    puts [format "scan-shift: netlist chain %d %-5s %4d flops, first %s, last %s" \
        $bit $want $length [string trim [lindex $chain end] "\\ "] [string trim [lindex $chain 0] "\\ "]]
}

# COVERAGE OF THE CHAINS
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missing} {
    dict for {name root} $scan_flops {
        if {![dict exists $on_chain $name]} {
            fail "$missing scan flops are on no chain, the first: $name ($root)"
        }
    }
}
set core_lengths [lrange $lengths 4 7]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chains of $core_lengths flops differ by more than one"
}
puts "scan-shift: netlist [dict size $on_chain] scan flops on 8 chains, each chain on one clock root"

lappend plusargs "+gated_macros=[expr {[llength $gated] > 0}]"
set channel [open $plusarg_file w]
puts $channel [join $plusargs "\n"]
close $channel

# SRAM CLOCKS FOR THE TESTBENCH
# Every running SRAM clock pin of the netlist, and the models' messages turned off. An escaped name
# needs a space before the pin in a hierarchical reference.
proc reference {instance pin} {
    expr {[string match "\\\\*" $instance] ? "dut.$instance .$pin" : "dut.$instance.$pin"}
}
set lines {}
foreach macro $macros {
    lappend lines "defparam [reference $macro VERBOSE] = 0;"
}
lappend lines "localparam int MACRO_CLOCKS = [llength $macro_clocks];" "wire \[MACRO_CLOCKS-1:0\] macro_clock;"
set index 0
foreach clock $macro_clocks {
    regexp {^(.*)/(\w+)$} $clock -> instance pin
    lappend lines "assign macro_clock\[$index\] = [reference $instance $pin];"
    incr index
}
set channel [open $sram_file w]
puts $channel [join $lines "\n"]
close $channel
