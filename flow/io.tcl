# Pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Order the ports along each edge
# Buses go in bit order after their valid and ready. The west and east edges
# hold pins only beside the band between the macro rows, because the macros
# block M4. On the south edge each chain's scan_in and scan_out sit together,
# chains 0 to 6 west of the migration port and 7 to 15 east of it.
proc bus { prefix width } {
  set names [list]
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$prefix\[$bit\]"
  }
  return $names
}

proc scan_pairs { first last } {
  set names [list]
  for { set chain $first } { $chain <= $last } { incr chain } {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set edges [dict create \
  west [concat core_rst_n m2s_req_valid m2s_req_ready [bus m2s_req_data 96]] \
  east [concat far_req_valid far_req_ready [bus far_req_data 96] \
    near_req_valid near_req_ready [bus near_req_data 96]] \
  north [concat noc_rst_n noc_rsp_valid noc_rsp_ready [bus noc_rsp_data 128] \
    noc_req_valid noc_req_ready [bus noc_req_data 64]] \
  south [concat [scan_pairs 0 6] test_mode mig_cmd_valid mig_cmd_ready [bus mig_cmd_data 32] \
    mig_done_valid [bus mig_done_slot 3] scan_en [scan_pairs 7 15]]]
set clocks [dict create west core_clk north noc_clk]

# Check that the plan names every signal port once
set planned [concat {*}[dict values $edges] {*}[dict values $clocks]]
if { [llength [lsort -unique $planned]] != [llength $planned] } {
  error "io: a port is planned twice"
}
set ports [list]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
foreach name $ports {
  if { [lsearch -exact $planned $name] < 0 } {
    error "io: port $name has no place in the pin plan"
  }
}
foreach name $planned {
  if { [lsearch -exact $ports $name] < 0 } {
    error "io: the pin plan names $name, which the design lacks"
  }
}

# Find the span of the macro rows
set macro_height 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_height [expr { max($macro_height, [[$inst getMaster] getHeight]) }]
  }
}
set edge_keep_out [expr { round(2.0 * $dbu) }]
set spans [dict create \
  west [list [expr { [$core yMin] + $macro_height + $edge_keep_out }] [expr { [$core yMax] - $macro_height - $edge_keep_out }]] \
  north [list [expr { [$core xMin] + $edge_keep_out }] [expr { [$core xMax] - $edge_keep_out }]]]
dict set spans east [dict get $spans west]
dict set spans south [dict get $spans north]

# Alternate two layers along each edge
set layers [dict create west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}]
set clock_layers [dict create west M4 north M7]

proc nearest_track { block layer_name coordinate } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $coordinate) < abs($best - $coordinate) } {
      set best $track
    }
  }
  return $best
}

# Spread the pins of each edge evenly, the clock at the middle
# Each pin is given on the die edge and the tool moves its centre half a pin
# length inside, which it would report for every pin.
suppress_message PPL 70
dict for {edge names} $edges {
  lassign [dict get $spans $edge] low high
  set count [llength $names]
  set step [expr { double($high - $low) / $count }]
  set middle [expr { ($low + $high) / 2.0 }]
  set index 0
  foreach name $names {
    set along [expr { $low + ($index + 0.5) * $step }]
    if { [dict exists $clocks $edge] && abs($along - $middle) < $step } {
      set along [expr { $along < $middle ? $middle - $step : $middle + $step }]
    }
    set layer [lindex [dict get $layers $edge] [expr { $index % 2 }]]
    set along [nearest_track $block $layer [expr { round($along) }]]
    switch $edge {
      west { set location [list [$die xMin] $along] }
      east { set location [list [$die xMax] $along] }
      south { set location [list $along [$die yMin]] }
      north { set location [list $along [$die yMax]] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
    incr index
  }
  puts [format "io: %-5s %3d pins, %.2f um apart, %s" $edge $count [expr { $step / $dbu }] [dict get $layers $edge]]
}

dict for {edge name} $clocks {
  set layer [dict get $clock_layers $edge]
  lassign [dict get $spans $edge] low high
  set along [nearest_track $block $layer [expr { ($low + $high) / 2 }]]
  if { $edge == "west" } {
    set location [list [$die xMin] $along]
  } else {
    set location [list $along [$die yMax]]
  }
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  puts "io: $name on $layer at the middle of the $edge edge"
}
unsuppress_message PPL 70

# Write the pin order
# Each edge is listed from its low end (south or west) up. The pins are
# fixed, so no later step moves them.
set rows [list]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list [list west [expr { $x - [$die xMin] }] $y] [list east [expr { [$die xMax] - $x }] $y] \
    [list south [expr { $y - [$die yMin] }] $x] [list north [expr { [$die yMax] - $y }] $x]]
  lassign [lindex [lsort -integer -index 1 $distances] 0] edge distance position
  lappend rows [list $edge $position [[$box getTechLayer] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [$bterm getName]]
}
set order_file $::env(RESULTS_DIR)/pin_order.txt
set stream [open $order_file w]
puts $stream "# edge layer x_um y_um port"
foreach edge {west north east south} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position layer x y name
    puts $stream [format "%-5s %-2s %9.3f %9.3f %s" $edge $layer $x $y $name]
  }
}
close $stream
puts "io: wrote the order of [llength $rows] pins to $order_file"
