# ----------------------------------------------------------------------------
# gates.tcl  Clock gates cloned to their register groups
# ----------------------------------------------------------------------------

proc sink_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks split in two along the longer side of their box, again and again,
# until each group holds at most limit sinks
proc split_sinks {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set points {}
    foreach iterm $iterms {
        lassign [sink_centre $iterm] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]

    # The cut falls on a multiple of limit, so that groups stay full
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {($groups / 2) * $limit}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_sinks [lrange $sorted $cut end] $limit]]
}

# Every clock gate whose gated clock reaches more than limit sinks is copied
# once for each further group of sinks. A copy shares the gate's clock,
# enable and test enable, drives its own group and stands at the group's
# centre; the original keeps the first group and moves to its centre. The
# tree then clocks each gate close to its registers, so that the enable
# keeps most of the cycle.
proc clone_clock_gates {block limit} {
    set clones 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match *lgcp* [$master getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $sinks] <= $limit} continue
        incr gates
        set groups [split_sinks $sinks $limit]
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
                foreach pin {CLK GATE SCE} {
                    set source [$inst findITerm $pin]
                    if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                        [$gate findITerm $pin] connect [$source getNet]
                    }
                }
                set group_net [odb::dbNet_create $block "[$net getName]_clone$index"]
                [$gate findITerm GCLK] connect $group_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $group_net
                }
                incr clones
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [sink_centre $iterm] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    puts "Clock gates cloned: $gates gates, $clones copies added"
}
