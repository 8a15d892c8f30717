# Descriptor cache macros

set way_master fakeram_256x64
set pin_channel 6.0
set bank_channel 12.0
set macro_gap 1.0
set halo 1.0

# A bank has a low half, or a low and a high half with 512 sets, whose tag
# word is two bits narrower
set halves [expr { [info exists ::env(BANK_HALVES)] ? $::env(BANK_HALVES) : 1 }]
if { $halves ni {1 2} } {
  error "macros: a bank has 1 or 2 halves, not $halves"
}
set half_names [lrange {low high} 0 [expr { $halves - 1 }]]
set tag_master [expr { $halves == 2 ? "fakeram7_256x32" : "fakeram7_256x34" }]
set macro_count [expr { 12 * $halves }]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# Find the bank macros by master and by bank, half and way in their names
# Separators may be '.' or '/', and brackets may be escaped or flattened to '_'.
# The tag macro of the low half sits in a generate scope named after its
# width (g_tag34 or g_tag32), or in none before release 1.6, and the high
# half's macros in g_high.
set macros [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ "" / .} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { ![regexp {(?:^|\.)u_core\.g_bank(?:\[|_)(\d+)(?:\]|_)?\.u_bank\.(g_high\.)?(g_tag3[24]\.)?u_(tag|way0|way1)_ram\.u_macro$} \
      $name -> bank high tag_scope role] ||
      ($tag_scope != "" && ($role != "tag" || $high != "")) } {
    error "macros: $name ($master) is not a bank macro"
  }
  set half [expr { $high == "" ? "low" : "high" }]
  if { $half ni $half_names } {
    error "macros: $name is a high half macro, but the banks of outline $::env(OUTLINE) have one half"
  }
  set expected [expr { $role == "tag" ? $tag_master : $way_master }]
  if { $master != $expected } {
    error "macros: $name is $master, expected $expected"
  }
  if { [dict exists $macros $bank,$half,$role] } {
    error "macros: two macros for bank $bank $half $role"
  }
  dict set macros $bank,$half,$role $inst
}
foreach bank {0 1 2 3} {
  foreach half $half_names {
    foreach role {tag way0 way1} {
      if { ![dict exists $macros $bank,$half,$role] } {
        error "macros: bank $bank has no $half $role macro"
      }
    }
  }
}
if { [dict size $macros] != $macro_count } {
  error "macros: found [dict size $macros] bank macros, expected $macro_count"
}

# Read the macro sizes and the grids that macros snap to
set tag_width [expr { [[[dict get $macros 0,low,tag] getMaster] getWidth] / double($dbu) }]
set way_width [expr { [[[dict get $macros 0,low,way0] getMaster] getWidth] / double($dbu) }]
set macro_height [expr { [[[dict get $macros 0,low,way0] getMaster] getHeight] / double($dbu) }]
set tech [ord::get_db_tech]
set m4_pitch [expr { [[$tech findLayer M4] getPitch] / double($dbu) }]
set m5_pitch [expr { [[$tech findLayer M5] getPitch] / double($dbu) }]
set bank_width [expr { $pin_channel + $tag_width + $macro_gap + $way_width + $bank_channel + $way_width }]
if { 2 * $bank_width > $core_ux - $core_lx } {
  error "macros: two banks ($bank_width um each) do not fit in [expr { $core_ux - $core_lx }] um"
}
if { 2 * $halves * $macro_height > $core_uy - $core_ly } {
  error "macros: two rows of $halves halves ([expr { $halves * $macro_height }] um each) do not fit in [expr { $core_uy - $core_ly }] um"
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

# Stack a bank's halves with the high half at the core edge
# The bank channel and the tag pin channel run the bank's full height, and
# the two halves' read data pins face the same stretch of the bank channel.
# Abutting halves put the end pins of their M4 pin columns within the
# spacing rule of each other, where the router left shorts, so the halves
# stand one row and track step apart.
set half_gap [expr { [info exists ::env(BANK_HALF_GAP)] ? $::env(BANK_HALF_GAP) : 0.0 }]
set half_rows [dict create]
set inward [expr { $halves - 1 }]
foreach half $half_names {
  set offset [expr { $inward * ($macro_height + $half_gap) }]
  dict set half_rows north,$half [snap_down [expr { $north_y - $offset }] $m4_pitch]
  dict set half_rows south,$half [snap_up [expr { $south_y + $offset }] $m4_pitch]
  incr inward -1
}

set placements [list]
foreach {bank columns row} [list 0 $west_columns north 1 $east_columns north \
  2 $west_columns south 3 $east_columns south] {
  lassign $columns tag_x way0_x way1_x
  foreach half $half_names {
    set y [dict get $half_rows $row,$half]
    lappend placements [list $bank $half tag $tag_x $y R0] [list $bank $half way0 $way0_x $y MY] \
      [list $bank $half way1 $way1_x $y R0]
  }
}

# Place and fix each macro
foreach placement $placements {
  lassign $placement bank half role x y orientation
  set inst [dict get $macros $bank,$half,$role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d %-4s %-4s %-16s %8.3f %8.3f %s" $bank $half $role [[$inst getMaster] getName] $x $y $orientation]
}

# Give every macro its halo
# The rows are cut by the same distances when the taps go in, so no cell
# comes closer to a macro edge. The outline may keep rows farther above and
# below the macros than beside them.
set halo_y [expr { max($halo, [info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : $halo) }]
foreach placement $placements {
  lassign $placement bank half role
  set inst [dict get $macros $bank,$half,$role]
  set margin_x [expr { round($halo * $dbu) }]
  set margin_y [expr { round($halo_y * $dbu) }]
  odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
}

# Keep the placer out of the tag pin channels
# Each carries the 79 pins of one tag macro (75 with 512 sets). The
# blockage is soft, so the legalizer may still put hold and repair buffers
# for those pins there.
foreach bank {0 1 2 3} {
  foreach half $half_names {
    set box [[dict get $macros $bank,$half,tag] getBBox]
    set channel_ux [expr { [$box xMin] / double($dbu) }]
    create_blockage -soft -region [list [expr { $channel_ux - $pin_channel }] [expr { [$box yMin] / double($dbu) }] \
      $channel_ux [expr { [$box yMax] / double($dbu) }]]
  }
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
  set tag_name [string map {\\ "" / .} [[dict get $macros $bank,low,tag] getName]]
  regexp {^(.*\.u_bank\.)} $tag_name -> path
  dict set bank_paths $bank $path
  set flops [list]
  foreach half $half_names {
    foreach role {tag way0 way1} {
      lappend flops {*}[capture_flops [dict get $macros $bank,$half,$role]]
    }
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

# Pull the half select's read muxes in with them
# With two halves each way's read data passes a 2:1 mux of both halves'
# outputs before its capture flop. The legalizer keeps cells outside the
# region out of the channel, so the muxes would sit in the band below the
# stack and every read data wire would run the channel's length and back.
set bank_muxes [dict create]
if { $halves == 2 } {
  foreach bank {0 1 2 3} {
    set muxes [list]
    foreach half $half_names {
      foreach role {way0 way1} {
        set macro [dict get $macros $bank,$half,$role]
        foreach iterm [$macro getITerms] {
          if { ![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if { [$load isInputSignal] && $inst != $macro && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
              lappend muxes $inst
            }
          }
        }
      }
    }
    dict set bank_muxes $bank [lsort -unique $muxes]
  }
}

foreach bank {0 1 2 3} {
  set low_box [[dict get $macros $bank,low,way0] getBBox]
  set high_box [[dict get $macros $bank,[lindex $half_names end],way0] getBBox]
  set way1_box [[dict get $macros $bank,low,way1] getBBox]
  set margin [expr { round($halo * $dbu) }]
  set region [odb::dbRegion_create $block "bank${bank}_channel"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { [$low_box xMax] + $margin }] [expr { min([$low_box yMin], [$high_box yMin]) }] \
    [expr { [$way1_box xMin] - $margin }] [expr { max([$low_box yMax], [$high_box yMax]) }]
  set flops [lsort -unique [dict get $bank_flops $bank]]
  foreach flop $flops {
    $region addInst $flop
  }
  puts "macros: bank $bank channel holds [llength $flops] flops of [dict get $bank_paths $bank]"
  if { [dict exists $bank_muxes $bank] } {
    foreach mux [dict get $bank_muxes $bank] {
      $region addInst $mux
    }
    puts "macros: bank $bank channel holds [llength [dict get $bank_muxes $bank]] read muxes"
  }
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
