# ----------------------------------------------------------------------------
# skew_plan.tcl  Plan of the clock arrival ECO at the slow corner
# ----------------------------------------------------------------------------

# Reads the ECO stage's database (SKEW_IN), extracts it, and writes for
# flow/skew.tcl the SPEF of each of its corners (6_4_skew_CORNER.spef:
# slow, fast and typical) and the plan
# 6_4_skew_plan.txt: how much later some sinks of SKEW_CLOCK should be
# clocked at the slow corner, and the window that every sink should stay
# in. The session loads the slow corner alone, so
# that each sink's early and late arrivals are that corner's, and their
# midpoint is the tree's own latency, as in the clock figures of the
# specification's measurement (insertion, skew and SRAM lead).
#
# Each entry names the sink, the delay wanted and the most allowed:
#  - sram: an SRAM whose clock leads the registers' mean by more than
#    SKEW_SRAM_LEAD is clocked later by the difference, and at most up to
#    the mean (the lead is a limit of the specification, so flow/skew.tcl
#    takes this delay whatever the read paths lose, and the passes and
#    later rounds repair them);
#  - register, early: a register clocked before that floor is moved up to
#    it, as far as the paths that it launches keep SKEW_SETUP_MARGIN;
# The window runs from the earliest sink once these are moved to SKEW_WINDOW
# above it. flow/skew.tcl then moves the sinks of failing paths within it,
# and judges hold at the fast corner.

set out $::env(FLOW_DIR)
set clock_name $::env(SKEW_CLOCK)

source flow/platform.tcl
source flow/extraction.tcl
read_db $::env(SKEW_IN)
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spefs [write_corner_spefs $out/6_4_skew {slow fast typ}]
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
# Each clock net of an SRAM on its own (a way of Rev B has one for each
# port), named by its first pin
set sram_latency [dict create]
dict for {name pins} $srams {
    set nets [dict create]
    foreach p $pins {
        lassign $p pin lat
        set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin]]]
        set net [[$iterm getNet] getName]
        if {![dict exists $nets $net] || $lat < [lindex [dict get $nets $net] 1]} {
            dict set nets $net [list [[$iterm getMTerm] getName] $lat]
        }
    }
    dict for {net first} $nets {
        lassign $first pin lat
        set delay [expr {$lead_floor - $lat}]
        if {$delay > 0.0} {
            # Never past the registers' mean
            puts $plan [list sram $name [format %.3f $delay] [format %.3f [expr {$mean - $lat}]] $pin [format %.3f $lat]]
            set lat $lead_floor
        }
        dict set sram_latency "$name $pin" $lat
    }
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

# The window in late arrivals at the slow corner, which flow/skew.tcl reads
# with both corners loaded: the SDC's derates make the late arrival a fixed
# multiple of the latency, measured here over the registers.
set late_sum 0.0
set mid_sum 0.0
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
    set mid_sum [expr {$mid_sum + [latency $pin]}]
}
set ratio [expr {$late_sum / $mid_sum}]
puts $plan [list window [format %.4f $earliest] [format %.4f $top] [format %.5f $ratio]]
# The SRAMs' floor in the same terms: flow/skew.tcl moves no SRAM earlier
# than this, so that the lead stays within SKEW_SRAM_LEAD of the mean
puts $plan [list sram_floor [format %.4f $lead_floor]]
close $plan

# Latency of each register, earliest first, for the record
set listing [open $out/6_4_skew_latency.txt w]
foreach r [lsort -real -index 1 $registers] { puts $listing [format "%.4f  %s" [lindex $r 1] [lindex $r 0]] }
close $listing
