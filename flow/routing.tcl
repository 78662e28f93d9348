# ----------------------------------------------------------------------------
# routing.tcl  Routing, antenna rounds and the ECO tail
# ----------------------------------------------------------------------------

# Repair at global routing leaves a few nets just over the ratio once
# routed (ten nets up to 234 against 200 in run route-r2), so each round
# adds diodes and routes the changed nets again. The fill comes out first,
# since the diodes found no free site beside it (DPL-0036 in run route-r3).
# The fill is placed again after each round, and also when no round runs.
proc route_with_antenna_rounds {route_options rounds antenna_report} {
    detailed_route {*}$route_options
    for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas -ratio_margin 10
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$route_options
    }
    check_antennas -report_file $antenna_report
}

# The global routing stage's layers and capacities (flow/global_route.tcl)
proc global_route_layers {} {
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal [lindex [split $::env(SIGNAL_LAYERS) -] 0]-$::env(GRT_TOP_LAYER) \
        -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(GRT_TOP_LAYER) 1.0
}

# Placement and pins of every instance, and the pins of every signal net
proc snapshot {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set state net [$net getName] \
            [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $state
}

# Nets whose pins changed, or that touch a new, resized or moved instance
proc changed_nets {block before} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
            lappend changed $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set key [$inst getName]
            if {![dict exists $before inst $key] ||
                [dict get $before inst $key] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

# How far the legalisation moved the cells that it placed, in um
proc moves_report {block before} {
    set moves {}
    set far_cells {}
    foreach inst [$block getInsts] {
        set key [$inst getName]
        if {![dict exists $before inst $key]} continue
        lassign [lindex [dict get $before inst $key] 1] x y
        lassign [$inst getLocation] x2 y2
        if {$x != $x2 || $y != $y2} {
            set move [expr {(abs($x2 - $x) + abs($y2 - $y)) / 1000.0}]
            lappend moves $move
            if {$move > 10.0} {
                lappend far_cells [format "    %s (%s) %.2f um" $key [[$inst getMaster] getName] $move]
            }
        }
    }
    set moves [lsort -real $moves]
    if {![llength $moves]} { return "legalisation moved no cell" }
    set far 0
    foreach move $moves { if {$move > 10.0} { incr far } }
    return [format "legalisation moved %d cells: median %.2f um, largest %.2f um, %d over 10 um" \
        [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end] $far]\n[join $far_cells \n]
}

# Legalisation of the cells that an ECO added, and with resized set of
# those that it resized too: every other placed cell is locked meanwhile.
proc legalise_new_cells {block before {resized 0}} {
    set held {}
    foreach inst [$block getInsts] {
        set key [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before inst $key]} continue
        if {$resized && [lindex [dict get $before inst $key] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    set failed [catch {detailed_placement} message]
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {$failed} { return -code error $message }
}

# The tail of every ECO on the routed database: the wires of the nets whose
# pins changed or moved are taken out, the incremental global route gives
# them guides (STEM.guide, none on GRT_TOP_LAYER), the fill goes back, and
# the detailed router keeps the wires that stand and routes the rest, with
# the antenna rounds. Reports are STEM_congestion.rpt, STEM_drc.rpt and
# STEM_antenna.rpt.
proc reroute_changed_nets {block before stem report} {
    set nets [changed_nets $block $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $report "[llength $nets] nets routed again"
    flush $report
    global_route -end_incremental -congestion_report_file ${stem}_congestion.rpt
    write_guides $stem.guide
    set guides [open $stem.guide]
    set above [regexp -all -line " $::env(GRT_TOP_LAYER)\$" [read $guides]]
    close $guides
    if {$above} { error "$above route guides on $::env(GRT_TOP_LAYER), which carries no signals" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    # The detailed router takes its layers from the global router's, which
    # reach TopMetal1 here: left so, it put 41 um of signal wire on
    # TopMetal1 (run route-r5). The signal layers are set back first.
    flow_layers
    set route_options [list -output_drc ${stem}_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
    route_with_antenna_rounds $route_options $::env(ANTENNA_ROUNDS) ${stem}_antenna.rpt
}
