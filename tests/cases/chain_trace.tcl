proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master
}

# CHAIN FROM SCAN_OUT
# Each entry is a flop and the pin that its Q feeds on the chain, past the buffers of repair.
proc chain_flops {bit} {
    set block [ord::get_db_block]
    set port_buffer [[driver_of [[$block findBTerm "scan_out\[$bit\]"] getNet]] getInst]
    set pin [$port_buffer findITerm A]
    set chain {}
    set limit [llength [$block getInsts]]
    while {[llength $chain] <= $limit} {
        set net [$pin getNet]
        set driver [driver_of $net]
        while {$driver ne "" && [is_buffer [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set driver [driver_of $net]
        }
        if {$driver eq ""} {
            if {[[$block findBTerm "scan_in\[$bit\]"] getNet] ne $net} {
                error "chain $bit starts at [$net getName], not at scan_in\[$bit\]"
            }
            return $chain
        }
        set flop [$driver getInst]
        if {[[$driver getMTerm] getName] ne "Q"} {
            error "chain $bit passes [$flop getName]"
        }
        lappend chain [list $flop $pin]
        set pin [$flop findITerm SCD]
    }
    error "chain $bit runs in a loop"
}
