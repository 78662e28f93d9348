# ----------------------------------------------------------------------------
# ways.tcl  Repeaters moved off the turned ways
# ----------------------------------------------------------------------------

proc bar_top {block regions} {
    return [lindex [lindex [dict get $regions bar] 0] 3]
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
