# Scan chain order by clock leaf

# The stitch after global placement walks each clock gate's flops by place,
# before the tree exists. A hop between two leaf buffers of one gate still
# sees the derates on both leaf branches and needed a hold buffer on about
# 540 hops of release 1.0. Each chain keeps its flops, its scan_in and its
# scan_out; within the run of flops under one gate, the flops are walked leaf
# by leaf, each leaf's flops nearest first, and each leaf entered at the flop
# nearest the last one.
set block [ord::get_db_block]

proc reorder_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

# Name the clock gate, or the clock port, above a leaf net
proc gate_above { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [reorder_driver $net]
    if { $driver == "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_reorder: no gate above [$net getName] within 40 buffers"
}

proc reorder_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc leaf_hops { insts } {
  set hops 0
  set previous ""
  foreach inst $insts {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $previous != "" && $leaf != $previous } {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

proc nearest_first { members x y } {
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
    lassign [lrange $member 1 2] x y
  }
  return $order
}

# Read the chains as the stitch wrote them
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains [list]
foreach line [split [read $chain_file] "\n"] {
  if { [regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length] } {
    lappend chains [list $index $clock $length]
    set current($index) [list]
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    lappend current($index) $name
  }
}
close $chain_file

set leaf_hops_before 0
set leaf_hops_after 0
set order_file [open $::env(RESULTS_DIR)/scan_order.txt w]
puts $order_file "# chain index, clock and length, then the flops from scan_in to scan_out after the clock tree"
foreach chain $chains {
  lassign $chain index clock length
  set insts [lmap name $current($index) { $block findInst $name }]
  if { [llength $insts] != $length || [lsearch $insts NULL] >= 0 } {
    error "scan_reorder: chain $index lists flops that the design lacks"
  }

  # Keep the chain's ends: the net into the first SI, and the last flop, whose
  # QN net also feeds scan_out through the port's buffers
  set first_net [[[lindex $insts 0] findITerm SI] getNet]
  set last [lindex $insts end]

  # Group the flops by gate, in the chain's order of gates, then by leaf
  set gates [list]
  set members [dict create]
  foreach inst [lrange $insts 0 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    set gate [gate_above $leaf]
    if { [lsearch -exact $gates $gate] < 0 } {
      lappend gates $gate
    }
    dict lappend members $gate [concat [list $inst [$leaf getName]] [reorder_location $inst]]
  }

  set order [list]
  lassign [reorder_location [lindex $insts 0]] x y
  foreach gate $gates {
    set leaves [dict create]
    foreach member [dict get $members $gate] {
      lassign $member inst leaf fx fy
      dict lappend leaves $leaf [list $inst $fx $fy]
    }
    while { [dict size $leaves] > 0 } {
      set best_distance Inf
      dict for {leaf group} $leaves {
        foreach member $group {
          set distance [expr { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) }]
          if { $distance < $best_distance } {
            set best_distance $distance
            set next $leaf
          }
        }
      }
      set walk [nearest_first [dict get $leaves $next] $x $y]
      dict unset leaves $next
      lappend order {*}[lmap member $walk { lindex $member 0 }]
      lassign [lrange [lindex $walk end] 1 2] x y
    }
  }

  # Rewire SI along the new order
  lappend order $last
  incr leaf_hops_before [leaf_hops $insts]
  incr leaf_hops_after [leaf_hops $order]
  foreach inst $insts {
    [$inst findITerm SI] disconnect
  }
  set previous $first_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts $order_file "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $order_file " [string map {\\ ""} [$inst getName]]"
  }
}
close $order_file
puts "scan_reorder: hops between clock leaves from $leaf_hops_before to $leaf_hops_after"

# Remove buffers that the placement's repair left on scan nets and that now drive nothing
# Spare buffers and inverters drive nothing by design and stay.
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed] || [string match spare_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan_reorder: removed $removed buffers that drove nothing"
