# ----------------------------------------------------------------------------
# skew.tcl  Clock arrival ECO on the routed database
# ----------------------------------------------------------------------------

# Reads SKEW_IN (the ECO stage's database), the parasitics and the plan that
# flow/skew_plan.tcl wrote from it, and writes SKEW_OUT. A sink of the
# clock (a register or an SRAM) is clocked later by buffers put in front of
# its clock pins, and earlier by moving its clock pins (or the first of its
# buffers) up to the net ahead of the buffer that drives them. The timing
# is updated after each edit.
#  - The plan's entries come first: SRAMs and early registers get buffers
#    until their clock arrives the planned delay later.
#  - Then SKEW_PASSES passes over the paths whose setup slack is under
#    SKEW_SETUP_MARGIN at the slow corner (the worst SKEW_MAX_PATHS of
#    them, each endpoint's worst path alone): each endpoint whose own paths
#    have more slack than those that it launches is clocked later, and each
#    startpoint the other way earlier, one edit at a time, each kept only
#    where it raises the worse of the two slacks (in and out) by at least
#    5 ps. Each buffer is the cell of SKEW_BUFFERS that raises it most.
# Every edit keeps hold at the sink's inputs and outputs at
# SKEW_HOLD_MARGIN or above (with the fast corner loaded), the sink's
# arrival in the plan's window, and the clock pins that it touches within
# the clock slew limit at the typical corner (flow/clock_slew.tcl); a move
# up the tree is kept only onto a net that keeps the moved pins near its
# other pins and stays compact (retap_ok). The new
# cells alone are then legalised, and the changed nets routed again, as in
# the ECO stage (flow/eco.tcl).

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/routing.tcl
source flow/extraction.tcl
read_db $::env(SKEW_IN)
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_corner_spefs [lmap corner $stage_corners { string cat $out/6_4_skew_$corner.spef }]
source flow/clock_slew.tcl

# Procedures of another stage's script, which defines them ahead of its
# commands (flow/skew_close.tcl takes this stage's so)
proc source_procs {file names} {
    set source [open $file]
    set text [read $source]
    close $source
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names} {
            uplevel #0 $command
        }
        set command ""
    }
    foreach name $names {
        if {[info procs ::$name] eq ""} { error "$file defines no procedure $name" }
    }
}

# ----------------------------------------------------------------------------
# Timing at a sink
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Late arrival at the slow corner (the later of the two corners)
proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc worst {values} {
    set worst 1e9
    foreach value $values {
        if {[string is double -strict $value]} { set worst [expr {min($worst, $value)}] }
    }
    return $worst
}

proc shown {slack} {
    return [expr {$slack >= 1e9 ? "-" : [format %.3f $slack]}]
}

# Worst slack (max: setup, min: hold) at the signal inputs of an instance,
# its clocks left out, or at its outputs
proc pin_slack {inst direction side} {
    set values {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne $direction || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        lappend values [get_property [sta_pin $iterm] slack_$side]
    }
    return [worst $values]
}

# The worse of the setup slacks in and out, and whether hold keeps its
# margin at both
proc score {inst} {
    return [expr {min([pin_slack $inst INPUT max], [pin_slack $inst OUTPUT max])}]
}
proc hold_ok {inst} {
    return [expr {min([pin_slack $inst INPUT min], [pin_slack $inst OUTPUT min]) >= $::env(SKEW_HOLD_MARGIN)}]
}

# The clock pins of a sink: a register's CLK; an SRAM's clock pins on one
# net, that of pin where it is named, else all of them, which must then
# share one net (a way of Rev B has a clock net for each port)
proc clock_pins {inst {pin ""}} {
    if {[[$inst getMaster] isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[regexp {^[A-Z]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
        if {$pin ne ""} {
            set net [[$inst findITerm $pin] getNet]
            set pins [lmap iterm $pins { expr {[$iterm getNet] eq $net ? $iterm : [continue]} }]
        }
    } else {
        set pins [list [$inst findITerm CLK]]
    }
    if {![llength $pins] || [lindex $pins 0] eq "NULL"} { error "no clock pin at [$inst getName]" }
    return $pins
}

# The clock pins of a sink, or "" where they are on more than one net
proc one_net_pins {inst} {
    set pins [clock_pins $inst]
    set nets [lsort -unique [lmap iterm $pins { [$iterm getNet] getName }]]
    return [expr {[llength $nets] == 1 ? $pins : ""}]
}

# The pins that a sink's own buffers start from: its clock pins, or the
# input of the outermost buffer of this stage that drives them alone
proc front_of {pins} {
    while 1 {
        set net [[lindex $pins 0] getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![string match skew_buffer_* [$driver getName]]} { return $pins }
        if {[llength [loads_of $net]] != [llength $pins]} { return $pins }
        set pins [list [$driver findITerm A]]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set masters {}
foreach name $::env(SKEW_BUFFERS) {
    set cell [[ord::get_db] findMaster $name]
    if {$cell eq "NULL"} { error "no master $name" }
    lappend masters $cell
}
set count 0

# A buffer in front of the pins iterms (all on one net), placed at their
# mean position; returns it
proc add_buffer {iterms} {
    global block masters count
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block [lindex $masters 0] skew_buffer_$count]
    set sink_net [odb::dbNet_create $block skew_net_$count]
    $sink_net setSigType CLOCK
    incr count
    set xs 0
    set ys 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr xs $x
        incr ys $y
        $iterm disconnect
        $iterm connect $sink_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sink_net
    $buffer setLocation [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_buffer {buffer iterms} {
    set net [[$buffer findITerm A] getNet]
    set sink_net [[$buffer findITerm X] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $sink_net
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# One buffer in front of front: the cell that gives the best score with
# hold kept and the probe's arrival at most top; kept only where the score
# rises by 5 ps or more. The cells are tried fastest first, and the search
# stops at the first that scores lower than the one before it or breaks
# hold or the window, since a slower cell only moves further; a cell that
# misses the clock slew is passed over. Returns the buffer, or "" with
# nothing changed.
proc delay_stage {inst front probe top} {
    global masters
    set before [score $inst]
    set slew0 [slew_before [list [[lindex $front 0] getNet]]]
    set buffer [add_buffer $front]
    set best ""
    set best_score $before
    set last -1e9
    foreach cell $masters {
        $buffer swapMaster $cell
        if {[arrival $probe] > $top || ![hold_ok $inst]} break
        # A stronger cell loads the net ahead more, a weaker one drives its
        # own net slower: either can miss the slew where the other does not
        if {![slew_ok [buffer_nets $buffer] $slew0]} continue
        set now [score $inst]
        if {$now < $last} break
        set last $now
        if {$now > $best_score + 0.005} { set best $cell; set best_score $now }
    }
    if {$best eq ""} {
        remove_buffer $buffer $front
        return ""
    }
    $buffer swapMaster $best
    return $buffer
}

# The pins moved up to the net ahead of the buffer that drives them, where
# that is a buffer whose input net keeps the cells' fanout limit of 8; a
# buffer left without load (one of this stage's, or a tree buffer that
# drove these pins alone) is removed at the end. Returns the net that the
# pins came from, or "".
proc retap {front} {
    set net [[lindex $front 0] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set input [$driver findITerm A]
    set output [$driver findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set upper [$input getNet]
    set fanout [llength [loads_of $upper]]
    if {[llength [loads_of $net]] == [llength $front]} { incr fanout -1 }
    if {$fanout + [llength $front] > 8} { return "" }
    move_pins $front $upper
    return $net
}

# A retap is timed before routing: the pins that it moves are not in the
# net's parasitics, so the estimate puts them at the driver, and the stage
# then routes the whole net again with them. On route-revb-r25 retaps onto
# the trunk net clknet_5_3_0_clk_mem_regs (one sg13g2_buf_8; its four tree
# buffers spanned 180 um at global routing, its loads about 435 um after
# the stage) read 106.1 ps at worst before routing, and the closing
# stage's extraction read 171.5 ps at a moved register. A retap is
# therefore kept only where the net that takes the pins keeps them close
# to its wire as it stands: each moved pin within SKEW_RETAP_BRANCH um of
# a pin that stays on the net (its driver or a load that was on it
# before, leaving out a tree buffer that the move leaves without load,
# which the stage removes), the half-perimeter of the net's pins within
# SKEW_RETAP_SPAN um, and each load that was on the net before, timed on
# its routed parasitics with the moved pins' load, within the clock slew
# limit less its margin at the typical corner, since a moved pin joins
# the wire among them.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc net_span {net} {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach iterm [$net getITerms] {
        lassign [pin_xy $iterm] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc retap_ok {net moved from} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    # The pins that stay on the net
    set left_driver [driver_of $from]
    if {[llength [loads_of $from]]} { set left_driver "" }
    set stays {}
    foreach iterm [$net getITerms] {
        if {$iterm in $moved} continue
        if {$left_driver ne "" && [$iterm getInst] eq $left_driver} continue
        lappend stays $iterm
    }
    foreach iterm $moved {
        lassign [pin_xy $iterm] x y
        set near 1e18
        foreach other $stays {
            lassign [pin_xy $other] ox oy
            set near [expr {min($near, (abs($x - $ox) + abs($y - $oy)) / $unit)}]
        }
        if {$near > $::env(SKEW_RETAP_BRANCH)} {
            incr ::retap_refused_branch
            return 0
        }
    }
    if {[net_span $net] > $::env(SKEW_RETAP_SPAN)} {
        incr ::retap_refused_span
        return 0
    }
    set limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)}]
    foreach iterm $stays {
        if {![$iterm isInputSignal]} continue
        if {[typ_slew $iterm] > $limit} {
            incr ::retap_refused_slew
            return 0
        }
    }
    return 1
}
set retap_refused_branch 0
set retap_refused_span 0
set retap_refused_slew 0

# Each cell of cells put on the free stretch of row nearest to where it
# stands (rows within 40 of its own), in the site grid, with every other
# placed cell, macro and blockage taken as occupied; returns a summary.
proc place_on_free_sites {block cells} {
    set moving [dict create]
    foreach cell $cells { dict set moving [$cell getName] 1 }
    # Row segments, by their lower edge
    set segments [dict create]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
        set height [$site getHeight]
    }
    set ys [lsort -integer [dict keys $segments]]
    # Occupied stretches of each row
    set used [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    foreach box $boxes {
        set first [lsearch -integer -bisect $ys [expr {[$box yMin] - $height + 1}]]
        for {set i [expr {max($first, 0)}]} {$i < [llength $ys]} {incr i} {
            set y [lindex $ys $i]
            if {$y >= [$box yMax]} break
            if {$y + $height <= [$box yMin]} continue
            dict lappend used $y [list [$box xMin] [$box xMax]]
        }
    }
    dict for {y stretches} $used { dict set used $y [lsort -integer -index 0 $stretches] }
    set total 0.0
    set worst 0.0
    foreach cell $cells {
        lassign [$cell getLocation] tx ty
        set width [[$cell getMaster] getWidth]
        set best ""
        set best_cost 1e18
        set row [lsearch -integer -bisect $ys $ty]
        for {set i [expr {max($row - 40, 0)}]} {$i <= min($row + 40, [llength $ys] - 1)} {incr i} {
            set y [lindex $ys $i]
            set dy [expr {abs($y - $ty)}]
            if {$dy >= $best_cost} continue
            set stretches [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
            foreach segment [dict get $segments $y] {
                lassign $segment x0 x1 site orient
                # The gaps of this segment between occupied stretches
                set start $x0
                foreach stretch [concat $stretches [list [list $x1 $x1]]] {
                    lassign $stretch a b
                    if {$b <= $start} continue
                    set end [expr {min($a, $x1)}]
                    # First and last site-grid positions in [start, end - width]
                    set lo [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
                    set hi [expr {$x0 + (($end - $width - $x0) / $site) * $site}]
                    if {$hi >= $lo} {
                        set x [expr {min(max($tx, $lo), $hi)}]
                        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                        if {$x < $lo} { set x $lo }
                        set cost [expr {abs($x - $tx) + $dy}]
                        if {$cost < $best_cost} { set best_cost $cost; set best [list $x $y $orient] }
                    }
                    set start [expr {max($start, $b)}]
                    if {$start >= $x1} break
                }
            }
        }
        if {$best eq ""} { error "no free site within 40 rows of [$cell getName]" }
        lassign $best x y orient
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        dict set used $y [lsort -integer -index 0 [concat [expr {[dict exists $used $y] ? [dict get $used $y] : {}}] \
            [list [list $x [expr {$x + $width}]]]]]
        set total [expr {$total + $best_cost}]
        set worst [expr {max($worst, $best_cost)}]
    }
    set unit [$block getDbUnitsPerMicron]
    return [format "%d cells placed on free sites: mean %.2f um, largest %.2f um from where they stood" \
        [llength $cells] [expr {[llength $cells] ? $total / [llength $cells] / $unit : 0}] [expr {$worst / $unit}]]
}

# ----------------------------------------------------------------------------
# Moves of one sink
# ----------------------------------------------------------------------------

# Later: buffers in front of the sink while each raises its score
proc move_later {inst top} {
    set pins [clock_pins $inst]
    set probe [lindex $pins 0]
    set added 0
    while {$added < $::env(SKEW_MAX_STAGES)} {
        set buffer [delay_stage $inst [front_of $pins] $probe $top]
        if {$buffer eq ""} break
        incr added
    }
    return $added
}

# Earlier: the front moved up one net at a time (at most three), each time
# with buffers added back where they raise the score; the best state is
# kept, and the sink is left as it was where none raises the score by 5 ps.
proc move_earlier {inst floor top} {
    set pins [clock_pins $inst]
    set probe [lindex $pins 0]
    set start [score $inst]
    set best $start
    set undo {}
    set best_undo 0
    for {set level 1} {$level <= 3} {incr level} {
        set nets [list [[lindex $pins 0] getNet]]
        set driver [driver_of [lindex $nets 0]]
        if {$driver ne "" && [$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
            lappend nets [[$driver findITerm A] getNet]
        }
        set slew0 [slew_before $nets]
        set from [retap $pins]
        if {$from eq ""} break
        lappend undo [list retap $pins $from]
        # The net ahead must keep the clock slew with the pins on it, and
        # stay compact enough that its wire, routed again, keeps it too
        if {![slew_ok [list [[lindex $pins 0] getNet]] $slew0]} break
        if {![retap_ok [[lindex $pins 0] getNet] $pins $from]} break
        if {[arrival $probe] < $floor || ![hold_ok $inst]} {
            # Too early, or hold broken: buffers back first
            set buffer [delay_stage $inst [front_of $pins] $probe $top]
            if {$buffer ne ""} { lappend undo [list buffer $buffer] }
        }
        while {[llength $undo] < 3 * $::env(SKEW_MAX_STAGES)} {
            set buffer [delay_stage $inst [front_of $pins] $probe $top]
            if {$buffer eq ""} break
            lappend undo [list buffer $buffer]
        }
        set now [score $inst]
        if {[arrival $probe] >= $floor && [hold_ok $inst] && $now > $best + 0.005} {
            set best $now
            set best_undo [llength $undo]
        }
    }
    # Back to the best state, undoing in reverse order
    while {[llength $undo] > $best_undo} {
        lassign [lindex $undo end] kind a b
        if {$kind eq "retap"} {
            move_pins $a $b
        } else {
            set sink_pins [loads_of [[$a findITerm X] getNet]]
            remove_buffer $a $sink_pins
        }
        set undo [lrange $undo 0 end-1]
    }
    return [expr {$best_undo > 0}]
}

# ----------------------------------------------------------------------------
# The plan
# ----------------------------------------------------------------------------

set entries {}
set window ""
set plan [open $out/6_4_skew_plan.txt]
foreach line [split [read $plan] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        sram - register { lappend entries $line }
        window          { set window [lrange $line 1 end] }
        sram_floor      { set sram_floor [lindex $line 1] }
        default         { error "unparsed plan line: $line" }
    }
}
close $plan
if {[llength $window] != 3} { error "the plan gives no window" }
if {![info exists sram_floor] || ![string is double -strict $sram_floor]} { error "the plan gives no SRAM floor" }
lassign $window earliest top ratio
set floor_late [expr {$earliest * $ratio}]
set top_late [expr {$top * $ratio}]
set sram_floor_late [expr {max($floor_late, $sram_floor * $ratio)}]

# The sinks of the clock
set sinks [dict create]
foreach pin [all_registers -clock $::env(SKEW_CLOCK) -clock_pins] {
    dict set sinks [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}

set before [snapshot $block]
if {![grt::have_routes]} { error "the routed database has no route guides" }
global_route_layers
global_route -start_incremental

set report [open $out/6_4_skew.txt w]
puts $report [format "start: setup %.3f ns (slow), hold %.3f ns (fast); window %.3f to %.3f ns late arrival" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $floor_late $top_late]
puts $report "start: [clock_slew_line]"

# ----------------------------------------------------------------------------
# Clock nets over the cells' fanout limit
# ----------------------------------------------------------------------------

# The tree builder leaves out a level's buffers where its branches are
# short, so that a small tree's root can drive more loads than the cells'
# fanout limit (the Liberty limit of 8): final-r31a's clk_ring root drove
# 16 branch buffers, which the sign-off command's electrical check failed.
# Each tree net (driven by a tree buffer, a clock gate or one of this
# stage's buffers) with more than CLOCK_FANOUT_LIMIT loads gets one buffer
# of the driver's cell for each group of at most that many loads, the loads
# grouped in order along the net's longer side; every load of the net thus
# gains one level, and the branches stay balanced.
proc split_clock_fanout {block limit} {
    global masters report
    set split 0
    foreach net [$block getNets] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set master [[$driver getMaster] getName]
        set gate [string match *lgcp* $master]
        if {!$gate && ![regexp {^(clkbuf|delaybuf|skew_buffer)_} [$driver getName]]} continue
        set loads [loads_of $net]
        set count [llength $loads]
        if {$count <= $limit} continue
        set groups [expr {($count + $limit - 1) / $limit}]
        if {$groups > $limit} { error "[$net getName] has $count loads, more than one level of buffers can take" }
        set cell [expr {$gate ? $::env(CTS_TREE_BUFFER) : $master}]
        set cell_master [[ord::get_db] findMaster $cell]
        if {$cell_master eq "NULL"} { error "no master $cell" }
        # Order along the longer side of the loads' bounding box
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        set xs [lmap p $points { lindex $p 1 }]
        set ys [lmap p $points { lindex $p 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set added {}
        for {set g 0} {$g < $groups} {incr g} {
            set first [expr {($g * $count) / $groups}]
            set last [expr {(($g + 1) * $count) / $groups - 1}]
            set group [lmap p [lrange $points $first $last] { lindex $p 0 }]
            set buffer [add_buffer $group]
            $buffer swapMaster $cell_master
            lappend added "[$buffer getName] ([llength $group])"
        }
        lassign [slew_worst [list $net]] slew where
        puts $report [format "fanout   %s: %d loads of %s split under %s; typical clock slew below %.1f ps at %s" \
            [$net getName] $count [$driver getName] [join $added ", "] [expr {$slew * 1000}] $where]
        incr split
    }
    return $split
}
set split_nets [split_clock_fanout $block $::env(CLOCK_FANOUT_LIMIT)]
puts $report [format "clock nets split at the fanout limit of %d: %d; setup %.3f ns (slow), hold %.3f ns (fast)" \
    $::env(CLOCK_FANOUT_LIMIT) $split_nets [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
flush $report
set setup_margin $::env(SKEW_SETUP_MARGIN)
set summary [dict create]

# An SRAM's clock driver, where it is a tree buffer below which every load
# leads only to SRAM clock pins, is made smaller before any buffer is put
# in front of the SRAM: a buffer adds more delay than the few hundredths of
# a ns that the lead asks (final-r31a's PRT macro 1 needed 0.045 ns; a
# buffer of sg13g2_buf_1 added 0.114 ns once routed, in a trial of this
# stage, and took setup to -0.094 ns), while the driver's size moves the
# arrival in finer steps, on nets whose extracted parasitics stay valid.
# The cell of CTS_BUFFERS whose added delay is nearest the wanted delay,
# with at most SKEW_OVERSHOOT more, hold kept at the SRAM and over the
# whole block, and the clock slew kept below it, is taken. Returns
# "driver old -> new", or "".
proc sram_only_tree {net} {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} { return 0 }
        if {![sram_only_tree [$output getNet]]} { return 0 }
    }
    return 1
}
proc resize_sram_driver {inst pins probe base delay limit} {
    set net [[lindex $pins 0] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]] || ![sram_only_tree $net]} { return "" }
    set original [$driver getMaster]
    set hold_floor [expr {min([sta::worst_slack -corner fast -min], $::env(SKEW_HOLD_MARGIN))}]
    set slew0 [slew_before [list [[$driver findITerm X] getNet]]]
    set best $original
    set best_gap $delay
    foreach name $::env(CTS_BUFFERS) {
        set cell [[ord::get_db] findMaster $name]
        if {$cell eq "NULL"} { error "no master $name" }
        $driver swapMaster $cell
        set now [expr {[arrival $probe] - $base}]
        if {$now > $delay + $::env(SKEW_OVERSHOOT) || $now > $limit} continue
        if {![hold_ok $inst] || [sta::worst_slack -corner fast -min] < $hold_floor} continue
        if {![slew_ok [list [[$driver findITerm X] getNet]] $slew0]} continue
        if {abs($delay - $now) < $best_gap} { set best $cell; set best_gap [expr {abs($delay - $now)}] }
    }
    $driver swapMaster $best
    if {$best eq $original} { return "" }
    return "[$driver getName] [$original getName] -> [$best getName]"
}

foreach entry $entries {
    lassign $entry kind name delay limit why
    set pin ""
    if {$kind eq "sram"} {
        set pin $why
        set why lead
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set pins [clock_pins $inst $pin]
    set probe [lindex $pins 0]
    set base [arrival $probe]
    set hold0 [expr {min([pin_slack $inst INPUT min], [pin_slack $inst OUTPUT min])}]
    set added {}
    set stop "stages"
    # An SRAM is first clocked later by a smaller driver, where that is a
    # tree buffer
    set tolerance 0.01
    if {$kind eq "sram"} {
        set resized [resize_sram_driver $inst $pins $probe $base $delay $limit]
        if {$resized ne ""} { lappend added $resized }
        set tolerance $::env(SKEW_SRAM_TOLERANCE)
    }
    while {[llength $added] < $::env(SKEW_MAX_STAGES)} {
        if {[arrival $probe] - $base >= $delay - $tolerance} { set stop "delay"; break }
        # The slowest cell that keeps hold, the launched paths' margin and
        # the limit, and passes what is still wanted by no more than
        # SKEW_OVERSHOOT; else the one that adds least
        set front [front_of $pins]
        set slew0 [slew_before [list [[lindex $front 0] getNet]]]
        set buffer [add_buffer $front]
        set best ""
        set best_added 1e9
        foreach cell [lreverse $masters] {
            $buffer swapMaster $cell
            set now [expr {[arrival $probe] - $base}]
            if {![hold_ok $inst] || $now > $limit} continue
            if {![slew_ok [buffer_nets $buffer] $slew0]} continue
            # An SRAM's lead is the specification's limit, so its read
            # paths may lose setup here; a register's launched paths keep
            # the margin
            if {$kind ne "sram" && [pin_slack $inst OUTPUT max] < $setup_margin} continue
            if {$now <= $delay + $::env(SKEW_OVERSHOOT)} { set best $cell; break }
            if {$now < $best_added} { set best $cell; set best_added $now }
        }
        if {$best eq ""} {
            remove_buffer $buffer $front
            set stop "margins"
            break
        }
        $buffer swapMaster $best
        lappend added [$best getName]
    }
    dict incr summary "plan, $kind $why: $stop"
    puts $report [format "%-8s %-5s %-54s planned %.3f (%.3f)  arrival +%.3f  hold %.3f -> %.3f  (%s)  %s" \
        $kind $why [string trim "$name $pin"] $delay $limit [expr {[arrival $probe] - $base}] \
        $hold0 [expr {min([pin_slack $inst INPUT min], [pin_slack $inst OUTPUT min])}] $stop $added]
}
flush $report

# ----------------------------------------------------------------------------
# Passes over the failing paths
# ----------------------------------------------------------------------------

# Startpoint, endpoint and slack of the worst path to each endpoint under
# the margin, worst first
proc failing_paths {file} {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(SKEW_SETUP_MARGIN) -fields {} -digits 4 > $file
    set source [open $file]
    set paths {}
    set start ""
    set end ""
    foreach line [split [read $source] "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack]} {
            if {$start eq "" || $end eq ""} { error "unparsed path in $file" }
            lappend paths [list $start $end $slack]
            set start ""
            set end ""
        }
    }
    close $source
    return $paths
}

# The instance of a start or end point, where it is a sink of the clock
proc sink_of {name} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set cells [expr {[llength $pins] ? [get_cells -of_objects $pins] : [get_cells -quiet [string map {[ \\[ ] \\]} $name]]}]
    if {[llength $cells] != 1} { return "" }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    return [expr {[dict exists $::sinks [$inst getName]] ? $inst : ""}]
}

for {set pass 1} {$pass <= $::env(SKEW_PASSES)} {incr pass} {
    set paths [lrange [failing_paths $out/6_4_skew_pass$pass.rpt] 0 [expr {$::env(SKEW_MAX_PATHS) - 1}]]
    set done [dict create]
    set later 0
    set earlier 0
    set split 0
    foreach path $paths {
        lassign $path start end slack
        foreach {point name} [list end $end start $start] {
            set inst [sink_of $name]
            if {$inst eq "" || [dict exists $done [$inst getName]]} continue
            dict set done [$inst getName] 1
            if {[one_net_pins $inst] eq ""} { incr split; continue }
            set in [pin_slack $inst INPUT max]
            set out_ [pin_slack $inst OUTPUT max]
            if {min($in, $out_) >= $setup_margin} continue
            if {$in < $out_} {
                if {[move_later $inst $top_late]} { incr later }
            } elseif {$out_ < $in} {
                # No SRAM earlier than the floor of its lead
                set floor [expr {[[$inst getMaster] isBlock] ? $sram_floor_late : $floor_late}]
                if {[move_earlier $inst $floor $top_late]} { incr earlier }
            }
        }
    }
    puts $report [format "pass %d: %d paths under the margin taken; %d sinks later, %d earlier, %d SRAMs with a clock net per port left; setup %.3f ns, hold %.3f ns; %d trials refused for clock slew; retaps refused for branch, span and slew of the net ahead: %d, %d, %d so far" \
        $pass [llength $paths] $later $earlier $split [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $::slew_refused \
        $::retap_refused_branch $::retap_refused_span $::retap_refused_slew]
    flush $report
    if {$later + $earlier == 0} break
}

# Buffers of the tree or of this stage that no longer drive anything
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {![regexp {^(skew_buffer|clkbuf|delaybuf)_} [$inst getName]]} continue
        if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
    }
}

set added 0
foreach inst [$block getInsts] {
    if {[string match skew_buffer_* [$inst getName]]} { incr added }
}
dict for {key n} $summary { puts $report "$n entries, $key" }
puts $report [format "edited: setup %.3f ns (slow), hold %.3f ns (fast), %d buffers added, %d without load removed, before routing" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $added $removed]
puts $report "edited: [clock_slew_line], before routing"
flush $report

# ----------------------------------------------------------------------------
# Legalisation of the new cells and routing of the changed nets
# ----------------------------------------------------------------------------

remove_fillers
# The legaliser failed on Rev B's first run of this stage (DPL-0036: 5 of
# 1,102 new buffers found no site within 500 sites and 100 rows, with
# every other cell locked), so where it fails each new buffer is put on
# the free site nearest to where it stands, and the legaliser checks that.
if {[catch {legalise_new_cells $block $before} message]} {
    puts $report "legaliser: $message; the new buffers placed on the nearest free sites"
    set new_cells [lmap inst [$block getInsts] {
        expr {[dict exists $before inst [$inst getName]] ? [continue] : $inst}
    }]
    puts $report [place_on_free_sites $block $new_cells]
    legalise_new_cells $block $before
}
puts $report [moves_report $block $before]
reroute_changed_nets $block $before $out/6_4_skew $report
close $report
check_placement

write_db $::env(SKEW_OUT)
