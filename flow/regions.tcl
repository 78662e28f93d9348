# ----------------------------------------------------------------------------
# regions.tcl  Floorplan regions of the plan, found from the macros
# ----------------------------------------------------------------------------

# Returns {name {x0 y0 x1 y1} ...} in DBU: the bar runs between the inner
# ways, the corridor between the west and east ways.
proc plan_regions {block way_master} {
    set core [$block getCoreArea]
    set cx0 [$core xMin]
    set cy0 [$core yMin]
    set cx1 [$core xMax]
    set cy1 [$core yMax]
    set middle_y [expr {($cy0 + $cy1) / 2}]
    set middle_x [expr {($cx0 + $cx1) / 2}]
    set bar_y0 $cy0
    set bar_y1 $cy1
    set corridor_x0 $cx0
    set corridor_x1 $cx1
    set ways {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $way_master} continue
        set box [$inst getBBox]
        lappend ways $box
        if {[$box yMax] <= $middle_y} { set bar_y0 [expr {max($bar_y0, [$box yMax])}] }
        if {[$box yMin] >= $middle_y} { set bar_y1 [expr {min($bar_y1, [$box yMin])}] }
        if {[$box xMax] <= $middle_x} { set corridor_x0 [expr {max($corridor_x0, [$box xMax])}] }
        if {[$box xMin] >= $middle_x} { set corridor_x1 [expr {min($corridor_x1, [$box xMin])}] }
    }
    if {[llength $ways] != 8} { error "expected eight ways of $way_master, found [llength $ways]" }

    # Lane channels: the gap between the two ways of each quadrant
    set channels {}
    foreach {x0 x1} [list $cx0 $corridor_x0 $corridor_x1 $cx1] {
        foreach side {south north} {
            set boxes [lmap box $ways {
                expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 &&
                      (($side eq "south") == ([$box yMax] <= $middle_y)) ? $box : [continue]}
            }]
            set bottoms [lsort -integer [lmap box $boxes { $box yMin }]]
            set tops    [lsort -integer [lmap box $boxes { $box yMax }]]
            lappend channels [list $x0 [lindex $tops 0] $x1 [lindex $bottoms end]]
        }
    }

    return [list \
        west_bar       [list [list $cx0 $bar_y0 $corridor_x0 $bar_y1]] \
        centre         [list [list $corridor_x0 $bar_y0 $corridor_x1 $bar_y1]] \
        east_bar       [list [list $corridor_x1 $bar_y0 $cx1 $bar_y1]] \
        lane_channels  $channels \
        south_corridor [list [list $corridor_x0 $cy0 $corridor_x1 $bar_y0]] \
        north_corridor [list [list $corridor_x0 $bar_y1 $corridor_x1 $cy1]]]
}

# Cell area and free row area inside each region, in um2
proc region_density {block regions} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set result {}
    foreach {name boxes} $regions {
        set free 0.0
        set used 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach row [$block getRows] {
                set r [$row getBBox]
                set w [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
                set h [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
                if {$w > 0 && $h > 0} { set free [expr {$free + double($w) * $h}] }
            }
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || ![$inst isPlaced]} continue
                lassign [$inst getLocation] x y
                set cx [expr {$x + [$master getWidth] / 2}]
                set cy [expr {$y + [$master getHeight] / 2}]
                if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
                }
            }
        }
        set scale [expr {double($dbu) * $dbu}]
        lappend result $name [list [expr {$used / $scale}] [expr {$free / $scale}]]
    }
    return $result
}
