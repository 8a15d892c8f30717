# Coesite-GTR synthesis

set out $::env(SYN_OUT)
file mkdir $out

# Read the libraries, SRAMs last because the first sets the time unit
set_thread_count $::env(SYN_THREADS)
read_liberty {*}$::env(SYN_LIBS)
set_dont_use $::env(SYN_DONT_USE)
read_lef -tech [lindex $::env(SYN_LEFS) 0]
read_lef -library {*}[lrange $::env(SYN_LEFS) 1 end]

# Keep every register of the text, so that the sign-off RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set parameters {}
foreach setting $::env(SYN_PARAMS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(SYN_TOP) {*}$parameters $::env(SYN_FILES)
link_design $::env(SYN_TOP)

# Read the constraints
foreach folder $::env(SYN_SDC_DIRS) {
    lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYN_SDC)

# Keep the SEC-DED encoders as written
# Their check-bit nets and XOR trees are kept because rebuilt parity trees
# leave the bank syndrome registers to the sign-off RTL check's random cycles.
set encoders [get_cells -hierarchical *u_*encode]
if {[llength $encoders] == 0} {
    error "synth: no SEC-DED encoder instance found"
}
set_dont_touch $encoders

# Build the netlist
synthesize -effort $::env(SYN_EFFORT) -stages $out/stages

# Write the netlist and reports
write_netlist $out/$::env(SYN_TOP).v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_estimate > $out/estimate.rpt
puts "synth: wrote $out/$::env(SYN_TOP).v"
