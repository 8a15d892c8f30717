# Pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the ports of each group in their order
# NAME[A:B] in the group table stands for the bits A to B of a bus.
set groups [dict create]
set table [open $::env(PIN_GROUPS)]
while { [gets $table line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set group [lindex $words 0]
  foreach word [lrange $words 1 end] {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> prefix first last] && $first <= $last } {
      for { set bit $first } { $bit <= $last } { incr bit } {
        dict lappend groups $group "$prefix\[$bit\]"
      }
    } elseif { [regexp {^\w+(\[\d+\])?$} $word] } {
      dict lappend groups $group $word
    } else {
      error "io: unreadable port '$word' in $::env(PIN_GROUPS)"
    }
  }
}
close $table

# Read the outline's edges from the outline table
# A pins row gives a group's edge and span, a clock row a clock port's edge.
set outline $::env(OUTLINE)
set edges [dict create]
set edge_spans [dict create]
set clocks [dict create]
set table [open $::env(OUTLINE_TABLE)]
while { [gets $table line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] || [lindex $line 0] != $outline } {
    continue
  }
  switch [lindex $line 1] {
    pins {
      lassign [lrange $line 2 end] group edge span
      if { ![dict exists $groups $group] || $edge ni {west east north south} || $span ni {band core gap} } {
        error "io: outline $outline: bad pins row: $line"
      }
      if { [dict exists $edges $edge] } {
        error "io: outline $outline puts two groups on the $edge edge"
      }
      dict set edges $edge [dict get $groups $group]
      dict set edge_spans $edge $span
    }
    clock {
      lassign [lrange $line 2 end] name edge
      dict set clocks $edge $name
    }
  }
}
close $table
if { [dict size $edges] != 4 } {
  error "io: outline $outline has pins rows for [dict size $edges] edges, expected 4"
}
dict for {edge name} $clocks {
  if { ![dict exists $edges $edge] } {
    error "io: outline $outline puts $name on the $edge edge, which has no pins row"
  }
}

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

# Wait for the macros where a span is a gap between them
# The floorplan step places the pins before the macros. The macro placement
# then runs this script again, once the gaps are known.
set macros_placed 1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isPlaced] } {
    set macros_placed 0
  }
}
if { !$macros_placed && "gap" in [dict values $edge_spans] } {
  puts "io: outline $outline takes pin spans from the macro rows, so the pins wait for the macro placement"
  return
}

# Find each edge's span
# The west and east edges hold pins only beside the band between the macro
# rows, because the macros block M4. A row is one macro tall, or two where
# each bank stacks two halves. A north or south span is the whole edge,
# or the widest gap between the macros along it.
set macro_height 0
set macro_boxes [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_height [expr { max($macro_height, [[$inst getMaster] getHeight]) }]
    lappend macro_boxes [$inst getBBox]
  }
}
set halves [expr { [info exists ::env(BANK_HALVES)] ? $::env(BANK_HALVES) : 1 }]
set stack_height [expr { $halves * $macro_height }]
set edge_keep_out [expr { round(2.0 * $dbu) }]

proc macro_gap { edge } {
  upvar 1 core core macro_boxes macro_boxes stack_height stack_height
  set row [list]
  foreach box $macro_boxes {
    if { ($edge == "north" && [$box yMax] > [$core yMax] - $stack_height / 2) ||
         ($edge == "south" && [$box yMin] < [$core yMin] + $stack_height / 2) } {
      lappend row [list [$box xMin] [$box xMax]]
    }
  }
  set row [lsort -integer -index 0 $row]
  set best [list 0 0]
  for { set index 1 } { $index < [llength $row] } { incr index } {
    set low [lindex $row [expr { $index - 1 }] 1]
    set high [lindex $row $index 0]
    if { $high - $low > [lindex $best 1] - [lindex $best 0] } {
      set best [list $low $high]
    }
  }
  if { [lindex $best 1] <= [lindex $best 0] } {
    error "io: no gap between the macros along the $edge edge"
  }
  return $best
}

set spans [dict create]
dict for {edge span} $edge_spans {
  if { $span == "band" } {
    if { $edge ni {west east} } {
      error "io: the band lies beside the west and east edges, not the $edge edge"
    }
    dict set spans $edge [list [expr { [$core yMin] + $stack_height + $edge_keep_out }] \
      [expr { [$core yMax] - $stack_height - $edge_keep_out }]]
  } elseif { $span == "core" && $edge in {north south} } {
    dict set spans $edge [list [expr { [$core xMin] + $edge_keep_out }] [expr { [$core xMax] - $edge_keep_out }]]
  } elseif { $span == "core" } {
    dict set spans $edge [list [expr { [$core yMin] + $edge_keep_out }] [expr { [$core yMax] - $edge_keep_out }]]
  } else {
    if { $edge ni {north south} } {
      error "io: a gap between macros is taken along the north or south edge, not the $edge edge"
    }
    lassign [macro_gap $edge] low high
    dict set spans $edge [list [expr { $low + $edge_keep_out }] [expr { $high - $edge_keep_out }]]
  }
}

# Alternate two layers along each edge
set layers [dict create west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}]
set clock_layers [dict create west M4 east M4 north M7 south M7]

proc nearest_track { block layer_name coordinate { beyond "" } } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  if { $beyond ne "" } {
    set tracks [lmap track $tracks { if { $track <= $beyond } continue; set track }]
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

    # Keep the group order beside the clock
    # With an odd count the middle pin steps out of the clock's way onto the
    # next pin's place, and the two layers' tracks can then swap the pair.
    if { $index > 0 && $along <= $previous } {
      set along [nearest_track $block $layer $previous $previous]
    }
    set previous $along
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
  switch $edge {
    west { set location [list [$die xMin] $along] }
    east { set location [list [$die xMax] $along] }
    south { set location [list $along [$die yMin]] }
    north { set location [list $along [$die yMax]] }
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
