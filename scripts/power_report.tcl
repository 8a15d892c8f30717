# Power by group and threshold voltage

set start [clock milliseconds]
set corner $::env(POWER_CORNER)
set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)

proc fail { message } {
  puts "power_report: FAIL, $::corner: $message"
  exit 1
}

foreach file [list $database $spef $activity $::env(POWER_LIMITS)] {
  if { ![file readable $file] } {
    fail "$file is missing or unreadable"
  }
}

# Read the routed layout at one corner
foreach lib $::env(POWER_LIBS_$corner) {
  read_liberty $lib
}
read_db $database

# Read the functional constraints, with the clocks propagated through the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Read the parasitics, and see that they belong to this layout
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  if { ![regexp {Found (\d+) unannotated drivers} [sta::redirect_string_end] line count] } {
    fail "no count of drivers without parasitics"
  }
  return $count
}
set drivers [unannotated_drivers]
if { [catch { read_spef $spef } message] } {
  fail "$spef can't be read ($message)"
}
set unannotated [unannotated_drivers]
if { $unannotated > 0.05 * $drivers } {
  fail "$spef leaves $unannotated of $drivers drivers without parasitics"
}

# Set the workload activity
# The activity file sets each pin through two setters that this tool lacks, with densities in
# transitions per second. Define them over set_power_activity, which counts per time unit.
namespace eval ::so {}
set time_scale [sta::time_ui_sta 1.0]
set annotated 0
proc sta::set_power_pin_activity { pin density duty } {
  set_power_activity -pins $pin -density [expr { $density * $::time_scale }] -duty $duty
  incr ::annotated
}
proc sta::set_power_input_port_activity { port density duty } {
  set_power_activity -input_ports $port -density [expr { $density * $::time_scale }] -duty $duty
}
if { [catch { source $activity } message] } {
  fail "$activity can't be read ($message)"
}
set pins [llength [get_pins -hierarchical *]]
set coverage [expr { 100.0 * $annotated / $pins }]
puts [format "power_report: %s, %s with %s, activity on %d of %d pins (%.1f%%)" \
  $corner [file tail $database] [file tail $spef] $annotated $pins $coverage]
if { $coverage < 95.0 } {
  fail [format "activity covers %.1f%% of pins, under 95%%" $coverage]
}
report_power

# Find the cells that drive a clock net
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter direction==output] {
  if { [sta::is_clock $pin] } {
    dict set clock_drivers [get_full_name [get_property $pin instance]] 1
  }
}

# Sum each instance into its group and flavor
set groups {sram "SRAM macros" clock "clock tree" register registers hold "hold buffers" spare "spare cells" logic "other logic"}
set flavors {SL SLVT L LVT R RVT}
foreach {key title} $groups {
  dict set power $key {0 0 0 0 0}
}
foreach {suffix title} $flavors {
  dict set flavor $suffix {0 0.0 0.0}
}
foreach part {clock data spare} {
  foreach {suffix title} $flavors {
    dict set part_flavor $part $suffix {0 0.0}
  }
}
set physical {0 0.0}
set spare_sums {0 0.0 0.0}
set macros [dict create]
set missing {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] } {
    set physical [list [expr { [lindex $physical 0] + 1 }] [expr { [lindex $physical 1] + $area }]]
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  if { [$cell liberty_cell] == "NULL" } {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }
  lassign [sta::instance_power $cell $scene] internal net leakage total
  if { [$master isBlock] } {
    set key sram
    dict incr macros [$master getName]
  } elseif { [string match spare_* [$inst getName]] } {
    set key spare
    set spare_sums [lmap sum $spare_sums value [list 1 $area $leakage] { expr { $sum + $value } }]
  } elseif { [get_property $cell is_clock_gate] || [dict exists $clock_drivers [get_full_name $cell]] } {
    set key clock
  } elseif { [get_property $cell is_sequential] } {
    set key register
  } elseif { [regexp {^hold[0-9]+$} [$inst getName]] } {
    set key hold
  } else {
    set key logic
  }
  dict set power $key [lmap sum [dict get $power $key] value [list 1 $leakage $internal $net $total] {
    expr { $sum + $value }
  }]
  if { $key != "sram" } {
    if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] suffix vt] } {
      fail "[$master getName] has no threshold voltage suffix"
    }
    dict set flavor $vt [lmap sum [dict get $flavor $vt] value [list 1 $area $leakage] { expr { $sum + $value } }]
    set part [expr { $key in {clock spare} ? $key : "data" }]
    dict set part_flavor $part $vt [lmap sum [dict get $part_flavor $part $vt] value [list 1 $leakage] { expr { $sum + $value } }]
  }
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] instances have no Liberty model, such as [join [lrange $missing 0 2] {, }]"
}
# A layout without spare cells leaves only their group empty
foreach {key title} $groups {
  if { [lindex [dict get $power $key] 0] == 0 && $key != "spare" } {
    fail "the group $title is empty"
  }
}

# Check the groups against the tool's own total
set total [tcl::mathop::+ {*}[lmap {key title} $groups { lindex [dict get $power $key] 4 }]]
set design_total [lindex [sta::design_power $scene] 3]
if { abs($design_total - $total) > 1e-3 * $design_total } {
  fail [format "groups add up to %.4f mW, the design to %.4f mW" [expr { $total * 1e3 }] [expr { $design_total * 1e3 }]]
}

# Take the specification's power per macro from the limits
set stream [open $::env(POWER_LIMITS)]
set limits [read $stream]
close $stream
set specified 0.0
dict for {name count} $macros {
  if { ![regexp -line "^macro_mw\\.$name\\s*=\\s*(\[0-9.\]+)" $limits line macro_mw] } {
    fail "$::env(POWER_LIMITS) gives no macro_mw for $name"
  }
  set specified [expr { $specified + $count * $macro_mw }]
  lappend macro_list "$count x $name at $macro_mw mW"
}

# Write the tables
set report [open $report_file w]
set layout "[file tail $database], $spef, [file tail $activity] ([format %.1f $coverage]% of pins)"
puts $report "Power at $corner of $layout, functional mode"
puts $report ""
puts $report [format "%-14s %7s %10s %10s %10s %10s %10s" group cells leakage internal "net sw." switching total]
puts $report [format "%-14s %7s %10s %10s %10s %10s %10s" "" "" mW mW mW mW mW]
set sums {0 0 0 0 0}
foreach {key title} $groups {
  lassign [dict get $power $key] count leakage internal net total
  set sums [lmap sum $sums value [dict get $power $key] { expr { $sum + $value } }]
  puts $report [format "%-14s %7d %10.4f %10.4f %10.4f %10.4f %10.4f" $title $count \
    [expr { $leakage * 1e3 }] [expr { $internal * 1e3 }] [expr { $net * 1e3 }] \
    [expr { ($internal + $net) * 1e3 }] [expr { $total * 1e3 }]]
}
lassign $sums count leakage internal net total
puts $report [format "%-14s %7d %10.4f %10.4f %10.4f %10.4f %10.4f" total $count [expr { $leakage * 1e3 }] \
  [expr { $internal * 1e3 }] [expr { $net * 1e3 }] [expr { ($internal + $net) * 1e3 }] [expr { $total * 1e3 }]]
puts $report [format "%-14s %7d %10s" physical-only [lindex $physical 0] "no power"]
set sram_total [expr { [lindex [dict get $power sram] 4] * 1e3 }]
set cell_total [expr { $total * 1e3 - $sram_total }]
puts $report ""
puts $report "SRAM figures are estimates from the macros' abstract Liberty models. These have one corner (0.7 V 25 C),"
puts $report "which serves for TT and SS alike. The specification takes [join $macro_list {, }], [format %.1f $specified] mW."
puts $report [format "Standard cells plus macros: %.4f mW with the Liberty models, %.4f mW with the specification's figure." \
  [expr { $cell_total + $sram_total }] [expr { $cell_total + $specified }]]
puts $report "Net switching power is charged to the cell that drives the net."
puts $report ""
puts $report [format "%-14s %7s %7s %12s %10s" flavor cells share "area um2" leakage]
puts $report [format "%-14s %7s %7s %12s %10s" "" "" % "" mW]
set cells [tcl::mathop::+ {*}[lmap {suffix title} $flavors { lindex [dict get $flavor $suffix] 0 }]]
set cell_sums {0 0.0 0.0}
foreach {suffix title} $flavors {
  lassign [dict get $flavor $suffix] count area flavor_leakage
  set cell_sums [lmap sum $cell_sums value [dict get $flavor $suffix] { expr { $sum + $value } }]
  puts $report [format "%-14s %7d %7.1f %12.2f %10.4f" $title $count [expr { 100.0 * $count / $cells }] $area \
    [expr { $flavor_leakage * 1e3 }]]
}
lassign $cell_sums count area flavor_leakage
puts $report [format "%-14s %7d %7.1f %12.2f %10.4f" "standard cells" $count 100.0 $area [expr { $flavor_leakage * 1e3 }]]
lassign $spare_sums spare_count spare_area spare_leakage
puts $report [format "%-14s %7d %7.1f %12.2f %10.4f" "spare cells" $spare_count [expr { 100.0 * $spare_count / $cells }] \
  $spare_area [expr { $spare_leakage * 1e3 }]]
puts $report [format "%-14s %7d %7.1f %12.2f %10.4f" "without spares" [expr { $count - $spare_count }] \
  [expr { 100.0 * ($count - $spare_count) / $cells }] [expr { $area - $spare_area }] \
  [expr { ($flavor_leakage - $spare_leakage) * 1e3 }]]
puts $report [format "%-14s %7d %7s %12.2f" physical-only [lindex $physical 0] "" [lindex $physical 1]]

# Split the leakage of the clock tree, the data cells and the spares by flavor
puts $report ""
puts $report [format "%-14s %-7s %7s %10s" part flavor cells leakage]
puts $report [format "%-14s %-7s %7s %10s" "" "" "" mW]
foreach {part title} {clock "clock tree" data "data cells" spare "spare cells"} {
  set part_sums {0 0.0}
  foreach {suffix name} $flavors {
    lassign [dict get $part_flavor $part $suffix] count part_leakage
    set part_sums [lmap sum $part_sums value [list $count $part_leakage] { expr { $sum + $value } }]
    puts $report [format "%-14s %-7s %7d %10.4f" $title $name $count [expr { $part_leakage * 1e3 }]]
  }
  puts $report [format "%-14s %-7s %7d %10.4f" $title all {*}[lmap value $part_sums factor {1 1e3} { expr { $value * $factor } }]]
}
close $report

# Print the summary
set summary {}
foreach {key title} $groups {
  lappend summary [format "%s %.3f" $title [expr { [lindex [dict get $power $key] 4] * 1e3 }]]
}
puts [format "power_report: %s total %.3f mW: %s" $corner [expr { $total * 1e3 }] [join $summary {, }]]
puts [format "power_report: %s SRAM macros %.3f mW from their Liberty models, %.1f mW by the specification, total with it %.3f mW" \
  $corner $sram_total $specified [expr { $cell_total + $specified }]]
puts [format "power_report: %s leakage %.4f mW, SLVT %.4f mW, LVT %.4f mW, RVT %.4f mW" $corner [expr { $leakage * 1e3 }] \
  {*}[lmap {suffix title} $flavors { expr { [lindex [dict get $flavor $suffix] 2] * 1e3 } }]]
puts [format "power_report: %s standard-cell leakage %.4f mW, %.4f mW without the %d spare cells, which leak %.4f mW" \
  $corner [expr { $flavor_leakage * 1e3 }] [expr { ($flavor_leakage - $spare_leakage) * 1e3 }] $spare_count \
  [expr { $spare_leakage * 1e3 }]]
foreach part {clock data} {
  lappend part_summary [format "%s %s" $part [join [lmap {suffix name} $flavors {
    format "%s %d %.4f" $name {*}[lmap value [dict get $part_flavor $part $suffix] factor {1 1e3} { expr { $value * $factor } }]
  }] {, }]]
}
puts [format "power_report: %s leakage by part and flavor (cells, mW): %s" $corner [join $part_summary {; }]]
puts [format "power_report: %s standard-cell area %.2f um2 without spares, spare area %.2f um2" $corner \
  [expr { $area - $spare_area }] $spare_area]
puts [format "power_report: PASS, %s tables in %s, %.1f s" $corner $report_file \
  [expr { ([clock milliseconds] - $start) / 1e3 }]]
