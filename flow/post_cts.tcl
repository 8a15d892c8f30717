# Clock leaves and timing repair after the clock tree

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

proc from_core_clk { net } {
  # Walk up from a clock net through buffers to the core_clk port
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [$net getName] == "core_clk" } {
      return 1
    }
    set driver [driver_of $net]
    if { $driver == "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc region_of { inst } {
  set region [$inst getRegion]
  if { $region == "NULL" } {
    return ""
  }
  return $region
}

# Move the leaf buffers of the bank channel flops into their channel
# The channel regions keep every other cell out, so the tree builder's leaf
# buffers for those flops were legalized outside, up to 35 um from them.
set moved 0
set moved_leaves [list]
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] || [region_of $inst] != "" } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set counts [dict create]
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    incr sinks
    set sink [$term getInst]
    set region [region_of $sink]
    if { $region != "" } {
      dict incr counts [$region getName]
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [dict size $counts] != 1 } {
    continue
  }
  set name [lindex [dict keys $counts] 0]
  set inside [dict get $counts $name]
  if { 2 * $inside < $sinks } {
    continue
  }
  [$block findRegion $name] addInst $inst
  $inst setLocation [expr { $sum_x / $inside }] [expr { $sum_y / $inside }]
  lappend moved_leaves $inst
  incr moved
}
puts "post_cts: moved $moved leaf buffers into the bank channels"

# Hang the far outside sinks of a moved leaf on the nearest leaf under the same gate
# Only where the outline gives channel_leaf_reach_um. The tree builder
# may give one leaf flops on both sides of a channel's edge; in the 512-set
# derivative two flops 53 um from their moved buffer arrived 40 ps after the
# rest, and the own check read 89 ps of skew.
proc gate_above { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return [$net getName]
    }
    if { ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if { [info exists ::env(CTS_LEAF_REACH_UM)] && $::env(CTS_LEAF_REACH_UM) != "" && $moved > 0 } {
  set reach [expr { $::env(CTS_LEAF_REACH_UM) * $dbu }]
  set leaves [list]
  foreach inst [$block getInsts] {
    if { ![regexp {^BUF} [[$inst getMaster] getName]] || [region_of $inst] != "" } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach term [$net getITerms] {
      if { [$term isInputSignal] && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]] } {
        lassign [$inst getLocation] x y
        lappend leaves [list $net [gate_above $net] $x $y]
        break
      }
    }
  }
  set rehung 0
  set rehung_leaves [list]
  foreach inst $moved_leaves {
    set net [[$inst findITerm Y] getNet]
    set gate [gate_above $net]
    set region [region_of $inst]
    lassign [$inst getLocation] buffer_x buffer_y
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if { [$term isOutputSignal] || [region_of $sink] == $region } {
        continue
      }
      lassign [$sink getLocation] x y
      if { abs($x - $buffer_x) + abs($y - $buffer_y) <= $reach } {
        continue
      }
      set best ""
      set best_distance Inf
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_gate leaf_x leaf_y
        set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
        if { $leaf_gate == $gate && $distance < $best_distance } {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if { $best != "" && $best_distance < abs($x - $buffer_x) + abs($y - $buffer_y) } {
        $term disconnect
        $term connect $best
        lappend rehung_leaves [[driver_of $best] getInst]
        incr rehung
      }
    }
  }
  puts "post_cts: hung $rehung sinks of moved leaf buffers on nearer leaves"
}
detailed_placement
estimate_parasitics -placement

# Give the leaf buffers that drive flops LVT
# The root and trunk keep SLVT, where the insertion is made. A leaf here
# drives register clock pins only, so clock gates keep their SLVT drivers.
# CTS_LEAF_KEEP lists the leaves that take SLVT: moved (the leaves moved into
# the bank channels and those that took rehung sinks) and extremes (the
# leaves of the earliest and latest core_clk sinks). CTS_LEAF_LVT = 0 leaves
# every leaf as the tree builder made it.
set leaf_keep [expr { [info exists ::env(CTS_LEAF_KEEP)] ? $::env(CTS_LEAF_KEEP) : "" }]
set leaf_lvt [expr { [info exists ::env(CTS_LEAF_LVT)] && $::env(CTS_LEAF_LVT) != "" ? $::env(CTS_LEAF_LVT) : 1 }]
set kept_leaves [dict create]
if { [lsearch $leaf_keep moved] >= 0 } {
  foreach inst [concat $moved_leaves [expr { [info exists rehung_leaves] ? $rehung_leaves : {} }]] {
    dict set kept_leaves [$inst getName] moved
  }
}
if { [lsearch $leaf_keep extremes] >= 0 } {
  set sink_arrivals [list]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      lappend sink_arrivals [list $pin $arrival]
    }
  }
  set sink_arrivals [lsort -real -index 1 $sink_arrivals]
  set extreme_count [expr { [info exists ::env(CTS_LEAF_EXTREMES)] ? $::env(CTS_LEAF_EXTREMES) : 50 }]
  foreach entry [concat [lrange $sink_arrivals 0 [expr { $extreme_count - 1 }]] [lrange $sink_arrivals end-[expr { $extreme_count - 1 }] end]] {
    set term [sta::sta_to_db_pin [lindex $entry 0]]
    set driver [driver_of [$term getNet]]
    if { $driver != "" } {
      dict set kept_leaves [[$driver getInst] getName] extremes
    }
  }
}
set to_lvt 0
set to_slvt 0
set leaves 0
foreach inst [$block getInsts] {
  if { !$leaf_lvt || ![regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> cell flavor] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set flops 0
  set others 0
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    if { [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]] } {
      incr flops
    } else {
      incr others
    }
  }
  if { $flops == 0 || $others > 0 } {
    continue
  }
  incr leaves
  set wanted [expr { [dict exists $kept_leaves [$inst getName]] ? "SL" : "L" }]
  if { $wanted == $flavor } {
    continue
  }
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_$wanted]
  if { $twin == "NULL" } {
    error "post_cts: no twin of [[$inst getMaster] getName] in flavor $wanted"
  }
  $inst swapMaster $twin
  if { $wanted == "L" } {
    incr to_lvt
  } else {
    incr to_slvt
  }
}
puts "post_cts: $leaves flop leaf buffers, $to_lvt taken to LVT and $to_slvt to SLVT; [dict size $kept_leaves] leaves listed to keep SLVT ($leaf_keep)"
estimate_parasitics -placement

# Find the ungated core_clk tree nets and their arrivals
set tree_nets [list]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [driver_of $net] == "" } {
    continue
  }
  if { [from_core_clk $net] } {
    set driver [driver_of $net]
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    lappend tree_nets [list $net $arrival $x $y]
  }
}
puts "post_cts: [llength $tree_nets] ungated core_clk tree nets"

set flop_late [list]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    lappend flop_late $arrival
  }
}
set flop_late [lsort -real $flop_late]
set median [lindex $flop_late [expr { [llength $flop_late] / 2 }]]

# Hang each SRAM clock pin on a buffer of its own
# The SRAM is aimed 15 ps ahead of the median flop, which eases its input
# hold of about 50 ps and its read path into the capture flops. The buffer
# takes the tree net whose arrival, plus the buffer and its wire, comes
# nearest that aim, and sits beside the pin, inside the bank channel where
# the pin faces it.
set aim [expr { $median - 15.0 }]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
proc place_sram_buffer { block macro pin buffer } {
  set dbu [$block getDbUnitsPerMicron]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set macro_box [$macro getBBox]
  if { abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) } {
    set place_x [expr { [$macro_box xMin] - 2 * $dbu }]
  } else {
    set place_x [expr { [$macro_box xMax] + $dbu }]
  }
  set place_y [expr { min($pin_y, [$macro_box yMax] - 2 * $dbu) }]
  foreach region [$block getRegions] {
    foreach region_box [$region getBoundaries] {
      if { $place_x >= [$region_box xMin] && $place_x <= [$region_box xMax] &&
           $place_y >= [$region_box yMin] && $place_y <= [$region_box yMax] } {
        $region addInst $buffer
      }
    }
  }
  $buffer setLocation $place_x $place_y
  $buffer setPlacementStatus PLACED
  return [list $pin_x $pin_y]
}

set sram_buffers [list]
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set base [regsub -all {[^A-Za-z0-9_]} [regsub {\.u_macro$} $name {}] {_}]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$base"]
  set leaf_net [odb::dbNet_create $block "sram_clock_$base"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  lassign [place_sram_buffer $block $macro $pin $buffer] pin_x pin_y

  # First pick: a fixed 20 ps for the buffer and 1 ps for each 4 um of wire
  set best 1e30
  foreach entry $tree_nets {
    lassign $entry net arrival x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    set cost [expr { abs($arrival + 20.0 + $distance / 4.0 - $aim) + $distance / 10.0 }]
    if { $cost < $best } {
      set best $cost
      set source $net
    }
  }
  [$buffer findITerm A] connect $source
  lappend sram_buffers [list $name $buffer $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

# Second pick: correct each SRAM by the buffer delay actually seen
foreach entry $sram_buffers {
  lassign $entry name buffer pin_x pin_y
  set input [[$buffer findITerm A] getNet]
  set driver [driver_of $input]
  set source_arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  set seen [get_property [get_pins $name/clk] arrival_max_rise]
  set extra [expr { $seen - $source_arrival }]
  set best 1e30
  foreach net_entry $tree_nets {
    lassign $net_entry net arrival x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    set cost [expr { abs($arrival + $extra - $aim) + $distance / 10.0 }]
    if { $cost < $best } {
      set best $cost
      set source $net
    }
  }
  if { $source != $input } {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
  }
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry name buffer
  puts [format "post_cts: SRAM clock %s at %.1f ps from %s" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [[[$buffer findITerm A] getNet] getName]]
}
puts [format "post_cts: core_clk flops from %.1f to %.1f ps, median %.1f ps, SRAMs aimed at %.1f ps" \
  [lindex $flop_late 0] [lindex $flop_late end] $median $aim]

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Read the constraints again so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(GTR_FLOW_SDC)
estimate_parasitics -placement

# Repair against the tree
repair_timing_helper
detailed_placement

# Repair the reset paths of the shift mode
# In test mode the reset synchronizers pass each reset pin straight to every
# synchronous reset, under the same bound as in the functional mode.
# The flow's constraints hold test_mode at 0 and never time those paths, so
# the shift mode's constraints are read for one setup repair, then replaced.
read_sdc [file dirname $::env(GTR_FLOW_SDC)]/shift.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SHIFT_SETUP_MARGIN) -few_cells -skip_size_down
read_sdc $::env(GTR_FLOW_SDC)
estimate_parasitics -placement

# Take back the sizes that the paths no longer need
source [file join [file dirname [info script]] downsize.tcl]
read_sdc $::env(GTR_FLOW_SDC)
estimate_parasitics -placement
detailed_placement
check_placement -verbose
