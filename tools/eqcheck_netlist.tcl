lassign $argv source target port
if {$port eq ""} {
    error "usage: tclsh tools/eqcheck_netlist.tcl IN OUT PORT"
}

set channel [open $source r]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

# The port's drivers stay, on a wire of another name, so that only the comparison loses the port.
set in_header [regsub [format {([(,])\s*%s\s*,} $port] $header {\1} header]
incr in_header [regsub [format {,\s*%s\s*\)} $port] $header ")" header]
set declared [regsub -line [format {^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;} $port] $body "\\1wire\\2 ${port}_removed;" body]
regsub -all [format {([^\w\\])%s(?=[\[\s),;])} $port] $body "\\1${port}_removed" body
if {$in_header != 1 || $declared != 1} {
    error "eqcheck_netlist: $port found $in_header times in the port list and $declared times as an output"
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
