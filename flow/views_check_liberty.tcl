# Hand-off timing models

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

# Read each corner's model into its own corner
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
    set report [capture {read_liberty -corner $corner $model}]
    if {[regexp {Warning|Error} $report]} {
        puts $report
        fail "$model does not read cleanly"
    }
}

# Read the netlist's ports
set ports [dict create]
set stream [open $::env(VIEWS_PORTS)]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        dict set ports {*}$line
    }
}
close $stream
if {![dict size $ports]} {
    puts "views: FAIL, no ports in $::env(VIEWS_PORTS)"
    exit 1
}

# Compare each model's pins with the ports
foreach corner $corners {
    set cell [get_lib_cells $::env(DESIGN_NAME)_$corner/$::env(DESIGN_NAME)]
    set pins [dict create]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [get_property $port direction]
        if {$direction in {power ground}} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                dict set pins [get_name [$members next]] $direction
            }
            $members finish
        } else {
            dict set pins [get_name $port] $direction
        }
    }
    $iterator finish
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "port $name has no pin in the $corner model"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "$name is [dict get $pins $name] in the $corner model and $direction in the netlist"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            fail "pin $name of the $corner model is no port of the netlist"
        }
    }
    puts "views: $corner model has the netlist's [dict size $ports] ports"
}

# Instantiate the model in a wrapper with the same ports
set declarations {}
set connections {}
set iterator [[get_lib_cells $::env(DESIGN_NAME)_[lindex $corners 0]/$::env(DESIGN_NAME)] liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
        continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections $name
}
$iterator finish
set wrapper $::env(VIEWS_WORK)/model_wrapper.v
set stream [open $wrapper w]
puts $stream "module model_wrapper ([join $connections {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $::env(DESIGN_NAME) u_block ([join [lmap name $connections {string cat .$name ($name)}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design -no_black_boxes model_wrapper

# Time every output from both clocks
foreach clock $::env(VIEWS_CLOCKS) {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock $::env(VIEWS_CLOCKS) {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Collect the clock-to-output delay of each output at each corner
proc output_delays {corner side} {
    set report [capture {
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 100000 -endpoint_path_count 1
    }]
    set delays [dict create]
    foreach line [split $report \n] {
        if {[regexp {^(\S+) \(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> name required actual slack]} {
            if {![dict exists $delays $name]
                || ($side eq "max" && $actual > [dict get $delays $name])
                || ($side eq "min" && $actual < [dict get $delays $name])} {
                dict set delays $name $actual
            }
        }
    }
    return $delays
}

# Check that every output is slower at each slower corner
# A model written with several corners loaded takes the slow corner's
# clock-to-output at every corner, which hides hold misses at the top.
set slow [lindex $corners 0]
foreach side {max min} {
    set delays [dict create]
    foreach corner $corners {
        dict set delays $corner [output_delays $corner $side]
    }
    set outputs [dict keys [dict get $delays $slow]]
    if {![llength $outputs]} {
        puts "views: FAIL, no output is timed from a clock in the $slow model"
        exit 1
    }
    foreach name $outputs {
        set previous ""
        foreach corner $corners {
            if {![dict exists $delays $corner $name]} {
                fail "$name has a $side clock-to-output arc at $slow and none at $corner"
                break
            }
            set delay [dict get $delays $corner $name]
            if {$previous ne "" && $delay >= [lindex $previous 1]} {
                fail "$name $side clock-to-output is $delay ps at $corner, not below [lindex $previous 1] ps at [lindex $previous 0]"
            }
            set previous [list $corner $delay]
        }
    }
    set summary [lmap corner $corners {
        set values [dict values [dict get $delays $corner]]
        format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }]
    puts "views: $side clock-to-output of [llength $outputs] outputs, [join $summary {, }]"
}

if {$failures} {
    puts "views: FAIL, $failures faults"
    exit 1
}
puts "views: PASS"
