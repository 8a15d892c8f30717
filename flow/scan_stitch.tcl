# Scan chain stitching

# Chains 0 to 13 shift on core_clk and chains 14 and 15 on noc_clk.
set chain_plan {core_clk 14 noc_clk 2}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Find the driver of a net, and of a buffer chain that ends at it
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Tell whether a net carries a port's value through buffers and pairs of
# inverters, as repairs leave it; returns the first other driver if not
proc port_source { net port } {
  set inversions 0
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { [lsearch -exact [$net getBTerms] $port] >= 0 && $inversions % 2 == 0 } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      return "nothing"
    }
    set master [[$driver getInst] getMaster]
    if { [regexp {INV} [$master getName]] } {
      incr inversions
    } elseif { ![is_buffer [$driver getInst]] } {
      return "[plain_name [$driver getInst]] ([$master getName])"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "a long chain"
}

# Collect the scan flops of each clock with their places
set scan_enable [$block findBTerm scan_en]
set flops [dict create]
set clocked 0
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![$inst isPlaced] } {
      error "scan_stitch: [plain_name $inst] is not placed"
    }
    set stray [port_source [[$inst findITerm SE] getNet] $scan_enable]
    if { $stray != "" } {
      error "scan_stitch: SE of [plain_name $inst] is fed from $stray, not from scan_en"
    }
    dict lappend flops [get_name $clock] [concat [list $inst] [location $inst]]
    incr clocked
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_total
  }
}
if { $clocked != $scan_total } {
  error "scan_stitch: $clocked of $scan_total scan flops have exactly one clock"
}

# Order flops along a snake through bands of a region
# The band height balances the hops along a band against those across it
# (for n flops in a w by h region, about the square root of 3wh/n).
proc snake { members upward } {
  if { [llength $members] < 2 } {
    return $members
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $bottom) }]
  set band [expr { max(1.0, sqrt(3.0 * $width * $height / [llength $members])) }]
  set keyed [list]
  foreach member $members {
    set row [expr { int(([lindex $member 2] - $bottom) / $band) }]
    set along [expr { $row % 2 ? -[lindex $member 1] : [lindex $member 1] }]
    lappend keyed [list [expr { $upward ? $row : -$row }] $along $member]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut each clock's flops into equal strips from west to east
# A chain runs north through the west half of its strip and back south
# through the east half, so both ends lie near the scan pins on the south edge.
set chains [list]
foreach {clock count} $chain_plan {
  if { ![dict exists $flops $clock] } {
    error "scan_stitch: no scan flops on $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  set start 0
  for { set strip 0 } { $strip < $count } { incr strip } {
    set size [expr { $total / $count + ($strip < $total % $count ? 1 : 0) }]
    set part [lrange $members $start [expr { $start + $size - 1 }]]
    set start [expr { $start + $size }]
    set half [expr { ($size + 1) / 2 }]
    set north [snake [lrange $part 0 [expr { $half - 1 }]] 1]
    set south [snake [lrange $part $half end] 0]
    lappend chains [list $clock [concat $north $south]]
  }
}

# Feed a scan output from the chain's last flop in place of its tie cell
# The RTL ties scan_out low until the chains exist, and the port may have a
# port buffer by now. The tie side is cut where the chain meets it.
proc connect_scan_out { block port chain_net buffer_master place } {
  set load $port
  set net [$port getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "" || ![is_buffer [$driver getInst]] } {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if { $load != $port } {
    $load disconnect
    $load connect $chain_net
  } else {
    if { $net != "NULL" } {
      $port disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[regsub -all {\D} [$port getName] {}]"]
    set port_net [odb::dbNet_create $block "[$port getName]_net"]
    $port connect $port_net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
  }

  # Remove the tie cell once nothing reads it
  if { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set readers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr readers
      }
    }
    if { $readers == 0 } {
      set tie [net_driver $net]
      if { $tie != "" } {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Wire each chain from scan_in[i] through the flops to scan_out[i]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain index, clock and length, then the flops from scan_in to scan_out"
puts $report "# Each scan flop shifts SI to QN inverted, so a chain of odd length inverts."
set index 0
foreach chain $chains {
  lassign $chain clock members
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  set wire 0
  set last_place ""
  puts $report "chain $index $clock [llength $members]"
  foreach member $members {
    lassign $member inst x y
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[plain_name $inst]_scan"]
      [$inst findITerm QN] connect $previous
    }
    if { $last_place != "" } {
      set wire [expr { $wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1]) }]
    }
    set last_place [list $x $y]
    puts $report " [plain_name $inst]"
  }
  connect_scan_out $block [$block findBTerm "scan_out\[$index\]"] $previous $buffer_master [[lindex $members end 0] getLocation]
  puts [format "scan_stitch: chain %2d %-8s %4d flops, %6.0f um between flops" $index $clock \
    [llength $members] [expr { $wire / double($dbu) }]]
  incr index
}
close $report
global_connect
puts "scan_stitch: $scan_total scan flops in $index chains, listed in $::env(RESULTS_DIR)/scan_chains.txt"
