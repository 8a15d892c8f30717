# Hand-off netlist, abstract, pin order, parasitics and constraints

set failures 0
proc fail {message} {
    puts "views: FAIL, $message"
    incr ::failures
}

# Run a report and return its text, stopping on an error
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$status} {
        error $result
    }
    return $text
}

proc read_file {name} {
    set stream [open $name]
    set text [read $stream]
    close $stream
    return $text
}

# Link the netlist against the slow libraries
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design -no_black_boxes $::env(DESIGN_NAME)
if {![sta::network_is_linked]} {
    puts "views: FAIL, $::env(VIEWS_NETLIST) does not link"
    exit 1
}
puts "views: the netlist links, [llength [get_cells *]] instances"

# Collect the top's ports
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
if {[info exists ::env(VIEWS_PORTS)]} {
    set stream [open $::env(VIEWS_PORTS) w]
    dict for {name direction} $ports {
        puts $stream "$name $direction"
    }
    close $stream
}

if {[info exists ::env(VIEWS_LEF)]} {
    # Read the abstract's pins
    set pins [dict create]
    set pin ""
    foreach line [split [read_file $::env(VIEWS_LEF)] \n] {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set pins $pin {direction "" use "" shapes {}}
            continue
        }
        if {$pin eq ""} {
            continue
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
            dict set pins $pin direction [string tolower $direction]
        } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
            dict set pins $pin use $use
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict with pins $pin {
                lappend shapes [list $layer $x0 $y0 $x1 $y1]
            }
        }
    }
    if {![info exists width]} {
        puts "views: FAIL, $::env(VIEWS_LEF) gives no SIZE"
        exit 1
    }

    # Read the pin order
    set order [dict create]
    foreach line [split [read_file $::env(VIEWS_PIN_ORDER)] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[scan $line "%s %s %f %f %s" edge layer x y name] != 5} {
            puts "views: FAIL, unreadable line in $::env(VIEWS_PIN_ORDER): $line"
            exit 1
        }
        if {[dict exists $order $name]} {
            fail "$name stands twice in the pin order"
        }
        dict set order $name [list $edge $layer $x $y]
    }

    # Compare the signal pins with the ports and the pin order
    foreach name [dict keys $ports] {
        if {![dict exists $pins $name]} {
            fail "port $name has no pin in the abstract"
        }
        if {![dict exists $order $name]} {
            fail "port $name is missing from the pin order"
        }
    }
    set signals 0
    dict for {name pin} $pins {
        set use [dict get $pin use]
        set shapes [dict get $pin shapes]
        if {$use in {POWER GROUND}} {
            continue
        }
        incr signals
        if {![dict exists $ports $name]} {
            fail "abstract pin $name is no port of the netlist"
            continue
        }
        if {[dict get $pin direction] ne [dict get $ports $name]} {
            fail "$name is [dict get $pin direction] in the abstract and [dict get $ports $name] in the netlist"
        }
        set expected [expr {$name in $::env(VIEWS_CLOCKS) ? "CLOCK" : "SIGNAL"}]
        if {$use ne $expected} {
            fail "$name has USE $use in the abstract, not $expected"
        }
        if {[llength $shapes] != 1} {
            fail "$name has [llength $shapes] shapes in the abstract"
            continue
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$layer ni $::env(VIEWS_SIGNAL_LAYERS)} {
            fail "$name is on $layer, outside the signal layers $::env(VIEWS_SIGNAL_LAYERS)"
        }
        if {![dict exists $order $name]} {
            continue
        }
        lassign [dict get $order $name] edge planned x y
        if {$layer ne $planned} {
            fail "$name is on $layer in the abstract and on $planned in the pin order"
        }
        if {abs(($x0 + $x1) / 2 - $x) > 0.001 || abs(($y0 + $y1) / 2 - $y) > 0.001} {
            fail "$name lies at ($x0 $y0 $x1 $y1) in the abstract, not at ($x $y) as in the pin order"
        }
        set edges [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
            south [expr {$y0 == 0}] north [expr {$y1 == $height}]]
        if {![dict exists $edges $edge] || ![dict get $edges $edge]} {
            fail "$name does not touch the $edge edge, as the pin order has it"
        }
    }
    puts "views: $signals signal pins checked against [dict size $ports] ports and [dict size $order] pin order lines"

    # Check the supply pins
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name]} {
            fail "the abstract has no $name pin"
            continue
        }
        if {[dict get $pins $name use] ne $use} {
            fail "$name has USE [dict get $pins $name use], not $use"
        }
        set layers [lsort -unique [lmap shape [dict get $pins $name shapes] {lindex $shape 0}]]
        if {$layers ne $::env(VIEWS_SUPPLY_LAYER)} {
            fail "$name has shapes on {$layers}, not on $::env(VIEWS_SUPPLY_LAYER) alone"
        }
        puts "views: $name has [llength [dict get $pins $name shapes]] shapes on $layers"
    }
}

if {[info exists ::env(VIEWS_SPEF)]} {
    # Check that the parasitics cover every net that has wires
    # A net whose pins all sit on one instance, such as a full adder's carry
    # that feeds its own sum, has no wire and no entry in the SPEF.
    read_spef $::env(VIEWS_SPEF)
    set report [capture {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        puts "views: FAIL, no count in the parasitic annotation report"
        exit 1
    }
    set internal 0
    set open 0
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        if {[string first / $name] < 0} {
            fail "input $name drives a net without parasitics"
            continue
        }
        set driver [get_pins $name]
        # A free spare cell's output is left unconnected and has no wire
        if {[get_nets -quiet -of_objects $driver] in {"" NULL}} {
            incr open
            continue
        }
        set owners [lsort -unique [lmap load [get_pins -of_objects [get_nets -of_objects $driver]] {
            get_full_name [get_cells -of_objects $load]
        }]]
        if {$owners eq [list [get_full_name [get_cells -of_objects $driver]]]} {
            incr internal
        } else {
            fail "$name drives a net across instances without parasitics"
        }
    }
    if {$internal + $open != $count} {
        fail "$count drivers lack parasitics, $internal of them inside one instance and $open unconnected"
    }
    puts "views: [file tail $::env(VIEWS_SPEF)] covers every net between instances ($internal nets inside one\
        instance have no wire, and $open outputs are unconnected)"
}

if {[info exists ::env(VIEWS_CHECK_SDC)]} {
    # Read the mode's constraints and look for gaps
    # A name that matches nothing is only a warning in the static timer.
    # In the shift mode the clock gates' held test enable stops the clock in
    # the static timer, so the registers behind them stay unconstrained there.
    if {[catch {capture {read_sdc $::env(VIEWS_CHECK_SDC)}} report] || [regexp {Warning|Error} $report]} {
        puts $report
        puts "views: FAIL, $::env(VIEWS_CHECK_SDC) does not read cleanly"
        exit 1
    }
    set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
    if {[info exists ::env(VIEWS_CHECK_ENDPOINTS)]} {
        lappend checks -unconstrained_endpoints
    }
    set report [capture {check_setup -verbose {*}$checks}]
    if {[regexp {Warning} $report]} {
        puts $report
        fail "check_setup finds gaps in $::env(VIEWS_CHECK_SDC)"
    }
    puts "views: [file tail $::env(VIEWS_CHECK_SDC)] matches the netlist, checked with check_setup $checks"

    # Report the slack with the hand-off views
    if {[info exists ::env(VIEWS_SPEF)]} {
        foreach side {max min} {
            set report [capture {report_worst_slack -$side -digits 1}]
            puts "views: slow corner, [string trim $report] ps"
        }
    }
}

if {$failures} {
    puts "views: FAIL, $failures faults"
    exit 1
}
puts "views: PASS"
