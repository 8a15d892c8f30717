# Timing paths through the ECO's gates

set database $::env(ECO_PATHS_DEF)
set spef $::env(ECO_PATHS_SPEF)
set corner $::env(ECO_PATHS_CORNER)
set gates $::env(ECO_PATHS_GATES)
set report_file $::env(ECO_PATHS_REPORT)
set check [expr { $corner == "FF" ? "min" : "max" }]

proc fail { message } {
  puts "eco_paths: FAIL, $message"
  exit 1
}

foreach file [list $database $spef constraints/func.sdc constraints/shift.sdc constraints/gtr_common.sdc] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}
if { [llength $gates] == 0 } {
  fail "no ECO gate to report"
}

# Read the ECO layout at the corner, with sign-off's parasitics
foreach lib $::env(ECO_PATHS_LIBS) {
  read_liberty $lib
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x32.lef] {
  read_lef $lef
}
read_def $database
read_spef $spef
set ::clock_tree_built 1

# Report the worst path through each gate's output in each mode
set report [open $report_file w]
puts $report "# corner $corner, [expr { $check == "max" ? "setup" : "hold" }]: mode, gate, slack in ps, start, end"
set failed 0
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  foreach gate $gates {
    set pin [get_pins -quiet $gate/Y]
    if { $pin == "" } {
      fail "$gate has no output pin Y in $database"
    }
    set paths [find_timing_paths -path_delay $check -through $pin -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "eco_paths: FAIL, $mode $corner: no timing path through $gate/Y"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-6s %-22s %8.1f  %s  %s" $mode $gate $slack $start $end]
    puts [format "eco_paths: %s %s %s worst %s slack %.1f ps, %s to %s" $mode $corner $gate \
      [expr { $check == "max" ? "setup" : "hold" }] $slack $start $end]
    if { $slack < 0 } {
      puts "eco_paths: FAIL, $mode $corner: the path through $gate misses by [format %.1f [expr { -$slack }]] ps"
      incr failed
    }
  }
}
close $report
if { $failed > 0 } {
  puts "eco_paths: FAIL, $failed paths through the ECO's gates miss or are untimed at $corner"
  exit 1
}
puts "eco_paths: PASS at $corner, every path through the ECO's [llength $gates] gates met"
