# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# The synchronizer wrapper names its two stages sync_stage1 and sync_stage2.
# They stay plain flops, because a scan mux in front of the first stage would
# sit on the asynchronous path.
set synchronizer_pattern {*sync_stage[12]*}

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  error "scan_swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Map every register to its clock
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# Follow a net back through buffers and inverters to its driver
proc source_instance { net } {
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB)|INV} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Sort the flops into scan and synchronizer flops
set swaps [list]
set synchronizers [list]
set missing [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![regexp {^DFF([HL])(Q|QN)x(\d)(_ASAP7_.*)$} $name -> edge output drive suffix] } {
    continue
  }
  if { [string match $synchronizer_pattern [plain_name $inst]] } {
    lappend synchronizers $inst
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if { $output != "QN" || $twin == "NULL" } {
    lappend missing "[plain_name $inst] ($name)"
    continue
  }
  lappend swaps [list $inst $twin]
}
if { [llength $missing] > 0 } {
  error "scan_swap: [llength $missing] flops have no scan twin with QN, such as [lindex $missing 0]"
}

# Stop on a crossing that reaches a flop outside the synchronizer
# Such a flop would join a chain, and the name pattern above would be stale.
set strays 0
foreach swap $swaps {
  set inst [lindex $swap 0]
  set name [$inst getName]
  set source [source_instance [[$inst findITerm D] getNet]]
  if { $source == "" || ![dict exists $clock_of [$source getName]] || ![dict exists $clock_of $name] } {
    continue
  }
  if { [dict get $clock_of [$source getName]] != [dict get $clock_of $name] } {
    puts "scan_swap: [plain_name $inst] takes [plain_name $source] from another clock outside a synchronizer"
    incr strays
  }
}
if { $strays > 0 } {
  error "scan_swap: $strays crossings reach flops outside a synchronizer"
}

# Replace each flop by its scan twin under the same name
# The twin has the same D, CLK and QN pins; SE joins scan_en, and SI stays
# open until the chains are stitched after placement.
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
}

puts "scan_swap: [llength $swaps] flops swapped to scan flops, [llength $synchronizers] synchronizer flops kept"
