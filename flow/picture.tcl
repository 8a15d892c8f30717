# Layout pictures

# Read the layout
# The GUI needs QT_QPA_PLATFORM=offscreen when no display is attached.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ly [expr { [$die yMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]

set area [list $die_lx $die_ly $die_ux $die_uy]
# Scale the picture by the die's width
# The viewer leaves out cells under a pixel high, so a wide die needs more
# pixels across than a tall one at the same scale.
set pixels_per_um 4.1
if { [info exists ::env(PICTURE_PIXELS_PER_UM)] } {
  set pixels_per_um $::env(PICTURE_PIXELS_PER_UM)
}
set width [expr { round(($die_ux - $die_lx) * $pixels_per_um) }]

proc save_picture { name } {
  global area width
  set path [file join $::env(PICTURE_DIR) $name]
  file delete $path
  save_image -width $width -area $area $path
  if { ![file exists $path] } {
    error "picture: no image written to $path"
  }
  puts "picture: wrote $path"
}

# Draw the routed layout
# The supply grid is left out, because M8 and M9 would cover everything.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_picture layout-routed.png

# Show cells, macros, bank channels and the top straps
# Only M8 and M9 are left on, so the special routing shows the top straps
# alone. VDD is drawn without VSS, because straps of both nets 2.7 um apart
# run together at this scale.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Shape Types/Special Routing/Segments" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M8" color "#ff6030b0"
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M9" color "#3090ffb0"
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color "#c080ff50"
gui::set_display_controls "Misc/Labels" visible true

# Fill the macros
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    gui::highlight_inst [$inst getName] 0
    incr macro_count
  }
}
puts "picture: $macro_count macros"

# Mark every signal pin on its edge
# A pin is under a pixel wide at this scale, so each one gets a triangle
# that points into the die from the nearest edge.
set markers [dict create \
  west [list "\u25b6" "left center"] east [list "\u25c0" "right center"] \
  south [list "\u25b2" "bottom center"] north [list "\u25bc" "top center"]]
set pin_counts [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set distances [dict create west [expr { $x - $die_lx }] east [expr { $die_ux - $x }] \
    south [expr { $y - $die_ly }] north [expr { $die_uy - $y }]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  lassign [dict get $markers $edge] glyph anchor
  gui::add_label $x $y $glyph $anchor yellow 7
  dict incr pin_counts $edge
}
puts "picture: signal pins by edge: $pin_counts"
save_picture layout.png

# Leave the GUI once the images are written
exit
