# ----------------------------------------------------------------------------
# detour.tcl  Repeaters moved off paths across the SRAM rows
# ----------------------------------------------------------------------------

# The SRAMs block Metal2 and Metal4, the only vertical signal layers, and
# the repair commands put repeaters on straight Steiner paths. A repeater
# that ends up on the far side of an SRAM row from the rest of its net
# leaves a net that must run round the row, which the global router does
# not find. Such a repeater is moved, on its own side, to the nearest
# column that no SRAM of the span blocks, so that the net runs through the
# corridor or a channel mouth.
proc repeater_cell {inst} {
    return [regexp {^(place|wire|max_length|fanout|load_slew|rebuffer|split|hold)[0-9]} [$inst getName]]
}

proc pin_point {iterm} {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_crossing_repeaters {block} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {20 * $dbu}]
    set gap    [expr {15 * $dbu}]
    set die    [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }

    set moved 0
    set left  0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set points {}
        foreach iterm [$net getITerms] { lappend points [list $iterm {*}[pin_point $iterm]] }
        if {[llength $points] < 2} continue

        foreach box $macros {
            set below {}
            set above {}
            foreach point $points {
                lassign $point iterm x y
                if {$x <= [$box xMin] + $margin || $x >= [$box xMax] - $margin} continue
                if {$y <= [$box yMin]} { lappend below $point }
                if {$y >= [$box yMax]} { lappend above $point }
            }
            if {![llength $below] || ![llength $above]} continue

            # The side that holds a single repeater moves
            set side [expr {[llength $below] <= [llength $above] ? $below : $above}]
            set inst [[lindex $side 0 0] getInst]
            if {[llength $side] != 1 || ![repeater_cell $inst] || [$inst isFixed]} {
                incr left
                break
            }

            # Columns clear of every SRAM between the two sides
            set low  [tcl::mathfunc::min {*}[lmap point $points { lindex $point 2 }]]
            set high [tcl::mathfunc::max {*}[lmap point $points { lindex $point 2 }]]
            set spans {}
            foreach other $macros {
                if {[$other yMax] > $low && [$other yMin] < $high} { lappend spans [list [$other xMin] [$other xMax]] }
            }
            lassign [$inst getLocation] x y
            set best ""
            foreach span $spans {
                foreach column [list [expr {[lindex $span 0] - $gap}] [expr {[lindex $span 1] + $gap}]] {
                    if {$column < [$die xMin] + $gap || $column > [$die xMax] - $gap} continue
                    set clear 1
                    foreach other $spans {
                        if {$column > [lindex $other 0] - $gap / 2 && $column < [lindex $other 1] + $gap / 2} { set clear 0 }
                    }
                    if {$clear && ($best eq "" || abs($column - $x) < abs($best - $x))} { set best $column }
                }
            }
            if {$best eq ""} {
                incr left
                break
            }
            $inst setLocation $best $y
            incr moved
            break
        }
    }
    puts "Repeaters moved off SRAM crossings: $moved; crossing nets left: $left"
    return $moved
}
