# Setup paths by class

set database $::env(PATHS_DB)
set mode $::env(PATHS_MODE)
set report_file $::env(PATHS_REPORT)
set count [expr { [info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20000 }]
set shown [expr { [info exists ::env(PATHS_SHOWN)] ? $::env(PATHS_SHOWN) : 20 }]
set slack_limit [expr { [info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 60 }]
set parasitics [expr { [info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "global_route" }]

proc fail { message } {
  puts "path_classes: FAIL, $message"
  exit 1
}

foreach file [list $database constraints/$mode.sdc] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}

# Read the libraries and the layout
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if { [string match *.odb $database] } {
  read_db $database
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  set srams [expr { [info exists ::env(SRAMS)] ? $::env(SRAMS) : "fakeram_256x64 fakeram7_256x34" }]
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef {*}[lmap name $srams { set name $platform/lef/$name.lef }]] {
    read_lef $lef
  }
  read_def $database
}

# Tell whether a cell is a clock gate or drives a clock net
proc is_clock_cell { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return 1
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { [$term isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc is_data_master { master } {
  set name [$master getName]
  return [expr { [$master getType] == "CORE" && ![regexp {^(TAP|FILL|DECAP)} $name] }]
}

# Swap every data cell to its RVT twin
# The cells that the threshold swap keeps keep their masters here too: clock
# cells, synchronizer flops (*sync_stage*), spare cells and cells without an
# RVT twin. The masters of a cell's flavors share their footprint and pins.
set all_rvt [expr { [info exists ::env(PATHS_ALL_RVT)] ? $::env(PATHS_ALL_RVT) : 0 }]
if { $all_rvt ni {0 1} } {
  fail "PATHS_ALL_RVT is '$all_rvt', expected 0 or 1"
}
if { $all_rvt } {
  set db [ord::get_db]
  set swapped [dict create L 0 SL 0]
  set kept [dict create clock 0 synchronizer 0 spare 0 twinless 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![regexp {_ASAP7_75t_(SL|L)$} $name -> vt] || ![is_data_master $master] } {
      continue
    }
    if { [is_clock_cell $inst] } {
      dict incr kept clock
      continue
    }
    if { [string match *sync_stage* [$inst getName]] } {
      dict incr kept synchronizer
      continue
    }
    if { [string match spare_* [$inst getName]] } {
      dict incr kept spare
      continue
    }
    set twin [$db findMaster [regsub {_(SL|L)$} $name _R]]
    if { $twin == "NULL" || [get_lib_cells -quiet [$twin getName]] == "" } {
      dict incr kept twinless
      continue
    }
    $inst swapMaster $twin
    dict incr swapped $vt
  }
  set swap_note [format "%d data cells swapped to RVT (%d LVT, %d SLVT); kept %d clock cells,\
    %d synchronizer flops, %d spare cells and %d cells without an RVT twin" \
    [expr { [dict get $swapped L] + [dict get $swapped SL] }] [dict get $swapped L] [dict get $swapped SL] \
    {*}[dict values $kept]]
  puts "path_classes: every data cell at RVT, $swap_note"
}

# Find the SLVT data cells
set slvt_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [string match *_ASAP7_75t_SL [$master getName]] && [is_data_master $master] && ![is_clock_cell $inst] } {
    dict set slvt_cells [string map {\\ ""} [$inst getName]] 1
  }
}
puts "path_classes: [dict size $slvt_cells] SLVT data cells in the layout"

# Read the constraints after the tree, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Take the wires from the extraction, or from a global route of the layout
if { $parasitics == "global_route" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  source flow/route.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts "path_classes: parasitics from global routing"
} else {
  if { ![file exists $parasitics] } {
    fail "$parasitics is missing"
  }
  read_spef $parasitics
  puts "path_classes: parasitics from $parasitics"
}

# Read the constraints again on the wires
# The port delays take their reference pin from the clock arrivals as the constraints are read.
read_sdc constraints/$mode.sdc

# Take off the 512-set derivative's top, which holds the block as u_gtr
proc block_name { name } {
  regsub {^u_gtr\.} $name {}
}

# Name the bank unit that holds an instance, or nothing
proc bank_unit_of { name } {
  if { [regexp {^(.*\.g_bank\[([0-9]+)\]\.u_bank)\.} $name -> unit bank] } {
    return [list $unit $bank]
  }
  return {}
}

# Name the half of a bank that holds an SRAM macro, where a bank has two
proc half_of { name } {
  global two_halves
  if { !$two_halves } {
    return ""
  }
  return [expr { [string match *.u_bank.g_high.* $name] ? "high" : "low" }]
}

# Name the unit of a register by its first two instance levels, or by its bank
proc unit_of { name } {
  set bank [bank_unit_of $name]
  if { $bank != "" } {
    return [lindex $bank 0]
  }
  set parts [split [block_name $name] "."]
  set units [list]
  foreach part [lrange $parts 0 end-1] {
    if { [string match u_* $part] } {
      lappend units $part
    }
  }
  if { [llength $units] == 0 } {
    return top
  }
  return [join [lrange $units 0 1] .]
}

proc interface_of { port } {
  foreach { pattern name } {
    m2s_* M2S near_req_ready "tier ready" far_req_ready "tier ready" near_* tier far_* tier
    noc_* NoC mig_* migration scan_* scan *_rst_n reset
  } {
    if { [string match $pattern $port] } {
      return $name
    }
  }
  return $port
}

proc cell_of_pin { name } {
  return [string range $name 0 [expr { [string last / $name] - 1 }]]
}

proc is_port { name } {
  return [expr { [get_ports -quiet $name] != "" }]
}

set page_units {*u_queue* *u_decision* *u_fill_table* *u_park_buffer* *u_lru*}

# Name the central group of registers that a fill's way choice reaches, or nothing
proc fill_group_of { name } {
  foreach { pattern group } {
    u_core.stage[345]_override* "stage 3 to 5 overrides" u_core.u_queue.* "decision queue" u_core.u_lru.* LRU
    u_core.u_fill_table.* "fill table" u_core.u_migration_table.* "migration table"
  } {
    if { [string match $pattern $name] } {
      return $group
    }
  }
  return ""
}

# Name the bank and half of a macro or register, as a class shows it
proc place_of { name } {
  set half [half_of $name]
  return "bank [lindex [bank_unit_of $name] 1][expr { $half == "" ? "" : ", $half half" }]"
}

# Sort a path from a bank's macro by its endpoint
# A tag macro's read data gives the fill's way choice, which reaches the banks'
# write pins and the central registers in the same cycle.
proc read_class { start_cell end_cell end_master } {
  set kind [expr { [string match *.u_tag_ram.* $start_cell] ? "tag" : "data" }]
  set bank [lindex [bank_unit_of $start_cell] 1]
  set end_bank [lindex [bank_unit_of $end_cell] 1]
  if { $end_bank != "" && [string match fakeram* $end_master] } {
    set target [expr { $end_bank == $bank ? "own bank's pins" : "another bank's pins" }]
  } elseif { $end_bank == $bank } {
    set target capture
  } else {
    set target [fill_group_of $end_cell]
    if { $target == "" } {
      set target [unit_of $end_cell]
    }
  }
  if { $kind == "data" && $target == "capture" && [half_of $start_cell] == "" } {
    return "data read to capture"
  }
  return "$kind read to $target, [place_of $start_cell]"
}

# Sort a path into its class
proc class_of { path mode } {
  global page_units
  set start_name [get_full_name [get_property $path startpoint]]
  set end_name [get_full_name [get_property $path endpoint]]
  set start_port [is_port $start_name]
  set end_port [is_port $end_name]
  if { $start_port && [string match *_rst_n $start_name] } {
    return [expr { $mode == "shift" ? "reset pin in test mode" : "input reset" }]
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if { $start_clock != "" && $end_clock != "" && [get_name $start_clock] != [get_name $end_clock] } {
    return "crossing"
  }
  if { $mode == "shift" } {
    return "scan"
  }
  set end_cell [expr { $end_port ? "" : [block_name [cell_of_pin $end_name]] }]
  if { $start_port } {
    set interface [interface_of $start_name]
    if { $interface == "tier ready" && [string match {u_*_port.almost_full*} $end_cell] } {
      return "tier ready to almost full"
    }
    return "input $interface"
  }
  if { $end_port } {
    return "output [interface_of $end_name]"
  }
  set end_master [get_property [get_cells [cell_of_pin $end_name]] ref_name]
  set start_cell [block_name [cell_of_pin $start_name]]
  set start_master [get_property [get_cells [cell_of_pin $start_name]] ref_name]
  if { [string match fakeram* $start_master] && [bank_unit_of $start_cell] != "" } {
    return [read_class $start_cell $end_cell $end_master]
  }
  if { [string match ICG* $end_master] } {
    return "clock gate enable"
  }
  if { [string match u_config_regs.error_log* $end_cell] } {
    if { [string match u_config_regs.sticky_clear* $start_cell] } {
      return "STATUS write to error log"
    }
    if { [string match u_config_regs.sticky* $start_cell] } {
      return "STATUS to error log"
    }
  }
  set start_bank [bank_unit_of $start_cell]
  set end_bank [bank_unit_of $end_cell]
  if { [string match fakeram* $end_master] && $end_bank != "" } {
    return "set index to [place_of $end_cell]"
  }
  if { [string match fakeram* $start_master] } {
    return "SRAM read to capture"
  }
  if { $start_bank != "" && [string match *.u_bank.g_high.read_high* $start_cell] } {
    return "half select, bank [lindex $start_bank 1]"
  }
  if { $start_bank != "" && $end_bank != "" } {
    return "bank check"
  }
  if { $start_bank != "" } {
    return "bank check to decision, bank [lindex $start_bank 1]"
  }
  set start_unit [unit_of $start_cell]
  set end_unit [unit_of $end_cell]
  if { [string match *u_migration_table* $start_unit] || [string match *u_migration_table* $end_unit] } {
    return "migration match and commit"
  }
  foreach start_pattern $page_units {
    foreach end_pattern $page_units {
      if { [string match $start_pattern $start_unit] && [string match $end_pattern $end_unit] } {
        return "page match and decision"
      }
    }
  }
  if { [string match u_ingress* $start_unit] && [string match u_ingress* $end_unit] } {
    return "ingress and decode"
  }
  return "$start_unit to $end_unit"
}

proc compare_slack { first second } {
  set difference [expr { [get_property $first slack] - [get_property $second slack] }]
  return [expr { $difference < 0 ? -1 : ($difference > 0 ? 1 : 0) }]
}

# List the classes that the report always gives, each with its searches
# Each search times the worst path to every endpoint that it reaches from or to the class's own
# objects, so that a class has its worst slack even where no endpoint's worst path is under the limit
# or where another class's path is the worst to its endpoints.
set clock_pairs [list]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if { [get_name $launch] != [get_name $capture] } {
      lappend clock_pairs [list -from $launch -to $capture]
    }
  }
}
set listed [list crossing $clock_pairs]
set optional [dict create]

# Add the shift mode's classes
if { $mode == "shift" } {
  set others [list]
  foreach port [all_inputs -no_clocks] {
    if { ![string match *_rst_n [get_full_name $port]] } {
      lappend others $port
    }
  }
  lappend listed scan [list [list -from [all_registers -cells]] [list -from $others]] \
    "reset pin in test mode" [list [list -from [get_ports *_rst_n]]]
}

# Tell whether the banks have a high half (512 sets)
set two_halves 0
foreach cell [all_registers -cells] {
  if { [string match fakeram* [get_property $cell ref_name]] && [string match *.u_bank.g_high.* [get_full_name $cell]] } {
    set two_halves 1
  }
}

# Find the registers and SRAM macros of the functional classes
# With two halves a bank's macros are also kept by half, and its half select
# register on its own.
if { $mode == "func" } {
  set registers [dict create]
  set macros [dict create]
  set half_macros [dict create]
  set read_macros [dict create]
  set flops [list]
  foreach cell [all_registers -cells] {
    set name [block_name [get_full_name $cell]]
    set bank [bank_unit_of $name]
    if { [string match fakeram* [get_property $cell ref_name]] } {
      dict lappend macros [expr { $bank == "" ? "none" : [lindex $bank 1] }] $cell
      if { $two_halves && $bank != "" } {
        dict lappend half_macros "[lindex $bank 1] [half_of $name]" $cell
      }
      if { $bank != "" } {
        set kind [expr { [string match *.u_tag_ram.* $name] ? "tag" : "data" }]
        dict lappend read_macros [list [lindex $bank 1] [half_of $name] $kind] $cell
      }
      continue
    }
    lappend flops $cell
    if { $bank != "" && [string match *.u_bank.g_high.read_high* $name] } {
      dict lappend registers "half select [lindex $bank 1]" $cell
    }
    if { $bank != "" } {
      dict lappend registers "bank [lindex $bank 1]" $cell
      continue
    }
    set unit [unit_of $name]
    if { [string match *u_migration_table* $unit] } {
      dict lappend registers migration $cell
    } elseif { [string match u_ingress* $unit] } {
      dict lappend registers ingress $cell
    } elseif { [string match u_*_port.almost_full* $name] } {
      dict lappend registers "almost full" $cell
    } elseif { [string match u_config_regs.sticky_clear* $name] } {
      dict lappend registers "status write" $cell
    } elseif { [string match u_config_regs.sticky* $name] } {
      dict lappend registers status $cell
    } elseif { [string match u_config_regs.error_log* $name] } {
      dict lappend registers "error log" $cell
    } else {
      foreach pattern $page_units {
        if { [string match $pattern $unit] } {
          dict lappend registers page $cell
          break
        }
      }
    }
  }
  set banks [lsort -dictionary [lmap key [dict keys $registers "bank *"] { lindex $key 1 }]]
  if { [llength $banks] == 0 } {
    fail "$mode mode, no bank unit (g_bank\[N\].u_bank) in the layout"
  }
  set macro_banks [lsort -dictionary [dict keys $macros]]
  if { $macro_banks != $banks } {
    fail "$mode mode, the SRAM macros sit in banks {$macro_banks}, the bank registers in banks {$banks}"
  }
  foreach { key objects } { migration "migration table registers (u_migration_table)" page "page table registers"
    ingress "ingress registers (u_ingress)" "almost full" "tier port almost-full registers (u_*_port.almost_full)"
    status "STATUS registers (u_config_regs.sticky*)" "error log" "ERROR_LOG registers (u_config_regs.error_log*)" } {
    if { ![dict exists $registers $key] } {
      fail "$mode mode, no $objects in the layout"
    }
  }
  set gates [get_cells -quiet -filter "ref_name=~ICG*"]
  set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name==ENA"]
  if { [llength $gate_enables] == 0 } {
    fail "$mode mode, no clock gate enable pin (ICG*/ENA) in the layout"
  }

  # Find the central registers that a fill's way choice reaches
  # Their units' clock gates count too, because the choice also reaches the
  # gate enables. Of the migration table only the line record counts.
  set fill_targets [dict create]
  foreach cell [concat $flops $gates] {
    set name [block_name [get_full_name $cell]]
    set group [fill_group_of $name]
    if { $group == "migration table" && ![string match *.line_* $name] } {
      continue
    }
    if { $group != "" } {
      dict lappend fill_targets $group $cell
    }
  }
  foreach { group objects } { "stage 3 to 5 overrides" "override registers of stages 3 to 5 (u_core.stage*_override*)"
    "decision queue" "decision queue registers (u_core.u_queue)" LRU "LRU registers (u_core.u_lru)"
    "fill table" "fill table registers (u_core.u_fill_table)"
    "migration table" "migration table line record (u_core.u_migration_table.*line_*)" } {
    if { ![dict exists $fill_targets $group] } {
      fail "$mode mode, no $objects in the layout"
    }
  }
}

# Add the functional classes
if { $mode == "func" } {
  set inputs [dict create]
  foreach port [all_inputs -no_clocks] {
    dict lappend inputs [interface_of [get_full_name $port]] $port
  }
  set outputs [dict create]
  foreach port [all_outputs] {
    dict lappend outputs [interface_of [get_full_name $port]] $port
  }
  foreach interface {M2S "tier ready" NoC migration} {
    if { ![dict exists $inputs $interface] } {
      fail "$mode mode, no input port of the $interface interface"
    }
    lappend listed "input $interface" [list [list -from [dict get $inputs $interface]]]
  }
  lappend listed "tier ready to almost full" \
    [list [list -from [dict get $inputs "tier ready"] -to [dict get $registers "almost full"]]]
  foreach interface {M2S tier NoC migration} {
    if { ![dict exists $outputs $interface] } {
      fail "$mode mode, no output port of the $interface interface"
    }
    lappend listed "output $interface" [list [list -to [dict get $outputs $interface]]]
  }
  proc macro_inputs { cells } {
    set pins [get_pins -of_objects $cells -filter "direction==input"]
    return [lmap pin $pins { if { [get_property $pin is_register_clock] } continue; set pin }]
  }
  # Search the set index from registers only, because a path from a macro to
  # the SRAM pins belongs to that macro's read class.
  set halves [expr { $two_halves ? {low high} : {{}} }]
  foreach bank $banks {
    foreach half $halves {
      foreach kind {tag data} {
        if { ![dict exists $read_macros [list $bank $half $kind]] } {
          fail "$mode mode, bank $bank has no [expr { $half == "" ? "" : "$half half " }]$kind macro"
        }
      }
    }
  }
  if { !$two_halves } {
    set data_searches [list]
    foreach bank $banks {
      lappend listed "set index to bank $bank" [list [list -from $flops -to [macro_inputs [dict get $macros $bank]]]]
      lappend data_searches [list -from [dict get $read_macros [list $bank {} data]]]
    }
    lappend listed "data read to capture" $data_searches
  } else {
    foreach bank $banks {
      foreach half $halves {
        set cells [dict get $half_macros "$bank $half"]
        lappend listed "set index to bank $bank, $half half" [list [list -from $flops -to [macro_inputs $cells]]] \
          "data read to capture, bank $bank, $half half" [list [list -from [dict get $read_macros [list $bank $half data]]]]
      }
      if { ![dict exists $registers "half select $bank"] } {
        fail "$mode mode, bank $bank has no half select register (g_high.read_high)"
      }
      lappend listed "half select, bank $bank" [list [list -from [dict get $registers "half select $bank"]]]
    }
  }

  # Add the tag read classes of each bank and half by endpoint group
  # A tag read class may have no path at all: release 1.7 takes every path
  # from one bank's tag read to another bank's pins away.
  foreach bank $banks {
    set own_pins [macro_inputs [dict get $macros $bank]]
    set other_pins [macro_inputs [concat {*}[lmap other $banks { if { $other == $bank } continue; dict get $macros $other }]]]
    foreach half $halves {
      set tag [dict get $read_macros [list $bank $half tag]]
      set place "bank $bank[expr { $half == "" ? "" : ", $half half" }]"
      set targets [list "own bank's pins" $own_pins "another bank's pins" $other_pins]
      foreach group {"stage 3 to 5 overrides" "decision queue" LRU "fill table" "migration table"} {
        lappend targets $group [dict get $fill_targets $group]
      }
      foreach { target objects } $targets {
        lappend listed "tag read to $target, $place" [list [list -from $tag -to $objects]]
        dict set optional "tag read to $target, $place" 1
      }
    }
  }

  set bank_searches [lmap bank $banks { list -from [dict get $registers "bank $bank"] }]
  lappend listed "bank check" $bank_searches
  foreach bank $banks search $bank_searches {
    lappend listed "bank check to decision, bank $bank" [list $search]
  }
  set migration [dict get $registers migration]
  lappend listed "migration match and commit" [list [list -from $migration] [list -to $migration]] \
    "page match and decision" [list [list -from [dict get $registers page]]] \
    "ingress and decode" [list [list -from [dict get $registers ingress]]] \
    "clock gate enable" [list [list -to $gate_enables]] \
    "STATUS to error log" [list [list -from [dict get $registers status] -to [dict get $registers "error log"]]]
  # Release 1.5 registers the STATUS write's clear mask; earlier layouts have none.
  if { [dict exists $registers "status write"] } {
    lappend listed "STATUS write to error log" \
      [list [list -from [dict get $registers "status write"] -to [dict get $registers "error log"]]]
  } else {
    puts "path_classes: note, no registered STATUS write (u_config_regs.sticky_clear*), so no class of its own"
  }
}

# Find the worst path to each endpoint under the limit
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
puts "path_classes: [llength $paths] endpoints under $slack_limit ps in the $mode mode"
if { [llength $paths] == $count } {
  puts "path_classes: note, the count of $count endpoints was reached, so the class counts are lower bounds"
}

# Sort the endpoints by slack
# The worst slack is kept as a number: the timer's path objects go stale once
# the class searches below ask it for other paths.
set paths [lsort -command compare_slack $paths]
set worst_total [expr { [llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none" }]

# Keep a class's worst slack and path
proc note_worst { classes_name class slack path } {
  upvar $classes_name classes
  if { ![dict exists $classes $class] } {
    dict set classes $class [list $slack 0 0 {} {}]
  }
  lassign [dict get $classes $class] worst failing count start end
  if { $start == "" || $slack < $worst } {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict set classes $class [list $slack $failing $count $start $end]
  }
}

# Keep the SLVT data cells on a class's path
proc note_slvt { class path } {
  global slvt_cells class_slvt
  foreach point [get_property $path points] {
    set cell [cell_of_pin [get_full_name [get_property $point pin]]]
    if { [dict exists $slvt_cells $cell] } {
      dict set class_slvt $class $cell 1
    }
  }
}

# Count each class
set classes [dict create]
set class_slvt [dict create]
set clocks [dict create]
set rows [list]
foreach path $paths {
  set slack [get_property $path slack]
  set end_clock [get_property $path endpoint_clock]
  set end_clock [expr { $end_clock == "" ? "none" : [get_name $end_clock] }]
  if { ![dict exists $clocks $end_clock] } {
    dict set clocks $end_clock $slack
  }
  set class [class_of $path $mode]
  note_worst classes $class $slack $path
  note_slvt $class $path
  dict update classes $class entry {
    lset entry 2 [expr { [lindex $entry 2] + 1 }]
    if { $slack < 0 } {
      lset entry 1 [expr { [lindex $entry 1] + 1 }]
    }
  }
  if { [llength $rows] < $shown } {
    lappend rows [list $slack $class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Search each listed class for its worst path at any slack
# A search also finds paths of other listed classes and lowers their worst slack where it is worse.
# Its paths to the SRAM pins also give each bank's worst pin slack, from registers and from tag reads.
set search_count [expr { [info exists ::env(PATHS_SEARCH_COUNT)] ? $::env(PATHS_SEARCH_COUNT) : $count }]
set searched [dict create]
set sram_inputs [dict create]
foreach {class class_searches} $listed {
  foreach search $class_searches {
    if { [dict exists $searched $search] } {
      continue
    }
    dict set searched $search 1
    foreach path [find_timing_paths -path_delay max {*}$search -group_path_count $search_count -endpoint_path_count 1 -sort_by_slack] {
      set found [class_of $path $mode]
      if { ![dict exists $listed $found] } {
        continue
      }
      set slack [get_property $path slack]
      note_worst classes $found $slack $path
      note_slvt $found $path
      set end [get_full_name [get_property $path endpoint]]
      if { [string match {set index to *} $found] } {
        set kind [expr { [string match wd_in* [string range $end [string last / $end]+1 end]] ? "data" : "address" }]
      } elseif { [string match {tag read to * pins, *} $found] } {
        set kind "tag read"
      } else {
        continue
      }
      set bank [place_of [block_name [cell_of_pin $end]]]
      if { ![dict exists $sram_inputs $bank $kind] || $slack < [dict get $sram_inputs $bank $kind] } {
        dict set sram_inputs $bank $kind $slack
      }
    }
  }
}
puts "path_classes: [dict size $searched] searches for [dict size $listed] listed classes,\
  up to $search_count endpoints each"
set missing [list]
set no_path [list]
foreach class [dict keys $listed] {
  if { [dict exists $classes $class] } {
    continue
  }
  if { [dict exists $optional $class] } {
    lappend no_path $class
  } else {
    lappend missing $class
  }
}
if { [llength $missing] > 0 } {
  fail "$mode mode, no timed path in the listed classes: [join $missing {, }]"
}
if { [llength $no_path] > 0 } {
  puts "path_classes: no path in [llength $no_path] listed classes: [join $no_path {, }]"
}

# Write the report
set stream [open $report_file w]
puts $stream "# $database, $mode mode, parasitics: $parasitics[expr { $all_rvt ? ", every data cell at RVT" : "" }]"
if { $all_rvt } {
  puts $stream "# $swap_note"
}
puts $stream "# [dict size $slvt_cells] SLVT data cells in the layout, clock cells apart"
puts $stream "# worst $shown endpoints: slack in ps, class, startpoint, endpoint"
foreach row $rows {
  lassign $row slack class start end
  puts $stream [format "%8.1f  %-50s %s -> %s" $slack $class $start $end]
}
puts $stream ""
puts $stream "# classes: worst slack in ps, endpoints under 0 ps, endpoints under $slack_limit ps, SLVT data cells on the paths"
puts $stream "# A listed class's worst slack is that of its worst path, whether or not that is the worst path to its endpoint."
puts $stream "# Its SLVT cells are those on the paths gathered: the endpoints under $slack_limit ps and up to $search_count paths a search."
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [lindex [dict get $classes $class] 0] }]]
foreach item $order {
  set class [lindex $item 0]
  lassign [dict get $classes $class] worst failing count
  set note [expr { $count == 0 ? " (none under $slack_limit ps)" : "" }]
  set slvt [expr { [dict exists $class_slvt $class] ? [dict size [dict get $class_slvt $class]] : 0 }]
  puts $stream [format "%8.1f %6d %6d %6d  %s%s" $worst $failing $count $slvt $class $note]
}
foreach class $no_path {
  puts $stream [format "%8s %6d %6d %6d  %s" "no path" 0 0 0 $class]
}

# Add up the tag reads' SLVT cells over every bank and half by endpoint group
# A cell that serves both halves of the fill path counts in both.
if { $mode == "func" } {
  set groups [dict create]
  foreach target {"own bank's pins" "another bank's pins" "stage 3 to 5 overrides" "decision queue" LRU "fill table" "migration table"} {
    set cells [dict create]
    dict for { class members } $class_slvt {
      if { [string match "tag read to $target, *" $class] } {
        set cells [dict merge $cells $members]
      }
    }
    dict set groups $target $cells
  }
  set first_half [dict create]
  foreach target {"stage 3 to 5 overrides" "decision queue" LRU "fill table" "migration table"} {
    set first_half [dict merge $first_half [dict get $groups $target]]
  }
  set pins [dict merge [dict get $groups "own bank's pins"] [dict get $groups "another bank's pins"]]
  set overlap [llength [lmap cell [dict keys $first_half] { if { ![dict exists $pins $cell] } continue; set cell }]]
  puts $stream ""
  puts $stream "# tag reads of every bank and half: SLVT data cells on the paths by endpoint group"
  dict for { target cells } $groups {
    puts $stream [format "%6d  %s" [dict size $cells] $target]
  }
  puts $stream [format "%6d  the pins of every bank, own and another together" [dict size $pins]]
  puts $stream [format "%6d  the five central groups together (%d of them on the paths to the pins too)" \
    [dict size $first_half] $overlap]
}
puts $stream ""
puts $stream "# worst path of each listed class: slack in ps, class, startpoint, endpoint"
foreach item $order {
  set class [lindex $item 0]
  if { [dict exists $listed $class] } {
    lassign [dict get $classes $class] worst failing count start end
    puts $stream [format "%8.1f  %-50s %s -> %s" $worst $class $start $end]
  }
}
foreach class $no_path {
  puts $stream [format "%8s  %s" "no path" $class]
}
if { [dict size $sram_inputs] > 0 } {
  puts $stream ""
  puts $stream "# SRAM inputs by bank: worst slack in ps at the address and enable pins and at the write data pins"
  puts $stream "# from registers, and at any pin from a tag read"
  foreach bank [lsort -dictionary [dict keys $sram_inputs]] {
    set figures [list]
    foreach kind {address data "tag read"} {
      set figure [expr { [dict exists $sram_inputs $bank $kind] ? [dict get $sram_inputs $bank $kind] : "none" }]
      lappend figures [expr { $figure == "none" ? $figure : [format %.1f $figure] }]
    }
    puts $stream [format "%8s %8s %8s  %s" {*}$figures $bank]
  }
}
# Name each bank's corner from its macros' places
if { $mode == "func" } {
  set core [[ord::get_db_block] getCoreArea]
  set middle_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
  set middle_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
  puts $stream ""
  puts $stream "# banks by corner"
  foreach bank $banks {
    set sum_x 0.0
    set sum_y 0.0
    set cells [dict get $macros $bank]
    foreach cell $cells {
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set corner [expr { $sum_y / [llength $cells] > $middle_y ? "north" : "south" }]-[expr { $sum_x / [llength $cells] > $middle_x ? "east" : "west" }]
    puts $stream [format "bank %s  %s" $bank $corner]
  }
}
puts $stream ""
puts $stream "# capture clocks: worst slack in ps"
dict for {clock worst} $clocks {
  puts $stream [format "%8.1f  %s" $worst $clock]
}

# List the spare flops by clock with their clock arrival
# A spare flop's D is tied and its Q is open, so it starts and ends no path;
# the clock arrival at its CLK pin shows that its clock's tree reaches it.
if { $mode == "func" } {
  puts $stream ""
  puts $stream "# spare flops: clock, count, late clock arrival at CLK in ps (earliest to latest)"
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set spares [lmap cell [all_registers -cells -clock $clock_name] { if { ![string match spare_* [get_full_name $cell]] } continue; set cell }]
    if { [llength $spares] == 0 } {
      puts $stream [format "%-10s %4d" $clock_name 0]
      continue
    }
    set arrivals [list]
    foreach cell $spares {
      set pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts $stream [format "%-10s %4d  %.1f to %.1f" $clock_name [llength $spares] [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
close $stream
puts "path_classes: $mode mode, worst slack $worst_total ps, [dict size $classes] classes, report $report_file"
