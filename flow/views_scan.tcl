# Scan chain view of the routed block

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

proc master_name { inst } {
  return [[$inst getMaster] getName]
}

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x} [master_name $inst]]
}

proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Find the scan flops and scan_out ports that a net reaches through buffers and inverters
# Each result is {flop inst inversions} or {port name inversions}. A flop's QN
# also has functional loads, some behind inverters that drive output ports, so
# only SI pins and scan_out ports count.
proc scan_loads { net } {
  set found [list]
  set queue [list [list $net 0]]
  set visited 0
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if { [incr visited] > 256 } {
      error "views_scan: more than 256 buffers after [$net getName]"
    }
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_scan_flop $inst] && $pin == "SI" } {
        lappend found [list flop $inst $inversions]
      } elseif { $pin == "A" && [regexp {^(BUF|HB)} [master_name $inst]] } {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif { $pin == "A" && [regexp {^INV} [master_name $inst]] } {
        lappend queue [list [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
      }
    }
  }
  return $found
}

# Trace a clock pin back through the tree's buffers, inverters and clock gates to its port
proc clock_source { net } {
  set path [list]
  set result ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      error "views_scan: a clock path ends on an unconnected pin"
    }
    set name [$net getName]
    if { [info exists ::clock_of($name)] } {
      set result $::clock_of($name)
      break
    }
    lappend path $name
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set result [list [$bterm getName] 0]
      }
    }
    if { $result != "" } {
      break
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      error "views_scan: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [master_name $inst]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      error "views_scan: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  if { $result == "" } {
    error "views_scan: no clock port within 64 cells of [lindex $path 0]"
  }

  # Count the inversions from each net of the path to the port
  if { [llength $path] == 0 } {
    return $result
  }
  lassign $result port inversions
  foreach name [lreverse $path] {
    set driver [net_driver [$::block findNet $name]]
    if { $driver != "" && [regexp {INV} [master_name [$driver getInst]]] } {
      incr inversions
    }
    set ::clock_of($name) [list $port $inversions]
  }
  return $::clock_of([lindex $path 0])
}

# Collect the scan flops, leaving out the spare flops
set scan_flops [dict create]
set spares 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  if { [is_spare $inst] } {
    incr spares
  } else {
    dict set scan_flops [$inst getName] ""
  }
}
puts "views_scan: [dict size $scan_flops] scan flops and $spares spare flops"

# Trace each chain from scan_in to scan_out
set chains [list]
for { set index 0 } { [set in_port [$block findBTerm "scan_in\[$index\]"]] != "NULL" } { incr index } {
  set out_name "scan_out\[$index\]"
  set members [list]
  set clocks [list]
  set net [$in_port getNet]
  set inversions 0
  while { 1 } {
    if { $net == "NULL" } {
      error "views_scan: chain $index stops at an unconnected pin after [llength $members] flops"
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set names [lmap load $loads { expr { [lindex $load 0] == "flop" ? [[lindex $load 1] getName] : [lindex $load 1] } }]
      error "views_scan: chain $index reaches [llength $loads] scan loads after [llength $members] flops: $names"
    }
    lassign [lindex $loads 0] kind object hops
    incr inversions $hops
    if { $kind == "port" } {
      if { $object != $out_name } {
        error "views_scan: chain $index from scan_in\[$index\] ends at $object"
      }
      break
    }
    set name [$object getName]
    if { [is_spare $object] } {
      error "views_scan: spare flop $name is stitched into chain $index"
    }
    if { ![dict exists $scan_flops $name] } {
      error "views_scan: chain $index reaches unknown flop $name"
    }
    if { [dict get $scan_flops $name] != "" } {
      error "views_scan: $name is in chain [dict get $scan_flops $name] and chain $index"
    }
    dict set scan_flops $name $index
    lassign [clock_source [[$object findITerm CLK] getNet]] clock edge
    if { $edge % 2 } {
      error "views_scan: $name sees $clock inverted"
    }
    lappend clocks $clock
    lappend members $name
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] != 1 } {
    error "views_scan: chain $index shifts on {$clocks}"
  }
  lappend chains [list $index $clocks $members [expr { $inversions % 2 }] [expr { $inversions - [llength $members] }]]
  puts [format "views_scan: chain %2d %-8s %4d flops, %d inverters, scan_out %s" $index $clocks [llength $members] \
    [expr { $inversions - [llength $members] }] [expr { $inversions % 2 ? "inverted" : "true" }]]
}
if { [llength $chains] == 0 } {
  error "views_scan: the block has no scan_in port"
}

# Every scan flop but the spares is in one chain
set left_out [dict keys [dict filter $scan_flops value ""]]
if { [llength $left_out] > 0 } {
  error "views_scan: [llength $left_out] scan flops are in no chain, such as [lindex $left_out 0]"
}

# Read the shift clocks and held pins from the shift constraints
set periods [dict create]
set held [dict create]
set shift_sdc [open $::env(VIEWS_SHIFT_SDC)]
foreach line [split [read $shift_sdc] \n] {
  if { [regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $line -> clock period] } {
    dict set periods $clock $period
  } elseif { [regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port] } {
    dict set held $port $value
  }
}
close $shift_sdc
foreach port {test_mode scan_en} {
  if { ![dict exists $held $port] } {
    error "views_scan: $::env(VIEWS_SHIFT_SDC) does not hold $port"
  }
}
set clock_notes [list]
foreach clock [lsort -unique [lmap chain $chains { lindex $chain 1 }]] {
  if { ![dict exists $periods $clock] } {
    error "views_scan: $::env(VIEWS_SHIFT_SDC) has no clock $clock"
  }
  set period [dict get $periods $clock]
  lappend clock_notes [format "%s %g ns (%g MHz)" $clock [expr { $period / 1000.0 }] [expr { 1.0e6 / $period }]]
}

# Write the scan DEF
set design [$block getName]
set enable [dict get $held scan_en]
set stream [open $::env(VIEWS_SCAN_DEF) w]
puts $stream "# Scan chains of $design"
puts $stream "# Written by flow/views_scan.tcl from the routed database. Do not edit."
puts $stream "#"
puts $stream "# Scan enable: scan_en, active [expr { $enable ? "high" : "low" }]. The chains shift with test_mode = [dict get $held test_mode]"
puts $stream "# and scan_en = $enable (mode shift), and capture with scan_en = [expr { !$enable }]."
puts $stream "# Shift clock: the tester clock on each clock port,"
puts $stream "# [join $clock_notes { and }]."
puts $stream "# Each chain shifts on the rising edge of the clock port that its PARTITION names."
puts $stream "# Each scan flop shifts SI to QN inverted, and some scan paths pass inverters"
puts $stream "# that the layout's repairs added. A bit applied at scan_in leaves scan_out"
puts $stream "# inverted when its chain has an odd number of flops and inverters, as each"
puts $stream "# chain's note gives."
puts $stream "# Flops named spare_* are in no chain."
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN $design ;"
puts $stream ""
puts $stream "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  lassign $chain index clock members inverted inverters
  set length [llength $members]
  puts $stream "  # chain_$index: $clock, $length flops, $inverters inverters, scan_out [expr { $inverted ? "inverted" : "true" }]"
  puts $stream "  - chain_$index"
  puts $stream "    + PARTITION $clock MAXBITS $length"
  puts $stream "    + START PIN scan_in\[$index\]"
  puts $stream "    + ORDERED"
  foreach name $members {
    puts $stream "      $name ( IN SI ) ( OUT QN )"
  }
  puts $stream "    + STOP PIN scan_out\[$index\] ;"
}
puts $stream "END SCANCHAINS"
puts $stream ""
puts $stream "END DESIGN"
close $stream

# Write the table
set stream [open $::env(VIEWS_SCAN_TABLE) w]
puts $stream "# Scan chains of $design, flops in shift order in [file tail $::env(VIEWS_SCAN_DEF)]"
puts $stream "# Written by flow/views_scan.tcl from the routed database. Do not edit."
puts $stream [format "# %-9s %-9s %-12s %-13s %6s %10s  %s" chain clock scan_in scan_out flops inverters "at scan_out"]
foreach chain $chains {
  lassign $chain index clock members inverted inverters
  puts $stream [format "  %-9s %-9s %-12s %-13s %6d %10d  %s" chain_$index $clock "scan_in\[$index\]" "scan_out\[$index\]" \
    [llength $members] $inverters [expr { $inverted ? "inverted" : "true" }]]
}
close $stream
puts "views: wrote $::env(VIEWS_SCAN_DEF) and $::env(VIEWS_SCAN_TABLE), [llength $chains] chains"
