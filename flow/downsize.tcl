# Downsizing by slack after the clock tree

# Setup repair sizes cells up along the paths that it works on, and leaves
# them so where later steps gave the paths slack again. Every data cell
# takes the smallest allowed drive of its own function, and each path that
# ends under the target sizes its slowest downsized cells up again, one size
# at a time, as the threshold swap after routing does with flavors. Clock
# cells, synchronizer flops and spare cells keep their size, and the drivers of nets over
# their slew or load limit take their own size back.
set block [ord::get_db_block]
set db [ord::get_db]
set constraints [file dirname $::env(GTR_FLOW_SDC)]
set size_target $::env(DOWNSIZE_SETUP_TARGET)

# Key a cell by its flavor and the function of its pins
# A buffer and an HB delay cell share a key, so the smallest buffer is the
# HB1 cell. Sequential cells also keep their name up to the drive, since the
# pin functions do not tell a rising edge from a falling one.
proc size_family { cell } {
  if { ![regexp {^(.*?)x(\d+(p\d+)?f?|p\d+)_ASAP7_75t_(SL|L|R)$} [get_name $cell] -> family drive unused vt] } {
    return ""
  }
  set signature [list $vt]
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend signature "[get_property $pin name] [get_property $pin direction] [get_property $pin function]"
  }
  if { [string match "* internal *" $signature] } {
    lappend signature $family
  }
  return [lsort $signature]
}

proc drives_clock_net { inst } {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { [$term isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# List the allowed sizes of each family and flavor, smallest area first
set families [dict create]
set cell_keys [dict create]
foreach cell [get_lib_cells *_ASAP7_75t_*] {
  set name [get_name $cell]
  set key [size_family $cell]
  if { $key == "" || [get_property $cell dont_use] || [$db findMaster $name] == "NULL" } {
    continue
  }
  dict set cell_keys $name $key
  dict lappend families $key [list $name [get_property $cell area]]
}
dict for {key sizes} $families {
  dict set families $key [lsort -real -index 1 $sizes]
}

# Take each data cell down to the smallest size of its family
# Each cell keeps its ladder of sizes, smallest first, up to its own size.
set originals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $cell_keys $name] || [$master getType] != "CORE" } {
    continue
  }
  set key [dict get $cell_keys $name]
  if { [string match ICG* $name] || [drives_clock_net $inst] || [string match *sync_stage* [$inst getName]]
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set ladder [list]
  foreach size [dict get $families $key] {
    lassign $size size_name area
    if { $size_name == $name } {
      break
    }
    lappend ladder [$db findMaster $size_name]
  }
  if { [llength $ladder] == 0 } {
    continue
  }
  lappend ladder $master
  dict set originals [string map {\\ ""} [$inst getName]] [list $inst $ladder 0]
  $inst swapMaster [lindex $ladder 0]
}
puts "downsize: [dict size $originals] data cells down to the smallest size of their family"
estimate_parasitics -placement

# Size up the slowest downsized cells on each path under the target
# A path takes its slowest cells one size up until the estimated gain covers
# its shortfall, each step taken to gain 30% of the cell's delay.
proc size_up { name } {
  upvar originals originals
  lassign [dict get $originals $name] inst ladder step
  incr step
  $inst swapMaster [lindex $ladder $step]
  if { $step + 1 == [llength $ladder] } {
    dict unset originals $name
  } else {
    dict set originals $name [list $inst $ladder $step]
  }
}

proc size_round { mode target } {
  upvar originals originals
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint -slack_max $target -sort_by_slack]
  set chosen [dict create]
  foreach path $paths {
    set shortfall [expr { $target - [get_property $path slack] }]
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
        if { [dict exists $originals $name] && ![dict exists $chosen $name] } {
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
      set gain [expr { $gain + 0.3 * $delay }]
    }
  }
  dict for {name unused} $chosen {
    size_up $name
  }
  estimate_parasitics -placement
  puts [format "downsize: %s mode, %d paths under %.1f ps, %d cells one size up" \
    $mode [llength $paths] $target [dict size $chosen]]
  return [list [llength $paths] [dict size $chosen]]
}

# Meet the target in the shift mode and with the layout's constraints
set settled 0
for { set round 1 } { $round <= 20 && !$settled } { incr round } {
  set settled 1
  set stepped 0
  foreach mode {shift flow} {
    if { $mode == "flow" } {
      read_sdc $::env(GTR_FLOW_SDC)
    } else {
      read_sdc $constraints/$mode.sdc
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [size_round $mode $size_target] paths chosen
    if { $paths > 0 } {
      set settled 0
    }
    incr stepped $chosen
  }
  if { $stepped == 0 } {
    break
  }
}
if { !$settled } {
  puts "downsize: paths under $size_target ps with no downsized cell left on them, left to the repair at global routing"
}

# Give back the size of the drivers of nets over their slew or load limit
# A violation at an input pin is charged to the driver of its net.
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
set restored 0
for { set pass 1 } { $pass <= 5 } { incr pass } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set restored_now 0
  foreach line [split $violators "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if { $net == "" } {
      continue
    }
    set name [net_driver_name $drivers $net]
    if { [dict exists $originals $name] } {
      lassign [dict get $originals $name] inst ladder
      $inst swapMaster [lindex $ladder end]
      dict unset originals $name
      incr restored_now
    }
  }
  estimate_parasitics -placement
  incr restored $restored_now
  if { $restored_now == 0 } {
    break
  }
}
puts "downsize: $restored cells back to their size for slew or load, [dict size $originals] cells stay smaller"
