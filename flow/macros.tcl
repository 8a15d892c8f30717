# Descriptor cache macros

set tag_master fakeram7_256x34
set way_master fakeram_256x64
set pin_channel 6.0
set bank_channel 12.0
set macro_gap 1.0
set halo 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# Find the twelve macros by master and by bank and way in their names
# Separators may be '.' or '/', and brackets may be escaped or flattened to '_'.
set macros [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ "" / .} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { ![regexp {(?:^|\.)u_core\.g_bank(?:\[|_)(\d+)(?:\]|_)?\.u_bank\.u_(tag|way0|way1)_ram\.u_macro$} \
      $name -> bank role] } {
    error "macros: $name ($master) is not a bank macro"
  }
  set expected [expr { $role == "tag" ? $tag_master : $way_master }]
  if { $master != $expected } {
    error "macros: $name is $master, expected $expected"
  }
  if { [dict exists $macros $bank,$role] } {
    error "macros: two macros for bank $bank $role"
  }
  dict set macros $bank,$role $inst
}
foreach bank {0 1 2 3} {
  foreach role {tag way0 way1} {
    if { ![dict exists $macros $bank,$role] } {
      error "macros: bank $bank has no $role macro"
    }
  }
}
if { [dict size $macros] != 12 } {
  error "macros: found [dict size $macros] bank macros, expected 12"
}

# Read the macro sizes and the grids that macros snap to
set tag_width [expr { [[[dict get $macros 0,tag] getMaster] getWidth] / double($dbu) }]
set way_width [expr { [[[dict get $macros 0,way0] getMaster] getWidth] / double($dbu) }]
set macro_height [expr { [[[dict get $macros 0,way0] getMaster] getHeight] / double($dbu) }]
set tech [ord::get_db_tech]
set m4_pitch [expr { [[$tech findLayer M4] getPitch] / double($dbu) }]
set m5_pitch [expr { [[$tech findLayer M5] getPitch] / double($dbu) }]
set bank_width [expr { $pin_channel + $tag_width + $macro_gap + $way_width + $bank_channel + $way_width }]
if { 2 * $bank_width > $core_ux - $core_lx } {
  error "macros: two banks ($bank_width um each) do not fit in [expr { $core_ux - $core_lx }] um"
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

# Lay out one bank from its west edge
# Macro edges stay on M5 tracks, so the pins that face west can be reached
# from above as well as along M4. A gap of one halo between the tag macro and
# way 0 keeps their obstructions apart.
proc bank_columns { west_edge } {
  upvar 1 pin_channel pin_channel bank_channel bank_channel macro_gap macro_gap \
    tag_width tag_width way_width way_width m5_pitch m5_pitch
  set tag_x [snap_up [expr { $west_edge + $pin_channel }] $m5_pitch]
  set way0_x [snap_up [expr { $tag_x + $tag_width + $macro_gap }] $m5_pitch]
  set way1_x [snap_up [expr { $way0_x + $way_width + $bank_channel }] $m5_pitch]
  return [list $tag_x $way0_x $way1_x]
}

# Place banks 0 and 2 from the west edge and banks 1 and 3 flush with the east edge
set west_columns [bank_columns $core_lx]
set east_start [snap_down [expr { $core_ux - $bank_width }] $m5_pitch]
set east_columns [bank_columns $east_start]
if { [lindex $east_columns 2] + $way_width > $core_ux + 1e-6 } {
  set east_columns [bank_columns [expr { $east_start - $m5_pitch }]]
}

set north_y [snap_down [expr { $core_uy - $macro_height }] $m4_pitch]
set south_y [snap_up $core_ly $m4_pitch]
if { abs($north_y + $macro_height - $core_uy) > 1e-6 || abs($south_y - $core_ly) > 1e-6 } {
  puts "macros: warning: macro rows are not flush with the core (north $north_y, south $south_y)"
}

set placements [list]
foreach {bank columns y} [list 0 $west_columns $north_y 1 $east_columns $north_y \
  2 $west_columns $south_y 3 $east_columns $south_y] {
  lassign $columns tag_x way0_x way1_x
  lappend placements [list $bank tag $tag_x $y R0] [list $bank way0 $way0_x $y MY] \
    [list $bank way1 $way1_x $y R0]
}

# Place and fix each macro
foreach placement $placements {
  lassign $placement bank role x y orientation
  set inst [dict get $macros $bank,$role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d %-4s %-16s %8.3f %8.3f %s" $bank $role [[$inst getMaster] getName] $x $y $orientation]
}

# Give every macro its halo
# The rows are cut by the same distance when the taps go in, so no cell
# comes closer to a macro edge.
foreach placement $placements {
  lassign $placement bank role
  set inst [dict get $macros $bank,$role]
  set margin [expr { round($halo * $dbu) }]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# Keep the placer out of the tag pin channels
# Each carries the 79 pins of one tag macro. The blockage is soft, so the
# legalizer may still put hold and repair buffers for those pins there.
foreach bank {0 1 2 3} {
  set box [[dict get $macros $bank,tag] getBBox]
  set channel_ux [expr { [$box xMin] / double($dbu) }]
  create_blockage -soft -region [list [expr { $channel_ux - $pin_channel }] [expr { [$box yMin] / double($dbu) }] \
    $channel_ux [expr { [$box yMax] / double($dbu) }]]
}

# Pull each bank's flops into its bank channel
# The read capture flops take the macro outputs at the edge after the read,
# and the bank check flops (tag compare, way select, syndrome) take them an
# edge later. An inclusive region keeps both beside the macros, with the
# logic between them; other cells may enter it too. The capture flops are
# found by their D pins on rd_out and the others by the bank's instance
# path. A density cap would not serve here, because the legalizer takes a
# partial blockage as a full one.
proc capture_flops { macro } {
  set flops [list]
  foreach iterm [$macro getITerms] {
    if { ![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
      set next [list]
      foreach net $nets {
        foreach load [$net getITerms] {
          if { [$load isOutputSignal] || [$load getInst] == $macro } {
            continue
          }
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if { [regexp {^(SDF|DFF)} $master] && [[$load getMTerm] getName] == "D" } {
            lappend flops $inst
          } elseif { [regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] != "NULL" } {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $flops
}

set bank_flops [dict create]
set bank_paths [dict create]
foreach bank {0 1 2 3} {
  set tag_name [string map {\\ "" / .} [[dict get $macros $bank,tag] getName]]
  dict set bank_paths $bank [string range $tag_name 0 end-[string length "u_tag_ram.u_macro"]]
  set flops [list]
  foreach role {tag way0 way1} {
    lappend flops {*}[capture_flops [dict get $macros $bank,$role]]
  }
  dict set bank_flops $bank $flops
}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set name [string map {\\ "" / .} [$inst getName]]
  dict for {bank path} $bank_paths {
    if { [string first $path $name] == 0 } {
      dict lappend bank_flops $bank $inst
    }
  }
}

foreach bank {0 1 2 3} {
  set way0_box [[dict get $macros $bank,way0] getBBox]
  set way1_box [[dict get $macros $bank,way1] getBBox]
  set margin [expr { round($halo * $dbu) }]
  set region [odb::dbRegion_create $block "bank${bank}_channel"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { [$way0_box xMax] + $margin }] [$way0_box yMin] \
    [expr { [$way1_box xMin] - $margin }] [$way0_box yMax]
  set flops [lsort -unique [dict get $bank_flops $bank]]
  foreach flop $flops {
    $region addInst $flop
  }
  puts "macros: bank $bank channel holds [llength $flops] flops of [dict get $bank_paths $bank]"
}

# Place the pins that waited for the macros
# An outline whose pins sit in the gaps between the banks has none yet.
set unplaced_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    incr unplaced_pins
  }
}
if { $unplaced_pins > 0 } {
  puts "macros: $unplaced_pins pins are not placed yet"
  source $::env(IO_CONSTRAINTS)
}
