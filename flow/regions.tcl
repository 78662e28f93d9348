# ----------------------------------------------------------------------------
# regions.tcl  Floorplan regions of the plan, found from the macros
# ----------------------------------------------------------------------------

# Returns {name {{x0 y0 x1 y1} ...} ...} in DBU: the bar under the way
# band, and each lane channel between the two ways of a pair.
proc plan_regions {block way_master} {
    set core [$block getCoreArea]
    set ways {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $way_master} { lappend ways [$inst getBBox] }
    }
    if {[llength $ways] != 8} { error "expected eight ways of $way_master, found [llength $ways]" }
    set ways [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $ways]

    set band_y0 [tcl::mathfunc::min {*}[lmap box $ways { $box yMin }]]
    set regions [list bar [list [list [$core xMin] [$core yMin] [$core xMax] $band_y0]]]
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [lindex $ways [expr {2 * $pair}]]
        set east [lindex $ways [expr {2 * $pair + 1}]]
        lappend regions channel_$pair [list [list [$west xMax] $band_y0 [$east xMin] [$core yMax]]]
    }
    return $regions
}

# Cell area and free row area inside each region, in um2. Filler cells
# are no logic and stay out.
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
                if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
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
