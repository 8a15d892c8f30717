# Clock tree with one SRAM clock pin held late

read_db $::env(CASE_DB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Put eight buffers in front of the first tag macro's clock pin
set macro [lindex [get_cells -filter "ref_name==fakeram7_256x34"] 0]
set pin [get_pins [get_full_name $macro]/clk]
set box [[ord::get_db_block] findInst [get_full_name $macro]]
set x [expr { [[$box getBBox] xMin] / 1000.0 }]
set y [expr { [[$box getBBox] yMin] / 1000.0 }]
for { set stage 0 } { $stage < 8 } { incr stage } {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
    -buffer_name late_clock_$stage -net_name late_clock_net_$stage
}
puts "late_macro: eight buffers before [get_full_name $pin]"
write_db $::env(CASE_OUT)
