# Input hold with and without the driver

set database $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
set mode $::env(HOLD_MODE)
set driver $::env(HOLD_DRIVER)
set work $::env(HOLD_WORK)
set report_file $::env(HOLD_REPORT)

proc fail { message } {
  puts "input_hold: FAIL, $message"
  exit 1
}

foreach file [list $database $spef constraints/$mode.sdc constraints/gtr_common.sdc] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}

# Copy the mode's constraints, without the input driver for an ideal source
file mkdir $work/constraints
foreach name [list $mode gtr_common] {
  set stream [open constraints/$name.sdc]
  set text [read $stream]
  close $stream
  if { $driver == "ideal" } {
    regsub -all -line {^\s*set_driving_cell .*$} $text "" text
  }
  regsub -all {source constraints/} $text "source $work/constraints/" text
  set stream [open $work/constraints/$name.sdc w]
  puts -nonewline $stream $text
  close $stream
}

# Read the routed block at the fast corner
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
if { [string match *.odb $database] } {
  read_db $database
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x32.lef] {
    read_lef $lef
  }
  read_def $database
}
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  if { ![regexp {Found (\d+) unannotated drivers} [sta::redirect_string_end] -> count] } {
    fail "no count of drivers without parasitics"
  }
  return $count
}
set drivers [unannotated_drivers]
read_spef $spef
set unannotated [unannotated_drivers]
if { $unannotated > 0.05 * $drivers } {
  fail "$spef leaves $unannotated of $drivers drivers without parasitics"
}
# Count port delays from the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $work/constraints/$mode.sdc
if { [info exists ::env(HOLD_EXTRA_SDC)] && $::env(HOLD_EXTRA_SDC) != "" } {
  read_sdc $::env(HOLD_EXTRA_SDC)
}

# Find the worst hold slack from each data input
set report [open $report_file w]
puts $report "# mode $mode, driver $driver: input, worst hold slack in ps, endpoint"
set worst 1e30
set worst_port ""
set timed 0
foreach port [lsort [lmap input [all_inputs -no_clocks] { get_full_name $input }]] {
  set paths [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $report "$port untimed"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "%s %.2f %s" $port $slack $endpoint]
  incr timed
  if { $slack < $worst } {
    set worst $slack
    set worst_port $port
  }
}
close $report

# Judge the worst input
if { $timed == 0 } {
  fail "no input of the $mode mode has a hold path"
}
set summary [format "%s mode, %s driver: worst input hold %+.1f ps from %s, %d inputs timed" \
  $mode $driver $worst $worst_port $timed]
if { $worst < 0 } {
  fail $summary
}
puts "input_hold: PASS, $summary"
