# Clock insertion delay and skew

set database $::env(CHECK_DB)
set platform $::env(PLATFORM_DIR)
set report_file $::env(CHECK_REPORT)
set latency_limit 350.0
set skew_limit 80.0

proc fail { message } {
  puts "clock_latency: FAIL, $message"
  exit 1
}

# Read the layout
if { ![file exists $database] } {
  fail "$database is missing"
}
if { [string match *.odb $database] } {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x32.lef] {
    read_lef $lef
  }
  read_def $database
}

# Read the slow corner and the functional constraints
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Take parasitics from a SPEF, from the routed wires, or from placement
# Clock wires of a placed tree are estimated with the kit's clock RC.
set block [ord::get_db_block]
set root_net [[$block findBTerm core_clk] getNet]
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif { $root_net != "NULL" && [$root_net getWire] != "NULL" } {
  set spef [file rootname $report_file].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_latency: [file tail $database], parasitics $parasitics"

# Every register must have a clock, or it would drop out of the figures
set unclocked [list]
foreach pin [all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}

# Collect the latest and earliest arrival at each sink of a clock
set report [open $report_file w]
puts $report "# clock, sink, master, late arrival, early arrival (ps, slow corner, derates of the constraints)"
set verdict PASS
foreach clock {core_clk noc_clk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if { [llength $sinks] == 0 } {
    fail "no register clock pins on $clock"
  }
  set late_max -1e30
  set late_min 1e30
  set early_min 1e30
  set macros 0
  foreach pin $sinks {
    set master [get_property [get_property $pin instance] ref_name]
    set edge [expr { [regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise" }]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 } {
      fail "no clock arrival at [get_full_name $pin] ($late, $early)"
    }
    if { [string match fakeram* $master] } {
      incr macros
    }
    puts $report "$clock [get_full_name $pin] $master [format %.1f $late] [format %.1f $early]"
    if { $late > $late_max } {
      set late_max $late
      set latest [get_full_name $pin]
    }
    if { $late < $late_min } {
      set late_min $late
      set earliest [get_full_name $pin]
    }
    set early_min [expr { min($early_min, $early) }]
  }

  # Judge the core clock, and give the NoC clock for information
  set skew [expr { $late_max - $late_min }]
  set ocv_skew [expr { $late_max - $early_min }]
  puts [format "clock_latency: %s %d sinks (%d macro clock pins), insertion delay %.1f to %.1f ps, skew %.1f ps (%.1f ps from the early to the late arrival)" \
    $clock [llength $sinks] $macros $late_min $late_max $skew $ocv_skew]
  puts "clock_latency: $clock latest at $latest, earliest at $earliest"
  if { $clock == "core_clk" } {
    if { $macros != $::env(CHECK_MACROS) } {
      fail "$macros macro clock pins on core_clk, expected $::env(CHECK_MACROS)"
    }
    if { $late_max > $latency_limit } {
      puts [format "clock_latency: FAIL, core_clk insertion delay %.1f ps over %.0f ps" $late_max $latency_limit]
      set verdict FAIL
    }
    if { $skew > $skew_limit } {
      puts [format "clock_latency: FAIL, core_clk skew %.1f ps over %.0f ps" $skew $skew_limit]
      set verdict FAIL
    }
  }
}
close $report
puts "clock_latency: sinks listed in $report_file"

if { $verdict != "PASS" } {
  exit 1
}
puts [format "clock_latency: PASS, core_clk within %.0f ps of insertion delay and %.0f ps of skew" $latency_limit $skew_limit]
