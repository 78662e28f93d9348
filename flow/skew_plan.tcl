# ----------------------------------------------------------------------------
# skew_plan.tcl  Plan of the clock arrival ECO at the slow corner
# ----------------------------------------------------------------------------

# Reads the ECO stage's database (SKEW_IN), extracts it, and writes for
# flow/skew.tcl the SPEF of each corner (6_4_skew_CORNER.spef) and the plan
# 6_4_skew_plan.txt: how much later each sink of SKEW_CLOCK should be
# clocked, at the slow corner. The session loads the slow corner alone, so
# that each sink's early and late arrivals are that corner's, and their
# midpoint is the tree's own latency, as in the clock figures of the
# specification's measurement (insertion, skew and SRAM lead).
#
# Each entry names the sink, the delay wanted and the most allowed:
#  - sram: an SRAM whose clock leads the registers' mean by more than
#    SKEW_SRAM_LEAD is clocked later by the difference, and at most up to
#    the mean;
#  - register, early: a register clocked before that floor is moved up to
#    it, as far as the paths that it launches keep SKEW_SETUP_MARGIN;
#  - register, setup: a register whose setup misses at the slow corner is
#    clocked later by its miss plus SKEW_SETUP_MARGIN, at most by the
#    slack of the paths that it launches less that margin, and never past
#    the window of SKEW_WINDOW above the earliest sink.
# Hold is not judged here: flow/skew.tcl checks it at the fast corner
# after each buffer that it adds.

set out $::env(FLOW_DIR)
set clock_name $::env(SKEW_CLOCK)

source flow/platform.tcl
source flow/extraction.tcl
read_db $::env(SKEW_IN)
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spefs [write_corner_spefs $out/6_4_skew {slow fast}]
read_spef [lindex $spefs 0]
report_wns

# ----------------------------------------------------------------------------
# Latency of each sink: the midpoint of its early and late arrival
# ----------------------------------------------------------------------------

proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set registers {}
set srams [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set lat [latency $pin]
    if {[[$inst getMaster] isBlock]} {
        dict lappend srams [$inst getName] [list [get_full_name $pin] $lat]
    } else {
        lappend registers [list [$inst getName] $lat]
    }
}
if {![llength $registers]} { error "no register is clocked by $clock_name" }
set mean [expr {[tcl::mathop::+ {*}[lmap r $registers { lindex $r 1 }]] / [llength $registers]}]
set register_latency [dict create]
foreach r $registers { dict set register_latency {*}$r }

# ----------------------------------------------------------------------------
# SRAMs that lead by more than the target
# ----------------------------------------------------------------------------

set lead_floor [expr {$mean - $::env(SKEW_SRAM_LEAD)}]
set plan [open $out/6_4_skew_plan.txt w]
puts $plan [format "# %s: %d registers, mean latency %.3f ns at the slow corner" $clock_name [llength $registers] $mean]
set sram_latency [dict create]
dict for {name pins} $srams {
    set lat [tcl::mathfunc::min {*}[lmap p $pins { lindex $p 1 }]]
    set delay [expr {$lead_floor - $lat}]
    if {$delay > 0.0} {
        # Never past the registers' mean
        puts $plan [list sram $name [format %.3f $delay] [format %.3f [expr {$mean - $lat}]] lead [format %.3f $lat]]
        set lat $lead_floor
    }
    dict set sram_latency $name $lat
}

# Slack of the paths that a register launches, at the slow corner
proc out_slack {name} {
    set cell [get_cells -quiet $name]
    set q [get_pins -quiet -of_objects $cell -filter "name==Q"]
    if {$q eq ""} { return "" }
    set slack [get_property $q slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Registers clocked before the SRAMs' floor are moved up to it, as far as
# the paths that they launch allow: they would otherwise set the window.
set margin $::env(SKEW_SETUP_MARGIN)
set delays [dict create]
set early_short 0
dict for {name lat} $register_latency {
    if {$lat >= $lead_floor} continue
    set slack [out_slack $name]
    if {$slack eq ""} { error "no Q pin at $name" }
    set limit [expr {$slack - $margin}]
    set delay [expr {min($lead_floor - $lat, $limit)}]
    if {$delay >= $::env(SKEW_MIN_DELAY)} {
        dict set delays $name $delay
        puts $plan [list register $name [format %.3f $delay] [format %.3f $limit] early [format %.3f $lat] [format %.3f $slack]]
        dict set register_latency $name [expr {$lat + $delay}]
    }
    if {$lat + max($delay, 0.0) < $lead_floor} { incr early_short }
}
puts $plan "# $early_short registers stay before the floor [format %.3f $lead_floor] ns"

# The window that the registers may be moved in
set earliest [tcl::mathfunc::min {*}[dict values $sram_latency] {*}[dict values $register_latency]]
set top [expr {$earliest + $::env(SKEW_WINDOW)}]
puts $plan [format "# earliest sink %.3f ns once moved; registers clocked by %.3f ns at most" $earliest $top]

# ----------------------------------------------------------------------------
# Registers whose setup misses
# ----------------------------------------------------------------------------

set report $out/6_4_skew_endpoints.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SKEW_SETUP_MARGIN) -format end -digits 3 > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set planned 0
set skipped [dict create]
foreach line $lines {
    if {[llength $line] != 6 || [lindex $line end] ni {(VIOLATED) (MET)}} continue
    lassign $line endpoint cell required actual slack
    if {![string is double -strict $slack]} { error "unparsed line: $line" }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {$pin eq ""} { dict incr skipped "not a pin"; continue }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [$inst getName]
    if {![dict exists $register_latency $name]} { dict incr skipped "not a register of $clock_name"; continue }
    set out_slack [out_slack $name]
    if {$out_slack eq ""} { dict incr skipped "no Q"; continue }
    if {[dict exists $delays $name]} { dict incr skipped "moved as an early register"; continue }
    set need [expr {$margin - $slack}]
    set room [expr {min($out_slack - $margin, $top - [dict get $register_latency $name])}]
    set delay [expr {min($need, $room)}]
    if {$delay < $::env(SKEW_MIN_DELAY)} { dict incr skipped "no room"; continue }
    puts $plan [list register $name [format %.3f $delay] [format %.3f $room] setup [format %.3f $slack] [format %.3f $out_slack]]
    incr planned
}
dict for {reason count} $skipped { puts $plan "# $count endpoints skipped: $reason" }
puts $plan "# $planned registers planned"
close $plan
set h [open $out/6_4_skew_latency.txt w]
foreach r [lsort -real -index 1 $registers] { puts $h $r }
close $h
