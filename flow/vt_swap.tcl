# Threshold voltage swap on the routed design

# Every LVT and SLVT data cell goes to RVT, which leaks about a seventh of
# LVT at the slow corner, and then each path that ends under the setup target
# takes its slowest cells one flavor faster again until it meets the target:
# RVT to LVT, and LVT to SLVT for cells that were SLVT. RVT cells have the
# footprint and pins of their LVT twins, so no wire changes. The clock tree,
# the clock gates and the synchronizer flops keep their cells: the tree was
# balanced with them, and a synchronizer's resolution time grows with Vt.
# Spare cells keep LVT, so that the gates of a metal-only change are fast.
set block [ord::get_db_block]
set db [ord::get_db]
set constraints [file dirname $::env(GTR_FLOW_SDC)]
set setup_target $::env(VT_SETUP_TARGET)
set faster_share $::env(VT_FASTER_SHARE)

proc vt_of { name } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    return $vt
  }
  return ""
}

proc drives_clock { inst } {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { [$term isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Extract the routed wires once, since a swap changes no wire
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]

# Read each mode's worst slack before the swap
# Port delays count from the built tree, as in the clock tree step.
set ::clock_tree_built 1
# A mode that starts under the target keeps its own worst slack, less 1 ps,
# as the target. With every cell of a path back at its first flavor, the
# path still reads up to about a picosecond lower where the pins that it
# drives stay at RVT and load it differently (0.8 ps on a shift-mode reset
# path of the 512-set derivative).
set targets [dict create]
foreach mode {shift func} {
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  dict set targets $mode [expr { $worst < $setup_target ? $worst - 1.0 : $setup_target }]
  puts [format "vt_swap: %s mode starts at %.1f ps, target %.1f ps" $mode $worst [dict get $targets $mode]]
}

# Give each data cell its ladder of masters, slowest first
set ladders [dict create]
set kept [dict create clock 0 synchronizer 0 spare 0 twinless 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set vt [vt_of $name]
  if { $vt == "" || $vt == "R" || [$master getType] != "CORE" || [regexp {^(TAP|FILL|DECAP)} $name] } {
    continue
  }
  if { [string match ICG* $name] || [drives_clock $inst] } {
    dict incr kept clock
    continue
  }
  if { [string match *sync_stage* [$inst getName]] } {
    dict incr kept synchronizer
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    dict incr kept spare
    continue
  }
  set ladder [list]
  foreach flavor [expr { $vt == "SL" ? {R L SL} : {R L} }] {
    set twin [$db findMaster [regsub {_(SL|L)$} $name _$flavor]]
    if { $twin == "NULL" || [get_lib_cells -quiet [$twin getName]] == "" } {
      break
    }
    lappend ladder $twin
  }
  if { [llength $ladder] < 2 } {
    dict incr kept twinless
    continue
  }
  dict set ladders [string map {\\ ""} [$inst getName]] [list $inst $ladder 0]
}
puts "vt_swap: [dict size $ladders] data cells may move to RVT; kept [dict get $kept clock] clock cells,\
  [dict get $kept synchronizer] synchronizer flops, [dict get $kept spare] spare cells\
  and [dict get $kept twinless] cells without an RVT twin"

# Swap every data cell to the bottom of its ladder
dict for {name entry} $ladders {
  lassign $entry inst ladder
  $inst swapMaster [lindex $ladder 0]
}

# Move a cell one step faster; returns 0 at the top of its ladder
proc step_faster { name } {
  upvar ladders ladders
  lassign [dict get $ladders $name] inst ladder step
  if { $step + 1 >= [llength $ladder] } {
    return 0
  }
  incr step
  $inst swapMaster [lindex $ladder $step]
  dict set ladders $name [list $inst $ladder $step]
  return 1
}

proc can_step { name } {
  upvar ladders ladders
  if { ![dict exists $ladders $name] } {
    return 0
  }
  lassign [dict get $ladders $name] inst ladder step
  return [expr { $step + 1 < [llength $ladder] }]
}

# Step up cells on each path that ends under the target
# A path steps up its slowest cells first until the estimated gain covers
# its shortfall, taking the gain of one step as a share of the cell's delay.
# Where its cells are used up, the capture register steps up too, for its
# setup time. Paths are read again after each round, since they share cells.
# After three rounds in each mode, a path that still misses steps up all its cells,
# because the gains left on it are smaller than the share predicts.
proc restore_round { mode target share } {
  upvar ladders ladders
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint \
    -slack_max $target -sort_by_slack]
  set chosen [dict create]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" } {
      set worst $slack
    }
    set shortfall [expr { $target - $slack }]
    set cells [list]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      # A path starts at the launch register's output, whose clock-to-output
      # delay is taken as 100 ps
      if { $previous == "" } {
        set previous [expr { $arrival - 100.0 }]
      }
      if { [get_property $pin direction] == "output" } {
        set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
        if { [can_step $name] && ![dict exists $chosen $name] } {
          lappend cells [list $name [expr { $arrival - $previous }]]
        }
      }
      set previous $arrival
    }
    set gain 0.0
    foreach cell [lsort -real -decreasing -index 1 $cells] {
      if { $gain >= $shortfall } {
        break
      }
      lassign $cell name delay
      dict set chosen $name 1
      set gain [expr { $gain + $share * $delay }]
    }
    if { $gain < $shortfall } {
      set capture [string map {\\ ""} [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]]
      if { $capture != "" && [can_step $capture] } {
        dict set chosen $capture 1
      }
    }
  }
  dict for {name unused} $chosen {
    step_faster $name
  }
  puts [format "vt_swap: %s mode, %d paths under %.1f ps (worst %s ps), %d cells one step faster" \
    $mode [llength $paths] $target [expr { $worst == "" ? "none" : [format %.1f $worst] }] [dict size $chosen]]
  return [list [llength $paths] [dict size $chosen]]
}

# Meet the target in each sign-off mode until neither has a path under it
set rounds 0
set settled 0
while { !$settled && $rounds < 40 } {
  set settled 1
  foreach mode {shift func} {
    read_sdc $constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    lassign [restore_round $mode [dict get $targets $mode] [expr { $rounds < 6 ? $faster_share : 0.0 }]] paths stepped
    incr rounds
    if { $paths > 0 } {
      set settled 0
      if { $stepped == 0 } {
        error "vt_swap: $paths $mode paths stay under [dict get $targets $mode] ps with no cell left to step up"
      }
    }
  }
}
if { !$settled } {
  error "vt_swap: paths still under their target after $rounds rounds"
}

# Give the drivers of long nets their faster flavor back
# The layout tool reads far less slew than sign-off on long nets: on net662,
# about 100 um long and driven by an INVx1, under 100 ps here and 330 ps in
# sign-off, over the 320 ps limit. So a net longer than VT_LONG_NET_UM, from
# the spread of its pins, keeps a driver one step faster than the swap gave.
set long_net [expr { round($::env(VT_LONG_NET_UM) * [$block getDbUnitsPerMicron]) }]
set long_drivers 0
dict for {name entry} $ladders {
  lassign $entry inst ladder step
  if { $step > 0 } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { ![$term isOutputSignal] || $net == "NULL" } {
      continue
    }
    set box [odb::Rect]
    $box mergeInit
    foreach pin [$net getITerms] {
      $box merge [[[$pin getInst] getBBox] getBox]
    }
    foreach pin [$net getBTerms] {
      $box merge [$pin getBBox]
    }
    if { [$box dx] + [$box dy] > $long_net } {
      step_faster $name
      incr long_drivers
    }
  }
}
puts "vt_swap: $long_drivers drivers of nets longer than $::env(VT_LONG_NET_UM) um one step faster"

# Step up the drivers of nets over their slew or load limit
# A violation at an input pin is charged to the driver of its net.
read_sdc $::env(GTR_FLOW_SDC)
set_propagated_clock [all_clocks]
proc net_driver_name { drivers net } {
  set key [string map {\\ ""} [get_full_name $net]]
  if { [dict exists $drivers $key] } {
    return [dict get $drivers $key]
  }
  return ""
}
set drivers [dict create]
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
      dict set drivers [string map {\\ ""} [[$term getNet] getName]] [string map {\\ ""} [$inst getName]]
    }
  }
}
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set slew_after [sta::max_slew_violation_count]
  set load_after [sta::max_capacitance_violation_count]
  if { $slew_after <= $slew_before && $load_after <= $load_before } {
    break
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set stepped 0
  foreach line [split $violators "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set driver [net_driver_name $drivers $net]
    if { [can_step $driver] } {
      step_faster $driver
      incr stepped
    }
  }
  puts "vt_swap: slew violations $slew_after, load violations $load_after, $stepped drivers one step faster"
}
if { $slew_after > $slew_before || $load_after > $load_before } {
  error "vt_swap: slew violations $slew_before to $slew_after, load violations $load_before to $load_after"
}

set counts [dict create]
dict for {name entry} $ladders {
  lassign $entry inst
  dict incr counts [vt_of [[$inst getMaster] getName]]
}
puts "vt_swap: data cells by Vt after $rounds rounds:\
  [join [lmap {vt count} $counts { format "%s %d" $vt $count }] {, }]"
