# Placement and supply check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Check the cells' placement
check_placement -verbose
puts "layout: placement is legal"

# Check each SRAM: placed, fixed, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "layout: macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "layout: macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "layout: macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "layout: [llength $macros] macros placed, fixed, inside the core and apart"

# Check that every supply pin is connected
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "layout: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$open} {
    error "layout: $open supply pins are unconnected"
}

# Check that each supply grid is joined up
check_power_grid -net VDD
check_power_grid -net VSS
puts "layout: every supply pin is connected and both grids are joined"
