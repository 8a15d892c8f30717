# ECO cell check on a moved cell

read_db $::env(CASE_DB)
source [file join [file dirname [info script]] .. .. .. flow eco_checks.tcl]
set block [ord::get_db_block]
set before [instance_table $block]

# Move one cell by one site
set inst [$block findInst $::env(CASE_INST)]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
set differences [cell_differences $before [instance_table $block]]
if {[llength $differences] > 0} {
    error "eco: the cells differ from the base: $differences"
}
puts "case: no cell differs"
