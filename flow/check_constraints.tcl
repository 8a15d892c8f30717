# Constraint check

# Load the slow corner and the placed design
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_DB)

# Make every query that finds nothing an error, so that a constraint that matches nothing stops the read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [strict_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

# Read the constraints
puts "constraints: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Refuse missing delays, unclocked registers and unconstrained endpoints
set report $::env(CHECK_REPORT)
check_setup -verbose > $report
set handle [open $report]
set text [read $handle]
close $handle
if {[regexp {Warning} $text]} {
    puts $text
    error "constraints: check_setup is not clean for $::env(CHECK_SDC)"
}
puts "constraints: $::env(CHECK_SDC) matches the design and leaves no endpoint unconstrained"
