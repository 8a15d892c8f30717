# Core outline from the synthesized netlist

# Bar the cells that the layout leaves out before the first repair
# The floorplan step repairs setup before any later step reads the dont-use
# list, and would otherwise size cells to RVT or to the barred small drives.
set_dont_use $::env(DONT_USE_CELLS)

set utilization 0.53
set aspect_ratio 1.4
set core_margin $::env(OUTLINE_MARGIN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row site and the track pitches that the outline snaps to
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
if { $site == "" } {
  error "floorplan: site $::env(PLACE_SITE) not found"
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set tech [ord::get_db_tech]
set m4_pitch [expr { [[$tech findLayer M4] getPitch] / double($dbu) }]
set m5_pitch [expr { [[$tech findLayer M5] getPitch] / double($dbu) }]

proc least_common_step { a b } {
  set scale 1000
  set x [expr { round($a * $scale) }]
  set y [expr { round($b * $scale) }]
  set p $x
  set q $y
  while { $q != 0 } {
    set r [expr { $p % $q }]
    set p $q
    set q $r
  }
  return [expr { $x / $p * $y / double($scale) }]
}

# Widths step by whole sites and M5 tracks, heights by whole rows and M4
# tracks, so that macros flush with an edge keep their M4 pins on tracks.
set width_step [least_common_step $site_width $m5_pitch]
set height_step [least_common_step $row_height $m4_pitch]

# Add up the cell and macro area
# Each flop with a scan twin counts at the twin's area, because the scan
# swap right after the floorplan grows it.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [regexp {^DFF([HL])QN?x(\d)(_ASAP7_.*)$} $name -> edge drive suffix] } {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}${suffix}]
    if { $twin != "NULL" } {
      set twin_area [expr { [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) }]
      set scan_growth [expr { $scan_growth + $twin_area - $area }]
      set area $twin_area
      incr flop_count
    }
  }
  set cell_area [expr { $cell_area + $area }]
}

# Size the core and snap it
set target_area [expr { ($cell_area + $macro_area) / $utilization }]
set raw_width [expr { sqrt($target_area / $aspect_ratio) }]
set core_width [expr { round($raw_width / $width_step) * $width_step }]
set core_height [expr { round($core_width * $aspect_ratio / $height_step) * $height_step }]

# Hold the outline of the table where one is given
# A later netlist would size another outline and move the pins and the
# abstract that the chip already placed. The outline need only be on the site
# and row grid, because the macro placement snaps each macro to its tracks.
if { [info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) != "" } {
  set rule_size [format "%.3f x %.3f" $core_width $core_height]
  lassign $::env(CORE_OUTLINE) core_width core_height
  if { $rule_size != [format "%.3f x %.3f" $core_width $core_height] } {
    puts "floorplan: the netlist sizes the core at $rule_size um, the outline table holds $::env(CORE_OUTLINE)"
  }
  if { abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
       abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 } {
    error "floorplan: the outline $::env(CORE_OUTLINE) is off the site and row grid"
  }
}
set core_ratio [expr { $core_height / $core_width }]
set core_utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]

# Report the outline
set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
foreach {label value} [list \
  "cell area um2" [format %.1f $cell_area] \
  "scan flops counted" $flop_count \
  "scan swap growth um2" [format %.1f $scan_growth] \
  "macro area um2" [format %.1f $macro_area] \
  "target utilization" $utilization \
  "core width um" [format %.3f $core_width] \
  "core height um" [format %.3f $core_height] \
  "core aspect ratio" [format %.4f $core_ratio] \
  "core utilization" [format %.4f $core_utilization] \
  "die area" $::env(DIE_AREA) \
  "core area" $::env(CORE_AREA)] {
  puts "floorplan: $label: $value"
  puts $report "$label: $value"
}
close $report

# Apply the outline at once when the core already exists
# Sourced before the floorplan is made, the flow takes DIE_AREA and CORE_AREA
# from the environment. Sourced after it (as the footprint hook), the core
# follows the flow's own settings and is made again here, with its tracks.
if { [llength [$block getRows]] > 0 } {
  initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
  if { [info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) != "" } {
    source $::env(MAKE_TRACKS)
  } else {
    make_tracks
  }
  puts "floorplan: core made again at [format %.3f $core_width] x [format %.3f $core_height] um"
}
