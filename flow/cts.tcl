# Clock tree set-up

# Place the spare cells, so that the tree also clocks the spare flops
# The flow sources this hook inside a procedure, and the spare script's own
# procedures share its variables, so it runs at the global level.
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]

# Estimate clock wires on M5, where the trunks run, instead of the
# platform's default clock RC, which is about three times as resistive.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off core_clk
# The tree builder would put all of them (12, or 24 with two halves a bank)
# on one macro tree of its own, clocked apart from the flops. They are hung
# back on leaf buffers of their own after the tree is built, in the post-tree
# step.
set block [ord::get_db_block]
set ::sram_clock_pins [list]
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    error "cts: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: took [llength $::sram_clock_pins] SRAM clock pins off the tree"
set expected_pins [expr { 12 * ([info exists ::env(BANK_HALVES)] ? $::env(BANK_HALVES) : 1) }]
if { [llength $::sram_clock_pins] != $expected_pins } {
  error "cts: expected $expected_pins SRAM clock pins, found [llength $::sram_clock_pins]"
}
