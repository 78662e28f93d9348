# ----------------------------------------------------------------------------
# skew.tcl  Clock arrival ECO on the routed database
# ----------------------------------------------------------------------------

# Reads SKEW_IN (the ECO stage's database), the parasitics and the plan that
# flow/skew_plan.tcl wrote from it, and writes SKEW_OUT. Each entry of the
# plan clocks a sink later by buffers put in front of its clock pins, one
# at a time, with the timing updated after each:
#  - an SRAM or an early register gets buffers until its clock arrives the
#    planned delay later;
#  - a register whose setup misses gets buffers until its setup meets
#    SKEW_SETUP_MARGIN.
# Each buffer is the first cell of SKEW_BUFFERS (slowest first) that keeps
# the paths that the sink launches at that margin or above, hold at each of
# its inputs at SKEW_HOLD_MARGIN or above (with the fast corner loaded),
# its arrival within the plan's limit, and passes the delay still wanted
# by at most SKEW_OVERSHOOT; else the one of those that adds least; where
# none keeps the margins, it is taken out. The new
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

# The ECO stage's procedures for the routing layers, the snapshots of
# placement and nets, and the legalisation report are taken from its
# script, which defines them ahead of its commands.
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
source_procs flow/eco.tcl {global_route_layers snapshot changed_nets moves_report}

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

# Worst hold slack at the inputs of an instance other than its clocks, and
# worst setup slack at its outputs (a register's Q, an SRAM's read data)
proc hold_slack {inst} {
    set values {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        lappend values [get_property [sta_pin $iterm] slack_min]
    }
    return [worst $values]
}

proc out_slack {inst} {
    set values {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        lappend values [get_property [sta_pin $iterm] slack_max]
    }
    return [worst $values]
}

proc shown {slack} {
    return [expr {$slack >= 1e9 ? "-" : [format %.3f $slack]}]
}

proc setup_slack {inst} {
    set d [$inst findITerm D]
    if {$d eq "NULL"} { return 1e9 }
    return [worst [list [get_property [sta_pin $d] slack_max]]]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set masters {}
foreach name $::env(SKEW_BUFFERS) {
    set cell [[ord::get_db] findMaster $name]
    if {$cell eq "NULL"} { error "no master $name" }
    lappend masters $cell
}
set master [lindex $masters 0]
set count 0

# A buffer in front of the clock pins iterms (all on one net), placed at
# their mean position; returns it
proc add_buffer {iterms} {
    global block master count
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $master skew_buffer_$count]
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

# ----------------------------------------------------------------------------
# The plan
# ----------------------------------------------------------------------------

set entries {}
set plan [open $out/6_4_skew_plan.txt]
foreach line [split [read $plan] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] ni {sram register}} { error "unparsed plan line: $line" }
    lappend entries $line
}
close $plan

set before [snapshot $block]
if {![grt::have_routes]} { error "the routed database has no route guides" }
global_route_layers
global_route -start_incremental

set report [open $out/6_4_skew.txt w]
puts $report [format "start: setup %.3f ns (slow), hold %.3f ns (fast), %d entries" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] [llength $entries]]
set hold_margin  $::env(SKEW_HOLD_MARGIN)
set setup_margin $::env(SKEW_SETUP_MARGIN)
set summary [dict create]
foreach entry $entries {
    lassign $entry kind name delay limit why
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    # The clock pins: an SRAM's A_CLK and B_CLK, a register's CLK
    if {$kind eq "sram"} {
        set clock_pins {}
        foreach iterm [$inst getITerms] {
            if {[regexp {^[A-Z]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend clock_pins $iterm
            }
        }
    } else {
        set clock_pins [list [$inst findITerm CLK]]
    }
    if {![llength $clock_pins] || [lindex $clock_pins 0] eq "NULL"} { error "no clock pin at $name" }
    set nets [lsort -unique [lmap iterm $clock_pins { [$iterm getNet] getName }]]
    if {[llength $nets] != 1} { error "the clock pins of $name are on [llength $nets] nets" }
    set probe [lindex $clock_pins 0]
    set base [arrival $probe]
    set hold0 [hold_slack $inst]
    set setup0 [setup_slack $inst]
    # Buffers added, each with the pins that it drives
    set stack {}
    set front $clock_pins
    set stop "stages"
    while {[llength $stack] < $::env(SKEW_MAX_STAGES)} {
        set added [expr {[arrival $probe] - $base}]
        if {$why in {lead early}} {
            if {$added >= $delay - 0.01} { set stop "delay"; break }
        } elseif {[setup_slack $inst] >= $setup_margin} { set stop "setup"; break }
        # The slowest cell that keeps the margins and the limit, and that
        # passes what is still wanted by no more than SKEW_OVERSHOOT; else
        # the one that adds least
        set buffer [add_buffer $front]
        set best ""
        set best_added 1e9
        foreach cell $masters {
            $buffer swapMaster $cell
            set now [expr {[arrival $probe] - $base}]
            if {[hold_slack $inst] < $hold_margin || [out_slack $inst] < $setup_margin || $now > $limit} continue
            if {$now <= $delay + $::env(SKEW_OVERSHOOT)} { set best $cell; break }
            if {$now < $best_added} { set best $cell; set best_added $now }
        }
        if {$best eq ""} {
            remove_buffer $buffer $front
            set stop "margins"
            break
        }
        $buffer swapMaster $best
        lappend stack [list $buffer $front]
        set front [list [$buffer findITerm A]]
    }
    dict incr summary "$kind $why: $stop"
    set cells [lmap item $stack { [[lindex $item 0] getMaster] getName }]
    puts $report [format "%-8s %-5s %-48s planned %.3f (%.3f)  arrival +%.3f  setup %s -> %s  hold %.3f -> %.3f  (%s)  %s" \
        $kind $why $name $delay $limit [expr {[arrival $probe] - $base}] \
        [shown $setup0] [shown [setup_slack $inst]] $hold0 [hold_slack $inst] $stop $cells]
}
dict for {key n} $summary { puts $report "$n entries, $key" }
puts $report [format "edited: setup %.3f ns (slow), hold %.3f ns (fast), %d buffers, before routing" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $count]
flush $report

# ----------------------------------------------------------------------------
# Legalisation of the new cells and routing of the changed nets
# ----------------------------------------------------------------------------

remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
puts $report [moves_report $block $before]
set nets [changed_nets $block $before]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "[llength $nets] nets routed again"
close $report
global_route -end_incremental -congestion_report_file $out/6_4_skew_congestion.rpt
write_guides $out/6_4_skew.guide
set guides [open $out/6_4_skew.guide]
set above [regexp -all -line " $::env(GRT_TOP_LAYER)\$" [read $guides]]
close $guides
if {$above} { error "$above route guides on $::env(GRT_TOP_LAYER), which carries no signals" }
filler_placement $::env(FILL_CELLS)
global_connect
flow_layers
set route_options [list -output_drc $out/6_4_skew_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
route_with_antenna_rounds $route_options $::env(ANTENNA_ROUNDS) $out/6_4_skew_antenna.rpt
check_placement

write_db $::env(SKEW_OUT)
