# ----------------------------------------------------------------------------
# sides.tcl  Start of global placement with every unit on its side
# ----------------------------------------------------------------------------

# Unit of a cell: the first part of its name, a lane with its index
proc cell_unit {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(g_lane\[[0-9]+\])\.} $name -> lane]} { return $lane }
    return [lindex [split $name .] 0]
}

# Channel p lies between ways 2p and 2p+1 from the west and holds their
# lanes and the units that extra_units gives it.
proc channel_units {block regions way_master extra_units} {
    set ways {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $way_master} { lappend ways $inst }
    }
    set ways [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $ways]
    set channel_of [dict create]
    foreach {name boxes} $regions {
        if {![regexp {^channel_([0-9]+)$} $name -> index]} continue
        foreach way [lrange $ways [expr {2 * $index}] [expr {2 * $index + 1}]] {
            dict set channel_of [cell_unit $way] $name
        }
    }
    foreach {unit index} $extra_units {
        if {![dict exists $regions channel_$index]} { error "unit $unit: no lane channel $index" }
        dict set channel_of $unit channel_$index
    }
    return $channel_of
}

# The placer's initial solution keeps the cells' order but crowds them in
# the middle of the core, where the lanes meet the bar. Each region's cells
# are spread evenly over the region by their rank in x and in y, so that
# every unit starts on its side, in its initial order, with little overlap.
# A start from the crowded solution with each cell merely mirrored to its
# side (run place-r15a) let the spreading carry whole lanes into the next
# channel. The global placer's own fences are not used, because it counts
# every macro of the core against each fence.
proc seed_sides {block regions way_master extra_units} {
    set channel_of [channel_units $block $regions $way_master $extra_units]
    set core [$block getCoreArea]
    set top  [lindex [lindex [dict get $regions bar] 0] 3]

    set members [dict create]
    set counts  [dict create bar 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        set unit [cell_unit $inst]
        if {[dict exists $channel_of $unit]} {
            dict incr counts $unit
            dict lappend members [dict get $channel_of $unit] $inst
        } else {
            dict incr counts bar
            dict lappend members bar $inst
        }
    }
    foreach unit [dict keys $channel_of] {
        if {![dict exists $counts $unit]} { error "channel unit $unit has no cell" }
        puts "[dict get $channel_of $unit]: [dict get $counts $unit] cells of $unit"
    }
    puts "bar: [dict get $counts bar] cells"

    dict for {region cells} $members {
        lassign [lindex [dict get $regions $region] 0] x0 y0 x1 y1
        set count [llength $cells]
        set by_x [lsort -integer -index 1 [lmap inst $cells { list $inst [lindex [$inst getLocation] 0] }]]
        set by_y [lsort -integer -index 1 [lmap inst $cells { list $inst [lindex [$inst getLocation] 1] }]]
        set rank 0
        foreach item $by_x {
            set new_x([lindex $item 0]) [expr {$x0 + round(($rank + 0.5) * ($x1 - $x0) / $count)}]
            incr rank
        }
        set rank 0
        foreach item $by_y {
            set inst [lindex $item 0]
            set master [$inst getMaster]
            set x [expr {min($new_x($inst), $x1 - [$master getWidth])}]
            set y [expr {min($y0 + round(($rank + 0.5) * ($y1 - $y0) / $count), $y1 - [$master getHeight])}]
            $inst setLocation $x $y
            incr rank
        }
    }
}
