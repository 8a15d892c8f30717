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

# Walk a group of flops from a point, each time to the nearest flop left
proc nearest_walk { members x y } {
  set order [list]
  while { [llength $members] > 0 } {
    set best 0
    set best_distance Inf
    set index 0
    foreach member $members {
      set distance [expr { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $member
    set x [lindex $member 1]
    set y [lindex $member 2]
  }
  return $order
}

# Order each clock's flops gate by gate, then cut the order into equal chains
# A hop between flops under different clock gates shares only the top of the
# tree, so the early and late derates of its hold check act on the rest and
# it needs a hold buffer. Flops under one gate are walked before the next
# gate's, starting at the south-west corner and going on from each group's
# last flop to the group with the nearest flop.
set chains [list]
foreach {clock count} $chain_plan {
  if { ![dict exists $flops $clock] } {
    error "scan_stitch: no scan flops on $clock"
  }
  set groups [dict create]
  foreach member [dict get $flops $clock] {
    dict lappend groups [[[[lindex $member 0] findITerm CLK] getNet] getName] $member
  }
  puts "scan_stitch: $clock flops under [dict size $groups] clock nets"
  set order [list]
  set x 0
  set y 0
  while { [dict size $groups] > 0 } {
    set best_distance Inf
    dict for {net members} $groups {
      foreach member $members {
        set distance [expr { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set next $net
        }
      }
    }
    set walk [nearest_walk [dict get $groups $next] $x $y]
    dict unset groups $next
    lappend order {*}$walk
    set x [lindex $walk end 1]
    set y [lindex $walk end 2]
  }
  set total [llength $order]
  set start 0
  for { set index 0 } { $index < $count } { incr index } {
    set size [expr { $total / $count + ($index < $total % $count ? 1 : 0) }]
    lappend chains [list $clock [lrange $order $start [expr { $start + $size - 1 }]]]
    set start [expr { $start + $size }]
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
