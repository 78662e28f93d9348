# ----------------------------------------------------------------------------
# pending.tcl  Verdicts of the project's own checks against signoff/pending
# ----------------------------------------------------------------------------

# Each item of a check is judged by its own key. A failed item whose key
# stands in signoff/pending is a listed miss and does not fail the check; a
# listed item that passes fails it, and so does a listed key of the check
# that no item has, so that the list stays exact. An item without a key, or
# with a key that is not listed, must pass.

namespace eval pending {
    variable keys     {}
    variable judged   {}
    variable failures {}
    variable misses   {}
}

# Keys of signoff/pending: the first word of each row, lower case with
# hyphens; other lines are comments or the rest of a row.
proc pending::load {{file signoff/pending}} {
    variable keys
    if {![file exists $file]} { error "no $file" }
    set keys {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^([a-z][a-z0-9-]*)\s} $line -> key]} { lappend keys $key }
    }
    close $handle
}

proc pending::listed {key} {
    variable keys
    return [expr {$key ne "" && $key in $keys}]
}

# Judges one item; returns pass, FAIL, MISS (failed and listed) or LISTED
# (passed but listed, which fails the check)
proc pending::judge {met message {key ""}} {
    variable judged
    variable failures
    variable misses
    if {$key ne ""} { lappend judged $key }
    if {[listed $key]} {
        if {$met} {
            lappend failures "$key is listed in signoff/pending, but the check passes: remove the row"
            return LISTED
        }
        lappend misses "$key: $message"
        return MISS
    }
    if {!$met} {
        lappend failures [expr {$key ne "" ? "$key: $message" : $message}]
        return FAIL
    }
    return pass
}

# Listed keys of one check (by prefix) that no item was judged by
proc pending::close_check {prefix} {
    variable keys
    variable judged
    variable failures
    foreach key $keys {
        if {[string match "$prefix*" $key] && $key ni $judged} {
            lappend failures "$key is listed in signoff/pending, but the check has no such item: remove the row"
        }
    }
}

# A key from free text: lower case, other characters as hyphens
proc pending::key {args} {
    return [string trim [regsub -all {[^a-z0-9]+} [string tolower [join $args -]] -] -]
}
