# ----------------------------------------------------------------------------
# clock_slew.tcl  Clock pin slew at the typical corner
# ----------------------------------------------------------------------------

# Sourced by the stages that move clock pins (flow/skew.tcl,
# flow/skew_close.tcl) and by flow/final.tcl, once the session has loaded
# the typical corner (scene typ) and its parasitics.

# The sign-off's limit on a clock pin's slew, CLOCK_SLEW_LIMIT, holds at the
# typical corner, which the stages that move clock pins load beside the slow
# and fast ones (scene typ). An edit is kept only where every load of the
# nets that it changes, and of the clock nets that the cells among those
# loads drive, has a typical slew within CLOCK_SLEW_LIMIT less
# CLOCK_SLEW_MARGIN, or no higher than before the edit (the clock tree
# builder leaves some leaf nets above that, such as the pending table's
# link clocks, whose registers an edit may still move off them).
#
# Edits are timed before their wires are routed: a pin moved onto a net is
# not in that net's parasitics, and the net's wire as routed again is not
# known. The skew stage therefore keeps a move of pins up the tree only
# onto a net that keeps them near its other pins and stays compact
# (retap_ok in flow/skew.tcl); the closing stage moves no pin up the tree
# and keeps each new buffer within CLOSE_MAX_DISTANCE of its loads.
proc typ_slew {iterm} {
    set worst 0.0
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $::slew_scenes max 0 4]
            if {![string is double -strict $slew]} {
                error "no typical slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $slew"
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# The worst typical slew at the loads of nets and one level below them, as
# {slew instance/pin}
proc slew_worst {nets} {
    set worst 0.0
    set where ""
    set below {}
    foreach net $nets {
        foreach iterm [clock_loads $net] {
            set slew [typ_slew $iterm]
            if {$slew > $worst} { set worst $slew; set where $iterm }
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[[$output getNet] getSigType] eq "CLOCK"} { lappend below [$output getNet] }
            }
        }
    }
    foreach net [lsort -unique $below] {
        foreach iterm [clock_loads $net] {
            set slew [typ_slew $iterm]
            if {$slew > $worst} { set worst $slew; set where $iterm }
        }
    }
    set name [expr {$where eq "" ? "-" : "[[$where getInst] getName]/[[$where getMTerm] getName]"}]
    return [list $worst $name]
}

proc clock_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The worst slew that slew_worst gives, before an edit
proc slew_before {nets} {
    return [lindex [slew_worst $nets] 0]
}

proc slew_ok {nets before} {
    set worst [lindex [slew_worst $nets] 0]
    set ok [expr {$worst <= $::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN) || $worst <= $before + 0.001}]
    if {!$ok} { incr ::slew_refused }
    return $ok
}

# The nets at a buffer's input and output
proc buffer_nets {buffer} {
    return [list [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]]
}

# The worst typical slew over the clock pins of every register and macro,
# and how many of them are over CLOCK_SLEW_LIMIT, as a line of a report
proc clock_slew_line {} {
    set worst 0.0
    set where "-"
    set over {}
    foreach pin [all_registers -clock_pins] {
        set slew [typ_slew [sta::sta_to_db_pin $pin]]
        if {$slew > $::env(CLOCK_SLEW_LIMIT)} { lappend over [format "%s %.1f ps" [get_full_name $pin] [expr {$slew * 1000}]] }
        if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
    }
    return [format "clock pin slew at the typical corner: worst %.1f ps at %s; %d over %.0f ps%s" \
        [expr {$worst * 1000}] $where [llength $over] [expr {$::env(CLOCK_SLEW_LIMIT) * 1000}] \
        [expr {[llength $over] ? " ([join $over {, }])" : ""}]]
}

if {"typ" ni $::stage_corners} { error "the session loads no typical corner (STAGE_CORNERS: $::stage_corners)" }
set slew_scenes [sta::find_scenes typ]
set slew_refused 0
