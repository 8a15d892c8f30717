# Metal-only ECO on spare cells

set base $::env(ECO_BASE)
set changes $::env(ECO_CHANGES)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

read_db $base
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]
puts "eco: read $base"

proc fail {message} {
    error "eco: $message"
}

# Find a pin by the name that the description gives it
# The database escapes brackets in names that synthesis gave to registers.
proc find_iterm {block text} {
    if {![regexp {^(.+)/([^/]+)$} $text -> inst_name pin_name]} {
        fail "$text is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fail "instance $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock port that reaches a clock pin through gates, buffers and inverters
proc pin_clock {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Read the description
set gates {}
set moves {}
set stream [open $changes]
set number 0
foreach line [split [read $stream] "\n"] {
    incr number
    set text [string trim [regsub {#.*$} $line {}]]
    if {$text eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $text]
    set keyword [lindex $words 0]
    if {$keyword eq "gate" && [llength $words] >= 4} {
        set connections {}
        foreach word [lrange $words 3 end] {
            if {![regexp {^([A-Za-z][A-Za-z0-9]*)=(net|pin):(\S+)$} $word -> pin kind source]} {
                fail "$changes:$number: '$word' is not PIN=net:NAME or PIN=pin:INSTANCE/PIN"
            }
            if {[dict exists $connections $pin]} {
                fail "$changes:$number: pin $pin given twice"
            }
            dict set connections $pin [list $kind $source]
        }
        foreach gate $gates {
            if {[dict get $gate name] eq [lindex $words 1]} {
                fail "$changes:$number: gate [lindex $words 1] named twice"
            }
        }
        lappend gates [dict create name [lindex $words 1] function [lindex $words 2] connections $connections line $number]
    } elseif {$keyword eq "flop" && [llength $words] >= 5} {
        set connections {}
        foreach word [lrange $words 3 end] {
            if {![regexp {^([A-Za-z][A-Za-z0-9]*)=(net|pin):(\S+)$} $word -> pin kind source]} {
                fail "$changes:$number: '$word' is not PIN=net:NAME or PIN=pin:INSTANCE/PIN"
            }
            if {$pin eq "CLK"} {
                fail "$changes:$number: the clock pin stays on its tree; name the clock instead"
            }
            if {[dict exists $connections $pin]} {
                fail "$changes:$number: pin $pin given twice"
            }
            dict set connections $pin [list $kind $source]
        }
        foreach gate $gates {
            if {[dict get $gate name] eq [lindex $words 1]} {
                fail "$changes:$number: gate [lindex $words 1] named twice"
            }
        }
        lappend gates [dict create name [lindex $words 1] function flop clock [lindex $words 2] \
            connections $connections line $number]
    } elseif {$keyword eq "move" && [llength $words] == 3 && [regexp {^net:(\S+)$} [lindex $words 2] -> target]} {
        lappend moves [dict create load [lindex $words 1] net $target line $number]
    } else {
        fail "$changes:$number: not understood: $text"
    }
}
close $stream
puts "eco: [llength $gates] gates and [llength $moves] moved pins in $changes"
foreach gate $gates {
    if {[dict exists $gate clock] && [$block findBTerm [dict get $gate clock]] eq "NULL"} {
        fail "$changes:[dict get $gate line]: no clock port [dict get $gate clock]"
    }
}

# Record every instance before the edits
set instances_before [instance_table $block]

# Record every net's wire, to find the nets whose wires the router moves
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [wire_signature $net]
    }
}

# Find the spare tie nets and the free spare cells
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set tie_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [list [$inst getName] $inst]
    }
}
set spares [lsort -index 0 $spares]
puts "eco: [llength $spares] spare cells, [dict size $tie_nets] spare tie nets"

# Find the clock of every spare flop
set spare_clocks {}
set clock_count {}
foreach entry $spares {
    set inst [lindex $entry 1]
    if {[is_register $inst]} {
        set clock [pin_clock [$inst findITerm CLK]]
        dict set spare_clocks [$inst getName] $clock
        dict incr clock_count [expr {$clock eq "" ? "no clock" : $clock}]
    }
}
puts "eco: spare flops by clock: [join [lmap {clock count} $clock_count {format "%d on %s" $count $clock}] {, }]"

proc is_free {inst tie_nets} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Connect an instance's pin, with dont_touch lifted for the edit
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} {
            dict set flags [$touched getName] [$touched isDoNotTouch]
            $touched setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} {
            $touched setDoNotTouch [dict get $flags [$touched getName]]
        }
    }
    $inst setDoNotTouch $kept
}

global_route -start_incremental

# Rewire one spare cell for each gate
set made {}
set chosen {}
set touched {}
set report_gates {}
foreach gate $gates {
    set name [dict get $gate name]
    set function [dict get $gate function]
    set connections [dict get $gate connections]

    # Resolve the sources and the anchor points of the gate
    set points {}
    set sources {}
    set output_pins {}
    dict for {pin source} $connections {
        lassign $source kind text
        if {$kind eq "pin"} {
            set iterm [find_iterm $block $text]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "gate $name: $text has no net"
            }
            lappend points [iterm_point $iterm]
            dict set sources $pin $net
        } elseif {[dict exists $made $text]} {
            lappend points [inst_point [dict get $chosen [dict get $made $text]]]
            dict set sources $pin [$block findNet $text]
        } else {
            if {[$block findNet $text] ne "NULL"} {
                fail "gate $name: net $text is in the base layout, not made by an earlier gate or new"
            }
            lappend output_pins $pin
            dict set sources $pin $text
        }
    }
    if {[llength $output_pins] != 1} {
        fail "gate $name: [llength $output_pins] new output nets, one expected"
    }
    set output_pin [lindex $output_pins 0]
    set output_net [dict get $sources $output_pin]
    foreach move $moves {
        if {[dict get $move net] eq $output_net} {
            lappend points [iterm_point [find_iterm $block [dict get $move load]]]
        }
    }
    set anchor_x 0.0
    set anchor_y 0.0
    foreach point $points {
        set anchor_x [expr {$anchor_x + [lindex $point 0] / double([llength $points])}]
        set anchor_y [expr {$anchor_y + [lindex $point 1] / double([llength $points])}]
    }

    # Check that a flop joins only registers of its own clock
    # The driver of each input net and each load moved onto the output net
    # count, where they are registers.
    if {$function eq "flop"} {
        set clock [dict get $gate clock]
        set joined {}
        dict for {pin source} $sources {
            if {$pin eq $output_pin} {
                continue
            }
            foreach term [$source getITerms] {
                if {[$term isOutputSignal]} {
                    lappend joined [$term getInst]
                }
            }
        }
        foreach move $moves {
            if {[dict get $move net] eq $output_net} {
                lappend joined [[find_iterm $block [dict get $move load]] getInst]
            }
        }
        foreach inst $joined {
            if {[is_register $inst]} {
                set other [pin_clock [$inst findITerm CLK]]
                if {$other ne $clock} {
                    fail "flop $name on $clock joins register [$inst getName] on [expr {$other eq "" ? "no clock" : $other}]"
                }
            }
        }
    }

    # Take the nearest free spare of the function, or for a flop the nearest free spare flop of its clock
    set best NULL
    set best_distance 0
    set other_clocks {}
    foreach entry $spares {
        set inst [lindex $entry 1]
        if {$function eq "flop"} {
            if {![is_register $inst] || ![is_free $inst $tie_nets]} {
                continue
            }
            if {[dict get $spare_clocks [$inst getName]] ne $clock} {
                dict incr other_clocks [dict get $spare_clocks [$inst getName]]
                continue
            }
        } elseif {[is_register $inst] && [string match "${function}x*" [[$inst getMaster] getName]]} {
            fail "gate $name: $function is a flop; a flop statement names its clock"
        } elseif {![string match "${function}x*" [[$inst getMaster] getName]] || ![is_free $inst $tie_nets]} {
            continue
        }
        lassign [inst_point $inst] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL" && $function eq "flop"} {
        fail "flop $name: no free spare flop on $clock (free on other clocks: [expr {[dict size $other_clocks] ? $other_clocks : "none"}])"
    }
    if {$best eq "NULL"} {
        fail "gate $name: no free spare cell of function $function"
    }
    set master [$best getMaster]
    dict for {pin source} $sources {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            fail "gate $name: [$master getName] has no pin $pin"
        }
        if {($pin eq $output_pin) != ([$mterm getIoType] eq "OUTPUT")} {
            fail "gate $name: pin $pin of [$master getName] is [$mterm getIoType]"
        }
    }

    # Move the inputs off the tie nets, onto the sources
    dict for {pin source} $sources {
        set iterm [$best findITerm $pin]
        if {$pin eq $output_pin} {
            set net [odb::dbNet_create $block $output_net]
            reconnect $iterm $net
            dict set made $output_net $name
            dict set touched $output_net "new"
        } else {
            dict set touched [[$iterm getNet] getName] "tie lost a load"
            reconnect $iterm $source
            if {![dict exists $touched [$source getName]]} {
                dict set touched [$source getName] "gained a load"
            }
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $sources [[$iterm getMTerm] getName]]
                && !([is_register $best] && [[$iterm getMTerm] getName] eq "CLK")} {
            puts "eco: gate $name leaves [$best getName]/[[$iterm getMTerm] getName] on its tie net"
        }
    }
    dict set chosen $name $best
    lassign [inst_point $best] x y
    if {$function eq "flop"} {
        set function "flop:$clock"
    }
    lappend report_gates [list $name $function [$best getName] [$master getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}] [expr {$best_distance / $dbu}]]
    puts [format "eco: gate %s (%s) on %s at %.3f %.3f, %.3f um from its anchor" $name $function [$best getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$best_distance / $dbu}]]
}

# Move the load pins
foreach move $moves {
    set iterm [find_iterm $block [dict get $move load]]
    set net [$block findNet [dict get $move net]]
    if {$net eq "NULL"} {
        fail "line [dict get $move line]: no net [dict get $move net]"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] "lost a load"
    }
    reconnect $iterm $net
    if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] "gained a load"
    }
    puts "eco: moved [dict get $move load] to [dict get $move net]"
}

proc wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# Remove the wires of the touched nets
set length_before {}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    dict set length_before $net_name [wire_length $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: removed the wires of [dict size $touched] touched nets"

global_route -end_incremental

# Route in detail, and again where pins of untouched nets lose their access
# A routed block can stop with DRT-1231 on nets that the edit did not touch:
# their wires are removed as well and the route is run again.
set drc_report [file join $reports route_drc.rpt]
set extra {}
set round 1
set start [clock seconds]
while {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    if {![string match *DRT-1231* $message] || $round >= 3} {
        fail "detailed routing stopped: $message"
    }
    set found {}
    foreach word [regexp -all -inline {[^\s,;(){}]+} $message] {
        if {[regexp {^(.+)/([^/]+)$} $word] && ![catch {find_iterm $block $word} iterm] && [$iterm getNet] ne "NULL"} {
            lappend found [[$iterm getNet] getName]
        } elseif {[$block findNet $word] ne "NULL"} {
            lappend found $word
        }
    }
    set found [lsort -unique $found]
    set new {}
    foreach net_name $found {
        if {![dict exists $touched $net_name] && ![dict exists $extra $net_name]} {
            lappend new $net_name
        }
    }
    if {[llength $new] == 0} {
        fail "DRT-1231 names no net that can be routed again: $message"
    }
    global_route -start_incremental
    foreach net_name $new {
        set net [$block findNet $net_name]
        dict set extra $net_name 1
        dict set touched $net_name "DRT-1231 round $round"
        dict set length_before $net_name [wire_length $net]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco: DRT-1231 in round $round, wires of [llength $new] more nets removed: $new"
    incr round
}
set route_seconds [expr {[clock seconds] - $start}]

# Count the router's violations
set category [$block findMarkerCategory DRC]
if {$category eq "NULL" || ![file exists $drc_report]} {
    fail "the router left no violation count"
}
set violations [$category getMarkerCount]
set stream [open $drc_report]
set report_text [string trim [read $stream]]
close $stream
if {$violations == 0 && $report_text ne ""} {
    fail "$drc_report lists violations that the router did not count"
}
puts "eco: detailed routing in $route_seconds s, $violations violations"
if {$violations > 0} {
    fail "$violations routing violations, see $drc_report"
}

# Find the untouched nets whose wires the router moved
set moved {}
dict for {net_name signature} $signatures {
    if {![dict exists $touched $net_name] && [wire_signature [$block findNet $net_name]] ne $signature} {
        lappend moved $net_name
    }
}
puts "eco: the router moved the wires of [llength $moved] untouched nets"

# Check that every touched net joins its pins by metal
set opens {}
set wrong_layers {}
foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    foreach parts [net_shapes $net] {
        foreach part $parts {
            if {![regexp {^(M[1-7]|V[1-6])$} [lindex $part 0]]} {
                lappend wrong_layers "$net_name [lindex $part 0]"
            }
        }
    }
    set parts [net_parts $net]
    if {$parts > 1} {
        lappend opens "$net_name ($parts parts)"
    }
}
if {[llength $wrong_layers] > 0} {
    fail "wiring outside M1 to M7: [lrange $wrong_layers 0 9]"
}
if {[llength $opens] > 0} {
    fail "open nets: $opens"
}
puts "eco: every touched net joins its pins"

# Check that no cell was added, removed, moved or changed
set instances_after [instance_table $block]
set differences [cell_differences $instances_before $instances_after]
if {[llength $differences] > 0} {
    fail "the cells differ from the base: [lrange $differences 0 9]"
}
puts "eco: [llength $instances_after] cells, all as in the base"

# Write the report
set report [open [file join $reports eco_report.txt] w]
puts $report "ECO [file tail $changes] on $base"
puts $report ""
puts $report "Gates"
puts $report [format "%-12s %-8s %-22s %-22s %9s %9s %9s %9s %9s" gate function spare master x_um y_um anchor_x anchor_y distance]
foreach entry $report_gates {
    puts $report [format "%-12s %-8s %-22s %-22s %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$entry]
}
puts $report ""
puts $report "Rerouted nets: [dict size $touched]"
if {[dict size $extra] > 0} {
    puts $report "Nets rerouted after DRT-1231: [lsort [dict keys $extra]]"
}
puts $report [format "%-40s %-20s %10s %10s %10s" net reason before_um after_um added_um]
set total_before 0
set total_after 0
foreach net_name [lsort [dict keys $touched]] {
    set before [dict get $length_before $net_name]
    set after [wire_length [$block findNet $net_name]]
    incr total_before $before
    incr total_after $after
    puts $report [format "%-40s %-20s %10.3f %10.3f %10.3f" $net_name [dict get $touched $net_name] \
        [expr {$before / $dbu}] [expr {$after / $dbu}] [expr {($after - $before) / $dbu}]]
}
puts $report [format "%-40s %-20s %10.3f %10.3f %10.3f" total "" \
    [expr {$total_before / $dbu}] [expr {$total_after / $dbu}] [expr {($total_after - $total_before) / $dbu}]]
puts $report ""
puts $report "Untouched nets whose wires the router moved: [llength $moved]"
foreach net_name $moved {
    puts $report "  $net_name"
}
puts $report ""
puts $report "Detailed routing: $route_seconds s, $violations violations, [expr {$round - 1}] DRT-1231 rounds"
close $report
puts [format "eco: %d nets rerouted, wire %.3f um before and %.3f um after" [dict size $touched] \
    [expr {$total_before / $dbu}] [expr {$total_after / $dbu}]]

# Write the rerouted shapes for the DRC window record
set stream [open [file join $reports eco_shapes.txt] w]
puts $stream "# net layer x0 y0 x1 y1 (um)"
foreach net_name [lsort [concat [dict keys $touched] $moved]] {
    foreach parts [net_shapes [$block findNet $net_name]] {
        foreach part $parts {
            lassign $part layer x0 y0 x1 y1
            puts $stream [format "%s %s %.3f %.3f %.3f %.3f" $net_name $layer \
                [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
        }
    }
}
close $stream

# Write the ECO layout as the base's final views are written
write_db [file join $results 6_final.odb]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def [file join $results 6_final.def]
set physical {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $results 6_final.v]
puts "eco: wrote $results/6_final.odb, .def and .v"
