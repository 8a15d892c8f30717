# Hold buffer classes

set platform $::env(PLATFORM_DIR)
set database $::env(HOLD_DB)
set report_file $::env(HOLD_REPORT)

proc fail { message } {
  puts "hold_buffers: FAIL, $message"
  exit 1
}

# Read the layout
if { ![file exists $database] } {
  fail "$database is missing"
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
if { [string match *.odb $database] } {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x32.lef] {
    read_lef $lef
  }
  read_def $database
}

# Read the constraints against the built tree, as the repair saw them
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) != "" } {
  read_spef $::env(HOLD_SPEF)
  set parasitics "SPEF $::env(HOLD_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "hold_buffers: [file tail $database], parasitics $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Name the first clock gate above a register, through the tree's buffers
proc clock_gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" && [set driver [driver_of $net]] != "" } {
    set source [$driver getInst]
    if { [get_property [get_cells [$source getName]] is_clock_gate] } {
      return [$source getName]
    }
    set net [[$source getFirstInput] getNet]
  }
  return ungated
}

# Classes in order of precedence, each a mode, a class and a test on the
# hold path's start and end pins. A buffer on a branch takes the class of
# the tightest hold path through it, so a chain in series shares one class.
set classes {
  scan_hop     shift "scan chain hop (Q to SI)"
    { !$start_port && $end_pin == "SI" }
  scan_port    shift "scan port (scan_in, scan_out, scan_en)"
    { ($start_port && [string match scan_* $start]) || ($end_port && [string match scan_* $end]) }
  input_port   func  "input port to register"
    { $start_port }
  output_port  func  "register to output port"
    { $end_port }
  sram_input   func  "SRAM input"
    { !$end_port && [[[sta::sta_to_db_inst $end_cell] getMaster] isBlock] }
  gate_enable  func  "clock gate enable"
    { [get_property $end_cell is_clock_gate] }
  synchronizer func  "synchronizer stage to stage"
    { [string match *sync_stage* $end] }
  reset        func  "register to register, reset"
    { [string match *reset_sync* $start] && $end_pin == "D" }
  data         func  "register to register, data and enable"
    { [get_property $start_cell is_sequential] && $end_pin == "D" }
}

# Leave one class out, to see the check fail
if { [info exists ::env(HOLD_DROP_CLASS)] && $::env(HOLD_DROP_CLASS) != "" } {
  set kept {}
  foreach {key mode title test} $classes {
    if { $key != $::env(HOLD_DROP_CLASS) } {
      lappend kept $key $mode $title $test
    }
  }
  set classes $kept
  puts "hold_buffers: class $::env(HOLD_DROP_CLASS) left out"
}

# Find the buffers of the hold repair, which it names hold<N>
# Spare cells are named spare_* and are never counted, whatever their master.
set buffers {}
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } elseif { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend buffers $inst
  }
}
if { [llength $buffers] == 0 } {
  fail "no hold buffers (named hold<N>) in $database"
}
puts "hold_buffers: [llength $buffers] hold buffers, $spares spare cells left out"

# Classify each buffer by its tightest hold path
set report [open $report_file w]
puts $report "# buffer, cell, area (um2), class, start, end, hold slack (ps)"
set count [dict create]
set area [dict create]
foreach {key mode title test} $classes {
  dict set count $key 0
  dict set area $key 0.0
}
set ports [dict create]
set hops [dict create]
set unclassified {}
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell_area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set output [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if { [llength $paths] == 0 } {
    lappend unclassified "$name (no hold path)"
    continue
  }
  set path [lindex $paths 0]
  set start_pin [get_property $path startpoint]
  set end_pin_object [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin_object]
  set start_port [get_property $start_pin is_port]
  set end_port [get_property $end_pin_object is_port]
  set start_cell [expr { $start_port ? "" : [get_property $start_pin instance] }]
  set end_cell [expr { $end_port ? "" : [get_property $end_pin_object instance] }]
  set end_pin [expr { $end_port ? "" : [get_property $end_pin_object name] }]
  set class ""
  foreach {key mode title test} $classes {
    if { [expr $test] } {
      set class $key
      break
    }
  }
  if { $class == "" } {
    lappend unclassified "$name ($start to $end)"
    continue
  }
  dict incr count $class
  dict set area $class [expr { [dict get $area $class] + $cell_area }]
  if { $start_port } {
    dict lappend ports [regsub {\[.*} $start {}] $start
  } elseif { $end_port } {
    dict lappend ports [regsub {\[.*} $end {}] $end
  }
  if { $class == "scan_hop" } {
    dict lappend hops [list [[sta::sta_to_db_inst $start_cell] getName] [[sta::sta_to_db_inst $end_cell] getName]] $name
  }
  puts $report [format "%s %s %.4f %s %s %s %.1f" $name [$master getName] $cell_area $class $start $end \
    [get_property $path slack]]
}
close $report
puts "hold_buffers: buffers listed in $report_file"

# Print the table of classes
puts [format "hold_buffers: %-5s %-42s %7s %10s" mode class buffers "area um2"]
set total_count 0
set total_area 0.0
foreach {key mode title test} $classes {
  incr total_count [dict get $count $key]
  set total_area [expr { $total_area + [dict get $area $key] }]
  puts [format "hold_buffers: %-5s %-42s %7d %10.2f" $mode $title [dict get $count $key] [dict get $area $key]]
}
puts [format "hold_buffers: %-48s %7d %10.2f" total $total_count $total_area]
dict for {port bits} $ports {
  puts "hold_buffers: port $port, [llength $bits] buffers on [llength [lsort -unique $bits]] bits"
}

# Trace every scan hop from SI back through buffers and inverters to the launching flop
proc launch_of { capture } {
  set net [[$capture findITerm SI] getNet]
  while { $net != "NULL" && [set driver [driver_of $net]] != "" } {
    set source [$driver getInst]
    set cell [get_cells [$source getName]]
    if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
      return $source
    }
    set net [[$source getFirstInput] getNet]
  }
  return ""
}

# Sort the hops by the clock leaf and gate of their two flops
set relations {"same leaf buffer" "same clock gate, other leaf" "other clock gate"}
foreach relation $relations {
  dict set hop_counts $relation {0 0 0}
}
set lengths {}
foreach capture [$block getInsts] {
  if { [$capture findITerm SI] == "NULL" } {
    continue
  }
  set launch [launch_of $capture]
  if { $launch == "" || [$launch findITerm CLK] == "NULL" } {
    continue
  }
  if { [[$launch findITerm CLK] getNet] == [[$capture findITerm CLK] getNet] } {
    set relation "same leaf buffer"
  } elseif { [clock_gate_of $launch] == [clock_gate_of $capture] } {
    set relation "same clock gate, other leaf"
  } else {
    set relation "other clock gate"
  }
  set pair [list [$launch getName] [$capture getName]]
  set buffered [expr { [dict exists $hops $pair] ? [llength [dict get $hops $pair]] : 0 }]
  lassign [dict get $hop_counts $relation] hop_count buffered_count buffer_count
  dict set hop_counts $relation [list [incr hop_count] [expr { $buffered_count + ($buffered > 0) }] \
    [expr { $buffer_count + $buffered }]]
  if { $buffered > 0 } {
    lassign [location $launch] x0 y0
    lassign [location $capture] x1 y1
    lappend lengths [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
  }
}
foreach relation $relations {
  puts [format "hold_buffers: scan hops, %-28s %5d, %5d of them buffered, %5d buffers" $relation \
    {*}[dict get $hop_counts $relation]]
}

# Count the buffered hops by length
set bounds {0 1 2 5 10 20 1e9}
foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
  set number 0
  foreach length $lengths {
    if { $length >= $low && $length < $high } {
      incr number
    }
  }
  set span [expr { $high < 1e9 ? "$low to $high um" : "$low um or more" }]
  puts [format "hold_buffers: buffered hops of %-12s %5d" $span $number]
}

if { [llength $unclassified] > 0 } {
  fail "[llength $unclassified] hold buffers fit no class, such as [join [lrange $unclassified 0 2] {, }]"
}
puts "hold_buffers: PASS, every hold buffer has a class"
