# ECO layout checks

# List every instance with its master, place, orientation and status
proc instance_table {block} {
    set table {}
    foreach inst [$block getInsts] {
        lappend table [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $table]
}

# List the cells that were added, removed or changed
proc cell_differences {before after} {
    set table [dict create]
    foreach entry $before {
        dict set table [lindex $entry 0] $entry
    }
    set differences {}
    foreach entry $after {
        set name [lindex $entry 0]
        if {![dict exists $table $name]} {
            lappend differences "added $entry"
        } elseif {[dict get $table $name] ne $entry} {
            lappend differences "changed [dict get $table $name] to $entry"
        }
        dict unset table $name
    }
    foreach name [dict keys $table] {
        lappend differences "removed [dict get $table $name]"
    }
    return $differences
}

# Collect a net's routed shapes as layer and box in database units
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            set parts {}
            foreach box [$via getBoxes] {
                lappend parts [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
            lappend shapes $parts
        } else {
            lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return $shapes
}

proc overlaps {a b} {
    foreach part_a $a {
        lassign $part_a layer_a ax0 ay0 ax1 ay1
        foreach part_b $b {
            lassign $part_b layer_b bx0 by0 bx1 by1
            if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}


# Count the parts of a net that metal joins, each holding a pin
proc net_parts {net} {
    set nodes [net_shapes $net]
    set pins 0
    foreach iterm [$net getITerms] {
        set parts {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend parts [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend nodes $parts
        incr pins
    }
    foreach bterm [$net getBTerms] {
        set parts {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend parts [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend nodes $parts
        incr pins
    }
    if {$pins < 2} {
        return 1
    }

    # Join overlapping shapes, and count the groups that hold a pin
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[overlaps [lindex $nodes $i] [lindex $nodes $j]]} {
                set root_i $i
                while {$parent($root_i) != $root_i} {set root_i $parent($root_i)}
                set root_j $j
                while {$parent($root_j) != $root_j} {set root_j $parent($root_j)}
                set parent($root_i) $root_j
            }
        }
    }
    set groups {}
    for {set i [expr {$count - $pins}]} {$i < $count} {incr i} {
        set root $i
        while {$parent($root) != $root} {set root $parent($root)}
        dict set groups $root 1
    }
    return [dict size $groups]
}
