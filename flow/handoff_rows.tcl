# ----------------------------------------------------------------------------
# handoff_rows.tcl  Rows of the hand-off checks
# ----------------------------------------------------------------------------

# Each row: verdict, item, detail. A part that cannot run fails.
set rows {}
proc row {item pass detail} {
    lappend ::rows [format "%-5s %-26s %s" [expr {$pass ? "pass" : "FAIL"}] $item $detail]
}
proc part {item body} {
    if {[catch { uplevel 1 $body } message]} { row $item 0 "cannot check: $message" }
}
