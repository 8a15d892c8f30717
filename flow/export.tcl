# Placed design as DEF and netlist

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
puts "export: wrote $::env(STAGE).def and $::env(STAGE).v"
