# ----------------------------------------------------------------------------
# fences.tcl  Lanes and channel units fenced into the lane channels
# ----------------------------------------------------------------------------

# The ways block Metal1 to Metal4, so a net between two channels crosses a
# way on Metal5 alone, where the grid's via stacks leave half the tracks.
# Each channel therefore holds its two lanes and the units that the
# specification gives it, and every other cell stays in the bar.

# Unit of a cell: the first part of its name, a lane with its index
proc cell_unit {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(g_lane\[[0-9]+\])\.} $name -> lane]} { return $lane }
    return [lindex [split $name .] 0]
}

# Channel of each fenced unit: channel p lies between ways 2p and 2p+1
# from the west and holds their lanes and its units from extra_units.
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

# The global placer's fences count every fixed macro of the core against
# each fence's free area, so a fence of one channel has a negative free
# area (GPL-0302, "uniform density -0.0500") and the placer diverges
# (GPL-0307), and the legalizer needs ten minutes for a fence of the bar.
# The sides are therefore kept by placement steps. After a free global
# placement, a cell on the wrong side is mirrored to its own side: a
# channel's cell about the channel's mouth into it, and a bar cell in a
# channel down into the bar, its height above the mouth scaled to the
# bar's. After legalization the bar is spread by global placement while the
# channels are held full, their cells fixed and fill cells on their free
# sites. The channels cannot be spread the same way: with the bar held
# full, the placer's count of fixed area exceeds the core (utilization
# -101.8%).
proc bar_top {block regions} {
    return [lindex [lindex [dict get $regions bar] 0] 3]
}

proc place_sides {block regions way_master extra_units fill_cells density} {
    set channel_of [channel_units $block $regions $way_master $extra_units]
    set core [$block getCoreArea]
    set top [bar_top $block $regions]
    set scale [expr {double($top - [$core yMin]) / ([$core yMax] - $top)}]

    set counts [dict create]
    set channel_cells {}
    set bar_cells {}
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set unit [cell_unit $inst]
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [$box xMin]
        set y [$box yMin]
        if {[dict exists $channel_of $unit]} {
            dict incr counts $unit
            lappend channel_cells $inst
            lassign [lindex [dict get $regions [dict get $channel_of $unit]] 0] cx0 cy0 cx1 cy1
            if {$y < $cy0} { set y [expr {2 * $cy0 - $y - $height}] }
            set x [expr {min(max($x, $cx0), $cx1 - $width)}]
            set y [expr {min(max($y, $cy0), $cy1 - $height)}]
        } else {
            dict incr counts bar
            lappend bar_cells $inst
            if {$y + $height > $top} {
                set y [expr {max(round($top - $height - ($y + $height - $top) * $scale), [$core yMin])}]
            }
        }
        if {$x != [$box xMin] || $y != [$box yMin]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    foreach unit [dict keys $channel_of] {
        if {![dict exists $counts $unit]} { error "channel unit $unit has no cell" }
        puts "[dict get $channel_of $unit]: [dict get $counts $unit] cells of $unit"
    }
    puts "bar: [dict get $counts bar] cells; cells moved to their side: $moved"

    # Fill cells go only on free sites of a legal placement.
    detailed_placement
    spread_side $block $bar_cells $channel_cells $top below $fill_cells $density
}

# Global placement of one side's cells with the other side held full
proc spread_side {block movable fixed top side fill_cells density} {
    foreach inst $fixed { $inst setPlacementStatus FIRM }
    filler_placement $fill_cells
    set fills {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        if {($side eq "below") == ($y < $top)} {
            odb::dbInst_destroy $inst
        } else {
            $inst setPlacementStatus FIRM
            lappend fills $inst
        }
    }
    # Not timing-driven: its repair would add cells to neither side.
    global_placement -skip_initial_place -density $density
    foreach inst $fills { odb::dbInst_destroy $inst }
    foreach inst $fixed { $inst setPlacementStatus PLACED }
}

# Repair puts repeaters on straight paths, some of them over a way. Each
# such cell moves sideways into the nearer channel, or down into the bar
# from over an edge way.
proc move_off_ways {block regions way_master} {
    set top [bar_top $block $regions]
    set core [$block getCoreArea]
    set ways {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $way_master} { lappend ways [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$y < $top} continue
        foreach box $ways {
            if {$x < [$box xMin] || $x >= [$box xMax]} continue
            set width [expr {[$cell xMax] - [$cell xMin]}]
            set left  [expr {[$box xMin] - [$core xMin] > 20000 ? $x - [$box xMin] : 1e12}]
            set right [expr {[$core xMax] - [$box xMax] > 20000 ? [$box xMax] - $x : 1e12}]
            if {$left < $right} {
                $inst setLocation [expr {[$box xMin] - $width}] [$cell yMin]
            } elseif {$right < 1e12} {
                $inst setLocation [$box xMax] [$cell yMin]
            } else {
                $inst setLocation [$cell xMin] [expr {$top - ([$cell yMax] - [$cell yMin])}]
            }
            incr moved
        }
    }
    puts "Cells moved off the ways: $moved"
}
