# ECO open check on a cut wire

read_db $::env(CASE_DB)
source [file join [file dirname [info script]] .. .. .. flow eco_checks.tcl]
set block [ord::get_db_block]

# Remove the wire of one rerouted net
set net [$block findNet $::env(CASE_NET)]
puts "case: $::env(CASE_NET) joins its pins in [net_parts $net] part before the cut"
odb::dbWire_destroy [$net getWire]
set parts [net_parts $net]
if {$parts > 1} {
    error "eco: open nets: $::env(CASE_NET) ($parts parts)"
}
puts "case: $::env(CASE_NET) still joins its pins"
