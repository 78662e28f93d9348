# ----------------------------------------------------------------------------
# eco.tcl  One round of timing repair on extracted parasitics
# ----------------------------------------------------------------------------

# Round ECO_ROUND reads ECO_IN (the routed database, or the previous round's)
# with the parasitics that flow/eco_extract.tcl extracted from it in a
# session of its own (with the extraction in this session, the resizer
# crashed in the global router's callbacks in run route-r5), and writes
# ECO_OUT. Where the extracted slack misses a margin, it repairs setup and
# hold, buffers the outputs of macros whose load nears their capacitance
# limit, legalises the new and resized cells alone, removes the wires of
# every net whose pins changed or moved, and routes those nets again (an
# incremental global route, then detailed routing of the nets without
# wires, with antenna rounds). The next round reads the result with new
# parasitics, so what the rerouting changed is seen and repaired again.

set out $::env(FLOW_DIR)
set round $::env(ECO_ROUND)

source flow/platform.tcl
source flow/routing.tcl
source flow/extraction.tcl
read_db $::env(ECO_IN)
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# A buffer at each such pin, which then drives the net's loads. The
# resizer's insert_buffer stopped on its own legalisation here (signal 8 in
# Opendp::pointOffMacro), so the buffer is made and connected in the
# database, left at the pin, and legalised with the resized cells.
proc buffer_macro_outputs {block loaded report} {
    set master [[ord::get_db] findMaster $::env(ECO_MACRO_OUTPUT_BUFFER)]
    set count 0
    foreach entry $loaded {
        lassign $entry iterm cap
        lassign [$iterm getAvgXY] found x y
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master eco_macro_out_${::round}_$count]
        set pin_net [odb::dbNet_create $block eco_macro_out_net_${::round}_$count]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $report [format "  buffered %s/%s (%.1f fF)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $cap]
        incr count
    }
    return $count
}

# Masters of every instance, by name
proc masters {block} {
    set state [dict create]
    foreach inst [$block getInsts] { dict set state [$inst getName] [[$inst getMaster] getName] }
    return $state
}

# Room for the cells that a repair pass resized (their master differs from
# the pass's start). Each row is a list of items {x0 x1 kind inst}, where
# kind is "wall" (row ends, blockages, macros, fixed cells and the clock
# tree's cells), "cell" (a cell that kept its master, which may be pushed
# up to max_shift from where it stood at the round's start) or
# "resized". A stretch of resized cells between two other items takes the
# space between them; where that is too short, the neighbours are pushed
# right, or else left, each by at most max_shift and never across a wall;
# where neither serves, the resize with the largest growth is undone and
# the stretch tried again. Cells added by the pass are left to the
# legalisation, as are the cells added in the round (in before, a snapshot,
# they are missing). Returns the instances whose resize was undone.
proc make_room {block before start max_shift} {
    set db [ord::get_db]
    set far 1000000000
    set rows [dict create]
    set grid [dict create]
    set height 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set box [$row getBBox]
        dict lappend segments $y [list [$box xMin] [$box xMax]]
        set site [[$row getSite] getWidth]
        dict set grid $y [list [expr {$x % $site}] $site]
        set height [[$row getSite] getHeight]
    }
    dict for {y segs} $segments {
        set segs [lsort -integer -index 0 $segs]
        set items [list [list -$far [lindex $segs 0 0] wall {} -$far]]
        for {set i 1} {$i < [llength $segs]} {incr i} {
            lappend items [list [lindex $segs [expr {$i - 1}] 1] [lindex $segs $i 0] wall {} [lindex $segs [expr {$i - 1}] 1]]
        }
        lappend items [list [lindex $segs end 1] $far wall {} [lindex $segs end 1]]
        dict set rows $y $items
    }
    # Blockages and macros are walls in every row that they overlap
    set boxes {}
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    foreach box $boxes {
        dict for {y items} $rows {
            if {$y < [$box yMax] && $y + $height > [$box yMin]} {
                dict lappend rows $y [list [$box xMin] [$box xMax] wall {} [$box xMin]]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$inst getName]
        if {![dict exists $before inst $name]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $rows $y]} { error "[$inst getName] stands on no row" }
        set kind [expr {[$inst getPlacementStatus] eq "FIRM" ? "wall" :
                        [dict get $start $name] ne [$master getName] ? "resized" : "cell"}]
        # The clock tree's cells stay where they are
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set kind wall
            }
        }
        set orig [lindex [dict get $before inst $name] 1 0]
        dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] $kind $inst $orig]
    }
    set undone {}
    dict for {y items} $rows {
        lassign [dict get $grid $y] offset site
        # Overlapping walls are merged
        set walls {}
        set others {}
        foreach item [lsort -integer -index 0 $items] {
            if {[lindex $item 2] ne "wall"} { lappend others $item; continue }
            if {[llength $walls] && [lindex $item 0] <= [lindex $walls end 1]} {
                lset walls end 1 [expr {max([lindex $walls end 1], [lindex $item 1])}]
            } else {
                lappend walls $item
            }
        }
        set items [lsort -integer -index 0 [concat $walls $others]]
        set n [llength $items]
        set i 0
        while {$i < $n} {
            if {[lindex $items $i 2] ne "resized"} { incr i; continue }
            set j $i
            set width 0
            while {$j < $n && [lindex $items $j 2] eq "resized"} {
                incr width [expr {[lindex $items $j 1] - [lindex $items $j 0]}]
                incr j
            }
            set left [lindex $items [expr {$i - 1}] 1]
            set right [lindex $items $j 0]
            set placed [room_in_row $items $i $j $left $right $width $max_shift $offset $site]
            if {$placed eq ""} {
                # Undo the resize with the largest growth, and try again
                set best -1
                set growth -1
                for {set k $i} {$k < $j} {incr k} {
                    set inst [lindex $items $k 3]
                    set old [[$db findMaster [dict get $start [$inst getName]]] getWidth]
                    set g [expr {[lindex $items $k 1] - [lindex $items $k 0] - $old}]
                    if {$g > $growth} { set growth $g; set best $k }
                }
                set inst [lindex $items $best 3]
                $inst swapMaster [$db findMaster [dict get $start [$inst getName]]]
                lappend undone $inst
                set x0 [lindex $items $best 0]
                lset items $best [list $x0 [expr {$x0 + [[$inst getMaster] getWidth]}] cell $inst [lindex $items $best 4]]
                continue
            }
            foreach {k x0} $placed {
                set item [lindex $items $k]
                set w [expr {[lindex $item 1] - [lindex $item 0]}]
                lset items $k [list $x0 [expr {$x0 + $w}] {*}[lrange $item 2 end]]
            }
            set i $j
        }
        foreach item $items {
            lassign $item x0 x1 kind inst orig
            if {$inst eq ""} continue
            lassign [$inst getLocation] x y
            if {$x != $x0} { $inst setLocation $x0 $y }
        }
    }
    return $undone
}

# New positions {index x0 ...} for the resized cells i..j-1 of a row (total
# width), with the neighbours pushed where needed; empty where no room is
# found within max_shift.
proc room_in_row {items i j left right width max_shift offset site} {
    set n [llength $items]
    # In place: each cell keeps its position where it can
    if {$width <= $right - $left} {
        set positions {}
        set limit $left
        for {set k $i} {$k < $j} {incr k} {
            set x [expr {max([lindex $items $k 0], $limit)}]
            lappend positions $x
            set limit [expr {$x + [lindex $items $k 1] - [lindex $items $k 0]}]
        }
        set limit $right
        for {set k [expr {$j - 1}]} {$k >= $i} {incr k -1} {
            set w [expr {[lindex $items $k 1] - [lindex $items $k 0]}]
            set x [expr {min([lindex $positions [expr {$k - $i}]], $limit - $w)}]
            lset positions [expr {$k - $i}] $x
            set limit $x
        }
        set placed {}
        for {set k $i} {$k < $j} {incr k} { lappend placed $k [lindex $positions [expr {$k - $i}]] }
        return $placed
    }
    # Packed against the left neighbour, the right neighbours pushed right
    set start [expr {$left + (($offset - $left) % $site + $site) % $site}]
    set placed [pack $items $i $j $start $max_shift]
    set limit [expr {$start + $width}]
    for {set k $j} {$k < $n && [llength $placed]} {incr k} {
        lassign [lindex $items $k] x0 x1 kind inst orig
        if {$x0 >= $limit} { return $placed }
        if {$kind eq "wall" || abs($limit - $orig) > $max_shift} break
        lappend placed $k $limit
        set limit [expr {$limit + $x1 - $x0}]
    }
    # Packed against the right neighbour, the left neighbours pushed left
    set start [expr {$right - $width}]
    set start [expr {$start - (($start - $offset) % $site + $site) % $site}]
    set placed [pack $items $i $j $start $max_shift]
    if {![llength $placed]} { return "" }
    set limit $start
    for {set k [expr {$i - 1}]} {$k >= 0} {incr k -1} {
        lassign [lindex $items $k] x0 x1 kind inst orig
        if {$x1 <= $limit} { return $placed }
        if {$kind eq "wall"} { return "" }
        set x [expr {$limit - ($x1 - $x0)}]
        if {abs($orig - $x) > $max_shift} { return "" }
        lappend placed $k $x
        set limit $x
    }
    return ""
}

# Cells i..j-1 side by side from x, none further than max_shift from where
# it stood at the round's start; empty where one would be
proc pack {items i j x max_shift} {
    set placed {}
    for {set k $i} {$k < $j} {incr k} {
        if {abs($x - [lindex $items $k 4]) > $max_shift} { return "" }
        lappend placed $k $x
        incr x [expr {[lindex $items $k 1] - [lindex $items $k 0]}]
    }
    return $placed
}

# The plan that flow/eco_extract.tcl wrote: the slacks at the start of the
# round, in ns, and the macro outputs to buffer
set setup_start 0.0
set hold_start 0.0
set loaded {}
set plan [open $out/6_3_eco_${round}_plan.txt]
foreach line [split [read $plan] "\n"] {
    switch -- [lindex $line 0] {
        setup  { set setup_start [lindex $line 1] }
        hold   { set hold_start [lindex $line 1] }
        output { lappend loaded [list [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]] [lindex $line 3]] }
    }
}
close $plan

set report [open $out/6_3_eco_rounds.txt a]
puts $report "round $round"
set repaired [expr {$setup_start < $::env(ECO_SETUP_MARGIN) || $hold_start < $::env(ECO_HOLD_MARGIN) || [llength $loaded]}]
puts $report [format "start: setup %.3f ns, hold %.3f ns, %d macro outputs over %s fF" \
    $setup_start $hold_start [llength $loaded] $::env(ECO_MACRO_OUTPUT_CAP)]
if {$repaired} {
    set before [snapshot $block]
    # Repair sizes cells and swaps pins, so that every wire of the routed
    # database stands, and the extracted parasitics stay valid but for the
    # pins' loads. The resizer's buffering builds its trees from the global
    # routes that the router derives from the detailed wires, and stopped on
    # nets whose pins share a routing cell (RSZ-0074).
    # The global router follows each edit of the resizer, and crashed on
    # the first one (signal 11 in addDirtyNet, run route-r5) unless it had
    # loaded its routes from the guides that the database keeps: asking it
    # whether it has routes loads them. The changed nets alone are then
    # routed again: a global route of every net counted the detailed wires
    # twice, left overflow, and the detailed router refused its guides after
    # an antenna round (DRT-0352, run route-r5).
    if {![grt::have_routes]} { error "the routed database has no route guides" }
    global_route_layers
    global_route -start_incremental
    # The macro outputs are buffered before the parasitics are read, so
    # that the new nets simply have none until the next extraction.
    puts $report "  [buffer_macro_outputs $block $loaded $report] macro outputs buffered"
    # The resizer drops the parasitics of every net that a resize touches,
    # and those nets then have no wire at all (run route-r7: a nand2_1 that
    # drives 84 fF of extracted wire was seen to drive 9 fF, and Rev B's
    # round estimated -0.025 ns and extracted -0.714 ns). Placement
    # estimates cannot stand in for them (EST-0104 once parasitics are read
    # from SPEF), so the extracted parasitics are read again after each
    # pass, and each pass starts from the wires.
    set spefs [lmap corner $stage_corners { string cat $out/6_3_eco_${round}_$corner.spef }]
    read_corner_spefs $spefs
    remove_fillers
    # A resized cell that has no room where it stands was moved by the
    # legalisation up to 198 um (Rev B's trial round: 194 of 676 resized
    # cells more than 10 um), and its nets' new wires took back most of
    # what the repair had gained (-0.093 ns estimated, -0.704 ns extracted).
    # Such resizes are undone and held, and the repair goes on around them.
    set held_masters {}
    set max_shift [expr {round($::env(ECO_MAX_SHIFT) * [$block getDbUnitsPerMicron])}]
    for {set pass 1} {$pass <= $::env(ECO_REPAIR_PASSES)} {incr pass} {
        set start [masters $block]
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
        set undone [make_room $block $before $start $max_shift]
        read_corner_spefs $spefs
        foreach inst $undone { $inst setDoNotTouch 1 ; lappend held_masters $inst }
        puts $report [format "  pass %d: setup %.3f ns after undoing %d resizes without room" \
            $pass [sta::worst_slack -corner slow -max] [llength $undone]]
    }
    foreach inst $held_masters { $inst setDoNotTouch 0 }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    puts $report [format "repaired: setup %.3f ns, hold %.3f ns before routing" \
        [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
    flush $report
    # The estimate, for comparison with the next extraction
    report_stage 6_3_eco_${round}_estimate
    # Cells that kept their master stay where they are; only new and resized
    # cells are legalised.
    legalise_new_cells $block $before 1
    puts $report [moves_report $block $before]
    # The incremental route has no congestion iterations: with 808 changed
    # cells it stopped Rev B on overflow (GRT-0116), and allowed to leave
    # it, both levels' antenna rounds then stopped in the detailed router
    # (DRT-0352).
    reroute_changed_nets $block $before $out/6_3_eco_$round $report
} else {
    puts $report "no repair: the margins are met"
}
close $report
check_placement

write_db $::env(ECO_OUT)
