# ----------------------------------------------------------------------------
# skew_close.tcl  Clock arrival closing of the last setup misses
# ----------------------------------------------------------------------------

# Reads CLOSE_IN (the sizing round's database after the skew stage) with
# the parasitics that flow/eco_extract.tcl extracted from it in a session
# of its own (round CLOSE_ROUND), and writes CLOSE_OUT.
#
# The registers at the ends of the paths whose setup slack at the slow
# corner is under SKEW_SETUP_MARGIN are clocked later, where the paths that
# they launch have more slack than those that they capture: one buffer at a
# time in front of the register's clock pin, the cell of CLOSE_BUFFERS that
# raises the worse of the two slacks most (the skew stage's own procedure,
# flow/skew.tcl), with hold kept at SKEW_HOLD_MARGIN at the fast corner, at
# most SKEW_MAX_STAGES buffers, the arrival within the skew stage's
# window (6_4_skew_plan.txt), and the clock pins that a buffer touches
# within the clock slew limit at the typical corner, as in the skew stage.
# Each buffer is put at once on the free site nearest to the pins that it
# drives; one that would stand more than
# CLOSE_MAX_DISTANCE um from them is not added. Its output net is then timed
# with an estimated wire (its half-perimeter at the estimate's clock wire
# capacitance, slow corner), and the buffer is kept only where the register
# still gains 5 ps. The wire that the buffer's input adds to the net ahead
# of it is not estimated. A register held back by hold at one of its data
# inputs, whose setup slack exceeds CLOSE_PAD_SETUP, first gets a delay
# cell in front of that input (a scan input, as a rule), kept only where the
# register then gains. SKEW_PASSES passes run, so that a register whose
# launched paths come under the margin can be clocked later in turn.
#
# The report gives the worst clock pin slew at the typical corner on the
# stage's extraction, the first of the skew stage's edits as routed.
#
# Unlike the skew stage, this one moves no clock pin up the tree, leaves
# the SRAMs alone, and takes narrow cells only: the bar's rows leave few
# free sites, and a buffer of 12 um stood up to 100 um from its register
# on the first trial. On route-revb-r11 the skew stage's estimate before
# routing read +0.011 ns and the extraction after it -0.104 ns, on the read
# paths of the PRT macro that a pass had clocked later (record
# runs/route-revb-r11.rst). On this stage's first trial on that run's
# database (limit 25 um), the estimate before routing read the misses that
# were left 7 to 15 ps worse than the extraction after routing.

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/routing.tcl
source flow/extraction.tcl
read_db $::env(CLOSE_IN)
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_corner_spefs [lmap corner $stage_corners { string cat $out/6_3_eco_$::env(CLOSE_ROUND)_$corner.spef }]

# The skew stage's procedures, read from its script, which defines them
# ahead of its commands. The reader itself is the skew stage's.
set source [open flow/skew.tcl]
set definition ""
foreach line [split [read $source] "\n"] {
    if {$definition eq "" && ![string match "proc source_procs *" $line]} continue
    append definition $line "\n"
    if {[info complete $definition]} break
}
close $source
if {$definition eq "" || ![info complete $definition]} {
    error "flow/skew.tcl defines no procedure source_procs"
}
eval $definition
source_procs flow/skew.tcl {sta_pin arrival worst shown pin_slack score hold_ok clock_pins one_net_pins
                            front_of driver_of loads_of add_buffer remove_buffer delay_stage move_later
                            place_on_free_sites failing_paths sink_of}
source flow/clock_slew.tcl

set masters {}
foreach name $::env(CLOSE_BUFFERS) {
    set cell [[ord::get_db] findMaster $name]
    if {$cell eq "NULL"} { error "no master $name" }
    lappend masters $cell
}

# New buffers and nets are numbered after the skew stage's
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^skew_buffer_([0-9]+)$} [$inst getName] -> n]} { set count [expr {max($count, $n + 1)}] }
}
foreach net [$block getNets] {
    if {[regexp {^skew_net_([0-9]+)$} [$net getName] -> n]} { set count [expr {max($count, $n + 1)}] }
}
set first_new $count

# The skew stage's window, in late arrival at the slow corner
set window ""
set plan [open $out/6_4_skew_plan.txt]
foreach line [split [read $plan] "\n"] {
    if {[lindex $line 0] eq "window"} { set window [lrange $line 1 end] }
}
close $plan
if {[llength $window] != 3} { error "$out/6_4_skew_plan.txt gives no window" }
lassign $window earliest top ratio
set top_late [expr {$top * $ratio}]

# The registers of the clock (SRAMs are left alone)
set sinks [dict create]
foreach pin [all_registers -clock $::env(SKEW_CLOCK) -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} { dict set sinks [$inst getName] 1 }
}

set before [snapshot $block]
if {![grt::have_routes]} { error "the routed database has no route guides" }
global_route_layers
global_route -start_incremental
# The fill comes out first, so that the new cells find the free sites.
remove_fillers

set unit [$block getDbUnitsPerMicron]
# The estimate's clock wire capacitance at the slow corner, in pF per um
# (the session's capacitance unit is the pF)
set wire_cap [expr {[est::wire_clk_capacitance [sta::find_scene slow]] * 1e6}]
if {!($wire_cap > 0)} { error "the estimate gives no clock wire capacitance" }

# The farthest of the pins that a new cell's output drives, in um
proc load_distance {cell} {
    lassign [[$cell findITerm X] getAvgXY] found bx by
    set far 0.0
    foreach iterm [loads_of [[$cell findITerm X] getNet]] {
        lassign [$iterm getAvgXY] found x y
        set far [expr {max($far, (abs($x - $bx) + abs($y - $by)) / double($::unit))}]
    }
    return $far
}

# A new cell put on the nearest free site, with its output net's wire as a
# load; returns its distance from its loads, or "" where it is too far.
proc place_new {cell} {
    place_on_free_sites $::block [list $cell]
    set far [load_distance $cell]
    if {$far > $::env(CLOSE_MAX_DISTANCE)} { return "" }
    set net [[$cell findITerm X] getNet]
    lassign [[$cell findITerm X] getAvgXY] found x0 y0
    set x1 $x0
    set y1 $y0
    foreach iterm [loads_of $net] {
        lassign [$iterm getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    set length [expr {($x1 - $x0 + $y1 - $y0) / double($::unit)}]
    set_load [expr {$length * $::wire_cap}] [get_nets [$net getName]]
    return $far
}

# Later: buffers in front of the register's clock pin while each, placed
# and with its wire, raises the register's score by 5 ps; returns how many
# were added, and why the last one was not.
proc close_later {inst top} {
    set pins [clock_pins $inst]
    set probe [lindex $pins 0]
    set added 0
    set why stages
    while {$added < $::env(SKEW_MAX_STAGES)} {
        set start [score $inst]
        set buffer [delay_stage $inst [front_of $pins] $probe $top]
        if {$buffer eq ""} { set why margins; break }
        set far [place_new $buffer]
        if {$far eq ""} {
            set why "no free site within $::env(CLOSE_MAX_DISTANCE) um"
        } elseif {[arrival $probe] > $top || ![hold_ok $inst] || [score $inst] < $start + 0.005} {
            set why "wire"
        } else {
            lappend ::distances $far
            incr added
            continue
        }
        remove_buffer $buffer [loads_of [[$buffer findITerm X] getNet]]
        break
    }
    return [list $added $why]
}

# The data input of a register with the worst hold slack at the fast
# corner, where its setup slack exceeds CLOSE_PAD_SETUP, gets the slowest
# cell of CLOSE_BUFFERS that keeps its setup slack there, placed as above;
# returns the cell, or "" where none was added.
proc pad_hold {inst} {
    set worst ""
    set worst_hold 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        set hold [get_property [sta_pin $iterm] slack_min]
        if {[string is double -strict $hold] && $hold < $worst_hold} { set worst $iterm; set worst_hold $hold }
    }
    if {$worst eq "" || $worst_hold >= $::env(SKEW_HOLD_MARGIN) + 0.05} { return "" }
    if {[get_property [sta_pin $worst] slack_max] < $::env(CLOSE_PAD_SETUP)} { return "" }
    set net [$worst getNet]
    set cell [odb::dbInst_create $::block [lindex $::masters end] close_pad_$::count]
    set pad_net [odb::dbNet_create $::block close_pad_net_$::count]
    incr ::count
    lassign [$worst getAvgXY] found x y
    $worst disconnect
    $worst connect $pad_net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $pad_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach master [lreverse $::masters] {
        $cell swapMaster $master
        if {[get_property [sta_pin $worst] slack_max] >= $::env(CLOSE_PAD_SETUP)} break
    }
    if {[place_new $cell] eq "" || [get_property [sta_pin $worst] slack_max] < $::env(CLOSE_PAD_SETUP)} {
        unpad $cell
        return ""
    }
    return $cell
}

# A pad cell taken out, its input net joined to the pin again
proc unpad {cell} {
    set net [[$cell findITerm A] getNet]
    set pad_net [[$cell findITerm X] getNet]
    foreach iterm [loads_of $pad_net] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $pad_net
}
set distances {}
set pads 0


set report [open $out/6_5_close.txt w]
puts $report [format "start: setup %.3f ns (slow), hold %.3f ns (fast); window top %.3f ns late arrival" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $top_late]
puts $report "start: [clock_slew_line], extracted"
flush $report
set setup_margin $::env(SKEW_SETUP_MARGIN)
set moved {}
for {set pass 1} {$pass <= $::env(SKEW_PASSES)} {incr pass} {
    set paths [lrange [failing_paths $out/6_5_close_pass$pass.rpt] 0 [expr {$::env(SKEW_MAX_PATHS) - 1}]]
    set done [dict create]
    set later 0
    set left 0
    foreach path $paths {
        lassign $path start end slack
        set inst [sink_of $end]
        if {$inst eq "" || [dict exists $done [$inst getName]]} continue
        dict set done [$inst getName] 1
        set in [pin_slack $inst INPUT max]
        set out_ [pin_slack $inst OUTPUT max]
        if {$in >= $setup_margin} continue
        set probe [lindex [clock_pins $inst] 0]
        set base [arrival $probe]
        if {$in >= $out_} {
            incr left
            puts $report [format "  %-48s in %s out %s, left: launched paths" [$inst getName] [shown $in] [shown $out_]]
            continue
        }
        lassign [close_later $inst $top_late] n why
        set padded ""
        if {$n == 0} {
            # A pad for hold is kept only where the register then gains
            set pad [pad_hold $inst]
            if {$pad ne ""} {
                lassign [close_later $inst $top_late] n why
                if {$n > 0} {
                    incr pads
                    set padded ", input padded for hold"
                } else {
                    unpad $pad
                }
            }
        }
        if {$n > 0} {
            incr later
            lappend moved $inst
            puts $report [format "  %-48s in %s out %s -> in %s out %s, arrival %.3f -> %.3f, %d buffers%s" [$inst getName] \
                [shown $in] [shown $out_] [shown [pin_slack $inst INPUT max]] [shown [pin_slack $inst OUTPUT max]] \
                $base [arrival $probe] $n $padded]
        } else {
            incr left
            puts $report [format "  %-48s in %s out %s, left: %s%s" [$inst getName] [shown $in] [shown $out_] $why $padded]
        }
    }
    puts $report [format "pass %d: %d paths under the margin; %d registers later, %d left; setup %.3f ns, hold %.3f ns" \
        $pass [llength $paths] $later $left [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
    flush $report
    if {$later == 0} break
}
set added [llength $distances]
set distances [lsort -real $distances]
puts $report [format "edited: setup %.3f ns (slow), hold %.3f ns (fast), %d clock buffers added (%s um from their loads at most), %d inputs padded, estimated wires, before routing" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $added \
    [expr {$added ? [format %.2f [lindex $distances end]] : "-"}] $pads]
puts $report "edited: [clock_slew_line], estimated wires; $slew_refused trials refused for clock slew"
flush $report

# ----------------------------------------------------------------------------
# Legalisation of the new buffers and routing of the changed nets
# ----------------------------------------------------------------------------

# Every new cell stands on a free site already; the legaliser, with every
# other cell locked, must leave them there.
set new_cells [lmap inst [$block getInsts] { expr {[dict exists $before inst [$inst getName]] ? [continue] : $inst} }]
set placed [lmap inst $new_cells { list [$inst getName] [$inst getLocation] }]
legalise_new_cells $block $before
set shifted [lmap entry $placed {
    lassign $entry name location
    expr {[[$block findInst $name] getLocation] eq $location ? [continue] : $name}
}]
puts $report "[llength $new_cells] new cells; the legaliser moved [llength $shifted] of them"
foreach inst $new_cells {
    if {[regexp {^(skew_buffer|close_pad)_} [$inst getName]] && [load_distance $inst] > $::env(CLOSE_MAX_DISTANCE)} {
        close $report
        error "[$inst getName] stands [format %.2f [load_distance $inst]] um from its loads, over $::env(CLOSE_MAX_DISTANCE) um"
    }
}

reroute_changed_nets $block $before $out/6_5_close $report
close $report
check_placement

write_db $::env(CLOSE_OUT)
