# Layout picture

# Read the layout
# The GUI needs QT_QPA_PLATFORM=offscreen when no display is attached.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_def $::env(PICTURE_DEF)

set width 800
if { [info exists ::env(PICTURE_WIDTH)] } {
  set width $::env(PICTURE_WIDTH)
}

# Show cells, macros, pins and signal wires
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

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width $width \
  -area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
    [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  $::env(PICTURE_PNG)
if { ![file exists $::env(PICTURE_PNG)] } {
  error "picture: no image written to $::env(PICTURE_PNG)"
}
puts "picture: wrote $::env(PICTURE_PNG)"

# Leave the GUI once the image is written
exit
