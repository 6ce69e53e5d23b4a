# Deliberate test bug: in the routed database, two neighbouring flops of chain 5 trade SCD nets.
read_db $::env(DB_IN)
source tests/cases/chain_trace.tcl

# SWAP
# The earlier flop then holds its own Q and drops off the chain.
set chain [chain_flops 5]
set later [lindex $chain 10 0]
set earlier [lindex $chain 11 0]
set later_pin [$later findITerm SCD]
set earlier_pin [$earlier findITerm SCD]
set later_net [$later_pin getNet]
set earlier_net [$earlier_pin getNet]
$later_pin disconnect
$earlier_pin disconnect
$later_pin connect $earlier_net
$earlier_pin connect $later_net
puts "reorder_chain: [$later getName] and [$earlier getName] of chain 5 trade their SCD nets"

write_db $::env(DB_IN)
