# Spare cells for metal-only changes

# Spares are placed after detailed placement and before the clock tree, in
# free gaps of the rows, so that no existing cell moves. Every spare is named
# spare_g<NN>_*, and the later steps that resize, swap or remove cells skip
# that prefix. A group holds the gates that fixes to the block's flags,
# enables and registers need, one scan flop on core_clk and its own tie
# cells. The groups nearest the noc_clk registers hold a second scan flop,
# on noc_clk (spare_g<NN>_nocflop).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every register must lie within 20 um of a group with a flop on its clock,
# checked here at 18 um
set spare_reach 18.0
set spare_area_limit 2.0

# Group mix: kind, LVT master, count, tie net of its inputs
# Inputs of NOR-type gates go high and all others low, so that every output
# sits at a known level and each tie cell drives about half of the inputs.
set spare_mix {
  flop  SDFHx1  1 lo
  xor2  XOR2x1  1 lo
  nand3 NAND3x1 1 lo
  nor3  NOR3x1  1 hi
  aoi22 AOI22x1 1 lo
  oai22 OAI22x1 1 hi
  aoi21 AOI21x1 2 lo
  oai21 OAI21x1 1 hi
  nand2 NAND2x1 2 lo
  nor2  NOR2x1  2 hi
  and2  AND2x2  1 lo
  or2   OR2x2   1 hi
  buf   BUFx2   1 lo
  inv   INVx1   2 lo
  tielo TIELOx1 1 -
  tiehi TIEHIx1 1 -
}

# Check the masters
# SDF* is on the flow's dont-use list, which bars the tools from choosing it;
# the spare flop is placed by name, which the list allows.
set dont_use_patterns [split $::env(DONT_USE_CELLS)]
foreach {kind cell count tie} $spare_mix {
  set name ${cell}_ASAP7_75t_L
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    error "spares: $name is not in the platform LEF"
  }
  set masters($kind) $master
  foreach pattern $dont_use_patterns {
    if { [string match $pattern $name] && $kind != "flop" } {
      error "spares: $name is on the dont-use list ($pattern)"
    }
  }
}

# Read the rows, indexed by their lower edge
set rows [list]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr { [$box yMax] - [$box yMin] }]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_base [tcl::mathfunc::min {*}[lmap entry $rows { lindex $entry 2 }]]
set rows_at [dict create]
set index 0
foreach entry $rows {
  dict lappend rows_at [expr { ([lindex $entry 2] - $row_base) / $row_height }] $index
  set used($index) [list]
  incr index
}
puts "spares: [llength $rows] row segments, row height [expr { $row_height / double($dbu) }] um"

# Mark each row segment with the region whose box holds it
set row_region [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set index 0
    foreach entry $rows {
      lassign $entry row x0 y0 x1 y1
      if { $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax] } {
        dict set row_region $index $region
      }
      incr index
    }
  }
}

# Mark the sites that placed cells and hard blockages take
proc spare_occupy { x0 y0 x1 y1 } {
  global rows rows_at row_base row_height used
  set first [expr { int(floor(($y0 - $row_base) / double($row_height))) }]
  set last [expr { int(ceil(($y1 - $row_base) / double($row_height))) - 1 }]
  for { set level $first } { $level <= $last } { incr level } {
    if { ![dict exists $rows_at $level] } {
      continue
    }
    foreach index [dict get $rows_at $level] {
      lassign [lindex $rows $index] row row_x0 row_y0 row_x1
      if { $x0 < $row_x1 && $x1 > $row_x0 } {
        lappend used($index) [list $x0 $x1]
      }
    }
  }
}

set macro_boxes [list]
set flops [list]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif { [regexp {^(SDF|DFF)} [$master getName]] } {
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "spares: [llength $flops] registers, [llength $macro_boxes] macros"

# Find the free spot nearest a point for a cell of the given width
# Only rows of the given region are searched, or rows of no region. The
# search window grows until a gap fits.
proc spare_spot { x y width region } {
  global rows used row_region dbu
  for { set window [expr { 4 * $dbu }] } { $window <= 64 * $dbu } { set window [expr { 2 * $window }] } {
    set best ""
    set best_cost Inf
    set index 0
    foreach entry $rows {
      lassign $entry row x0 y0 x1 y1 site
      set row_y [expr { ($y0 + $y1) / 2.0 }]
      set in_region [expr { [dict exists $row_region $index] ? [dict get $row_region $index] : "" }]
      if { abs($row_y - $y) > $window || $x1 < $x - 2 * $window || $x0 > $x + 2 * $window || $in_region != $region } {
        incr index
        continue
      }
      set gap_start $x0
      foreach span [concat [lsort -integer -index 0 $used($index)] [list [list $x1 $x1]]] {
        lassign $span span_x0 span_x1
        set gap_end [expr { min($span_x0, $x1) }]
        if { $gap_end - $gap_start >= $width } {
          set left [expr { round($x - $width / 2.0) }]
          set left [expr { max($gap_start, min($left, $gap_end - $width)) }]
          set left [expr { $x0 + int(ceil(($left - $x0) / double($site))) * $site }]
          if { $left + $width > $gap_end } {
            set left [expr { $left - $site }]
          }
          if { $left >= $gap_start } {
            set cost [expr { hypot($left + $width / 2.0 - $x, $row_y - $y) }]
            if { $cost < $best_cost } {
              set best_cost $cost
              set best [list $index $left $y0]
            }
          }
        }
        set gap_start [expr { max($gap_start, $span_x1) }]
      }
      incr index
    }
    if { $best != "" } {
      return $best
    }
  }
  return ""
}

# Find the registers that a clock port reaches
# The walk goes through clock gates, buffers and inverters, so that it also
# finds the registers behind a clock gate.
proc clock_registers { port } {
  global block
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "spares: no clock port $port"
  }
  set found [list]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if { [regexp {^(SDF|DFF)} $cell] && $pin == "CLK" } {
        lappend found $inst
      } elseif { ([regexp {^ICG} $cell] && $pin == "CLK") || ([regexp {^(BUF|INV)} $cell] && $pin == "A") } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Sort the registers by clock
set clock_ports {core_clk noc_clk}
foreach port $clock_ports {
  set clock_nets($port) [[$block findBTerm $port] getNet]
  set register_count($port) 0
  foreach inst [clock_registers $port] {
    dict set register_clock [$inst getName] $port
    incr register_count($port)
  }
  if { $register_count($port) == 0 } {
    error "spares: no register on $port"
  }
}
set unclocked [list]
foreach flop $flops {
  if { ![dict exists $register_clock [[lindex $flop 0] getName]] } {
    lappend unclocked [[lindex $flop 0] getName]
  }
}
if { [llength $unclocked] > 0 } {
  error "spares: [llength $unclocked] registers on neither clock, such as [lrange $unclocked 0 2]"
}
puts "spares: [join [lmap port $clock_ports { format "%d registers on %s" $register_count($port) $port }] {, }]"

# Place and connect one spare cell near a point
set supply(VDD) [$block findNet VDD]
set supply(VSS) [$block findNet VSS]
set spare_area 0.0
set spare_cells 0

proc spare_cell { name kind master x y region tie_net clock_net } {
  global block dbu rows used supply spare_area spare_cells
  set spot [spare_spot $x $y [$master getWidth] $region]
  if { $spot == "" } {
    error "spares: no room for $name near ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"
  }
  lassign $spot index left bottom
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [lindex [lindex $rows $index] 6]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  lappend used($index) [list $left [expr { $left + [$master getWidth] }]]
  if { $region != "" } {
    $region addInst $inst
  }
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect $supply($pin)
  }

  # Tie the inputs and put a flop's clock on its clock net
  # A flop is left free of dont_touch, because the clock tree builder stops
  # on a dont_touch register (ODB-0370). It stays off the scan chains, which
  # were stitched and balanced before the spares exist and which the scan
  # shift test reads from the chain list; a flop that holds a constant has
  # nothing to test. ASAP7 scan flops have no reset, so a change that uses
  # one builds a synchronous reset on D from a spare AND2 and its domain's
  # synchronized reset, as the RTL does.
  foreach term [$inst getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    if { [[$term getMTerm] getName] == "CLK" } {
      $term connect $clock_net
    } else {
      $term connect $tie_net
    }
  }
  switch $kind {
    tielo { [$inst findITerm L] connect $tie_net }
    tiehi { [$inst findITerm H] connect $tie_net }
  }
  if { ![string match *flop $kind] } {
    $inst setDoNotTouch 1
  }
  set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr spare_cells
  return $inst
}

# Place and connect one group around a point
# A group's centre is the mean of its cells' centres, and a group records
# the clocks of the spare flops that it holds.
set groups [list]

proc add_to_centre { index inst } {
  global groups
  set box [$inst getBBox]
  lassign [lindex $groups $index] prefix x y cells
  set x [expr { ($x * $cells + ([$box xMin] + [$box xMax]) / 2.0) / ($cells + 1) }]
  set y [expr { ($y * $cells + ([$box yMin] + [$box yMax]) / 2.0) / ($cells + 1) }]
  lset groups $index [lreplace [lindex $groups $index] 1 3 $x $y [expr { $cells + 1 }]]
}

proc spare_group { x y region } {
  global block groups spare_mix masters clock_nets
  set index [llength $groups]
  set prefix [format "spare_g%02d" $index]
  set tie_net(lo) [odb::dbNet_create $block ${prefix}_lo]
  set tie_net(hi) [odb::dbNet_create $block ${prefix}_hi]
  lappend groups [list $prefix 0.0 0.0 0 $region core_clk]
  foreach {kind cell count tie} $spare_mix {
    for { set copy 0 } { $copy < $count } { incr copy } {
      set name [expr { $count > 1 ? "${prefix}_${kind}_$copy" : "${prefix}_$kind" }]
      set net [expr { $tie == "-" ? $tie_net([string range $kind 3 end]) : $tie_net($tie) }]
      set inst [spare_cell $name $kind $masters($kind) $x $y $region $net $clock_nets(core_clk)]
      add_to_centre $index $inst
    }
  }
  $tie_net(lo) setDoNotTouch 1
  $tie_net(hi) setDoNotTouch 1
}

# Add a noc_clk flop to a group, at its centre
# The tree for noc_clk is built after the spares, so it reaches the flop.
proc spare_noc_flop { index } {
  global block groups masters clock_nets
  lassign [lindex $groups $index] prefix x y cells region clocks
  if { "noc_clk" in $clocks } {
    return
  }
  set tie_net [$block findNet ${prefix}_lo]
  $tie_net setDoNotTouch 0
  set inst [spare_cell ${prefix}_nocflop nocflop $masters(flop) $x $y $region $tie_net $clock_nets(noc_clk)]
  $tie_net setDoNotTouch 1
  add_to_centre $index $inst
  lset groups $index 5 [concat $clocks noc_clk]
}

# Lay group centres on a grid over the core
# The pitch keeps the far corner of each grid cell within reach of its centre.
# Points over a macro are skipped.
set core [$block getCoreArea]
set reach [expr { $spare_reach * $dbu }]
set columns [expr { int(ceil([$core dx] / ($reach * sqrt(2.0)))) }]
set lines [expr { int(ceil([$core dy] / ($reach * sqrt(2.0)))) }]
set pitch_x [expr { [$core dx] / double($columns) }]
set pitch_y [expr { [$core dy] / double($lines) }]
set skipped 0
for { set line 0 } { $line < $lines } { incr line } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + ($column + 0.5) * $pitch_x }]
    set y [expr { [$core yMin] + ($line + 0.5) * $pitch_y }]
    set over_macro 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set over_macro 1
      }
    }
    if { $over_macro } {
      incr skipped
      continue
    }
    set region ""
    foreach candidate [$block getRegions] {
      foreach box [$candidate getBoundaries] {
        if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          set region $candidate
        }
      }
    }
    spare_group $x $y $region
  }
}
puts [format "spares: grid of %d x %d at %.1f x %.1f um, %d groups, %d points over macros skipped" \
  $columns $lines [expr { $pitch_x / $dbu }] [expr { $pitch_y / $dbu }] [llength $groups] $skipped]

# Find each register's nearest group, and its nearest group with a flop on its clock
proc nearest_groups { x y clock } {
  global groups
  set any -1
  set any_distance Inf
  set own -1
  set own_distance Inf
  set index 0
  foreach group $groups {
    lassign $group prefix group_x group_y cells region clocks
    set distance [expr { hypot($x - $group_x, $y - $group_y) }]
    if { $distance < $any_distance } {
      set any $index
      set any_distance $distance
    }
    if { $clock in $clocks && $distance < $own_distance } {
      set own $index
      set own_distance $distance
    }
    incr index
  }
  return [list $any $own $own_distance]
}

# Give noc_clk flops to the groups nearest the noc_clk registers, and add groups at registers out of reach
# Each round first gives a noc_clk flop to every group that is the nearest
# to a noc_clk register and has none, then puts a group at the register
# farthest from a group with a flop on its clock, in the register's region
# if it has one, until nothing changes. A flop moves its group's centre a
# little, so the distances are taken again in every round.
set round 0
while { 1 } {
  incr round
  set added [list]
  foreach flop $flops {
    lassign $flop inst x y
    if { [dict get $register_clock [$inst getName]] != "noc_clk" } {
      continue
    }
    set index [lindex [nearest_groups $x $y noc_clk] 0]
    if { "noc_clk" ni [lindex [lindex $groups $index] 5] } {
      spare_noc_flop $index
      lappend added [lindex [lindex $groups $index] 0]
    }
  }
  if { [llength $added] > 0 } {
    puts "spares: round $round, noc_clk flops added to [llength $added] groups: $added"
  }

  foreach port $clock_ports {
    set farthest($port) [list 0.0 ""]
  }
  foreach flop $flops {
    lassign $flop inst x y
    set clock [dict get $register_clock [$inst getName]]
    set distance [lindex [nearest_groups $x $y $clock] 2]
    if { $distance > [lindex $farthest($clock) 0] } {
      set farthest($clock) [list $distance $flop]
    }
  }
  set worst ""
  foreach port $clock_ports {
    if { [lindex $farthest($port) 0] > $reach && ($worst == "" || [lindex $farthest($port) 0] > [lindex $farthest($worst) 0]) } {
      set worst $port
    }
  }
  if { $worst == "" } {
    if { [llength $added] == 0 } {
      break
    }
    continue
  }
  lassign $farthest($worst) distance flop
  lassign $flop inst x y
  set region [$inst getRegion]
  spare_group $x $y [expr { $region == "NULL" ? "" : $region }]
  if { $worst == "noc_clk" } {
    spare_noc_flop [expr { [llength $groups] - 1 }]
  }
  puts [format "spares: added %s at %s register %s, %.1f um from the nearest group with a flop on it" \
    [lindex [lindex $groups end] 0] $worst [$inst getName] [expr { $distance / $dbu }]]
}

# Check the placement of the spares against the rows and every other cell
if { [catch { check_placement -verbose } message] } {
  error "spares: illegal placement after the spares went in ($message)"
}

# Sum the standard-cell area without the spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match spare_* [$inst getName]] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
set share [expr { 100.0 * $spare_area / $cell_area }]
set noc_groups [llength [lsearch -all -index 5 $groups *noc_clk*]]
puts [format "spares: %d groups, %d of them with a noc_clk flop, %d cells, %.1f um2 (%.2f%% of cell area)" \
  [llength $groups] $noc_groups $spare_cells $spare_area $share]
foreach port $clock_ports {
  lassign $farthest($port) distance flop
  puts [format "spares: farthest %s register %s is %.1f um from its nearest group with a %s flop" \
    $port [[lindex $flop 0] getName] [expr { $distance / $dbu }] $port]
}
if { $share > $spare_area_limit } {
  error [format "spares: spare area is %.2f%% of the cell area, over %.1f%%" $share $spare_area_limit]
}
