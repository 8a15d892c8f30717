# Setup paths by class

set database $::env(PATHS_DB)
set mode $::env(PATHS_MODE)
set report_file $::env(PATHS_REPORT)
set count [expr { [info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20000 }]
set shown [expr { [info exists ::env(PATHS_SHOWN)] ? $::env(PATHS_SHOWN) : 20 }]
set slack_limit [expr { [info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 60 }]
set parasitics [expr { [info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "global_route" }]

proc fail { message } {
  puts "path_classes: FAIL, $message"
  exit 1
}

foreach file [list $database constraints/$mode.sdc] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}

# Read the libraries and the layout
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if { [string match *.odb $database] } {
  read_db $database
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef] {
    read_lef $lef
  }
  read_def $database
}

# Read the constraints after the tree, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Take the wires from the extraction, or from a global route of the layout
if { $parasitics == "global_route" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  source flow/route.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts "path_classes: parasitics from global routing"
} else {
  if { ![file exists $parasitics] } {
    fail "$parasitics is missing"
  }
  read_spef $parasitics
  puts "path_classes: parasitics from $parasitics"
}

# Read the constraints again on the wires
# The port delays take their reference pin from the clock arrivals as the constraints are read.
read_sdc constraints/$mode.sdc

# Name the unit of a register by its first two instance levels
proc unit_of { name } {
  set parts [split $name "."]
  set units [list]
  foreach part [lrange $parts 0 end-1] {
    if { [string match u_* $part] } {
      lappend units $part
    }
  }
  if { [llength $units] == 0 } {
    return top
  }
  return [join [lrange $units 0 1] .]
}

proc interface_of { port } {
  foreach { pattern name } {
    m2s_* M2S near_req_ready "tier ready" far_req_ready "tier ready" near_* tier far_* tier
    noc_* NoC mig_* migration scan_* scan *_rst_n reset
  } {
    if { [string match $pattern $port] } {
      return $name
    }
  }
  return $port
}

# Sort a path into its class
proc class_of { path mode } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if { $start_clock != "" && $end_clock != "" && [get_name $start_clock] != [get_name $end_clock] } {
    return "crossing"
  }
  set start_port [expr { [get_ports -quiet $start_name] != "" }]
  set end_port [expr { [get_ports -quiet $end_name] != "" }]
  if { $mode == "shift" } {
    if { $start_port && [string match *_rst_n $start_name] } {
      return "reset pin in test mode"
    }
    return "scan"
  }
  if { $start_port } {
    return "input [interface_of $start_name]"
  }
  if { $end_port } {
    return "output [interface_of $end_name]"
  }
  set end_cell [get_cells -quiet -of_objects [get_pins $end_name]]
  if { $end_cell != "" && [string match ICG* [get_property [get_property $end_cell liberty_cell] name]] } {
    return "clock gate enable"
  }
  set start_cell [get_cells -of_objects [get_pins $start_name]]
  set start_master [get_property [get_property $start_cell liberty_cell] name]
  set start_unit [unit_of [get_full_name $start_cell]]
  set end_unit [unit_of [get_full_name $end_cell]]
  if { [string match fakeram* $start_master] } {
    return "SRAM read to capture"
  }
  if { [string match *u_bank* $start_unit] && [string match *u_bank* $end_unit] } {
    return "bank check"
  }
  if { [string match *u_bank* $start_unit] } {
    return "bank read to decision"
  }
  if { [string match *u_migration_table* $start_unit] || [string match *u_migration_table* $end_unit] } {
    return "migration match and commit"
  }
  set page_units {*u_queue* *u_decision* *u_fill_table* *u_park_buffer* *u_lru*}
  foreach start_pattern $page_units {
    foreach end_pattern $page_units {
      if { [string match $start_pattern $start_unit] && [string match $end_pattern $end_unit] } {
        return "page match and decision"
      }
    }
  }
  if { [string match u_ingress* $start_unit] && [string match u_ingress* $end_unit] } {
    return "ingress and decode"
  }
  return "$start_unit to $end_unit"
}

proc compare_slack { first second } {
  set difference [expr { [get_property $first slack] - [get_property $second slack] }]
  return [expr { $difference < 0 ? -1 : ($difference > 0 ? 1 : 0) }]
}

# Find the worst path to each endpoint under the limit
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
puts "path_classes: [llength $paths] endpoints under $slack_limit ps in the $mode mode"
if { [llength $paths] == $count } {
  puts "path_classes: note, the count of $count endpoints was reached, so the class counts are lower bounds"
}

# Sort the endpoints by slack
set paths [lsort -command compare_slack $paths]

# Count each class
set classes [dict create]
set clocks [dict create]
set rows [list]
foreach path $paths {
  set slack [get_property $path slack]
  set end_clock [get_property $path endpoint_clock]
  set end_clock [expr { $end_clock == "" ? "none" : [get_name $end_clock] }]
  if { ![dict exists $clocks $end_clock] } {
    dict set clocks $end_clock $slack
  }
  set class [class_of $path $mode]
  if { ![dict exists $classes $class] } {
    dict set classes $class [list $slack 0 0]
  }
  lassign [dict get $classes $class] worst failing listed
  if { $slack < $worst } {
    set worst $slack
  }
  if { $slack < 0 } {
    incr failing
  }
  incr listed
  dict set classes $class [list $worst $failing $listed]
  if { [llength $rows] < $shown } {
    lappend rows [list $slack $class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Write the report
set stream [open $report_file w]
puts $stream "# $database, $mode mode, parasitics: $parasitics"
puts $stream "# worst $shown endpoints: slack in ps, class, startpoint, endpoint"
foreach row $rows {
  lassign $row slack class start end
  puts $stream [format "%8.1f  %-34s %s -> %s" $slack $class $start $end]
}
puts $stream ""
puts $stream "# classes: worst slack in ps, endpoints under 0 ps, endpoints under $slack_limit ps"
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [lindex [dict get $classes $class] 0] }]]
foreach item $order {
  set class [lindex $item 0]
  lassign [dict get $classes $class] worst failing listed
  puts $stream [format "%8.1f %6d %6d  %s" $worst $failing $listed $class]
}
puts $stream ""
puts $stream "# capture clocks: worst slack in ps"
dict for {clock worst} $clocks {
  puts $stream [format "%8.1f  %s" $worst $clock]
}
close $stream
set worst_total [expr { [llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none" }]
puts "path_classes: $mode mode, worst slack $worst_total ps, [dict size $classes] classes, report $report_file"
