# ----------------------------------------------------------------------------
# verdict.tcl  Verdict of a check run in parts, against signoff/pending
# ----------------------------------------------------------------------------

# Usage: tclsh tests/verdict.tcl PREFIX RESULTS
# RESULTS holds one line a part: its key (PREFIX and the part's name), pass or
# FAIL, and the part's last message. Each part is judged by its key as in
# tests/pending.tcl; a line that does not parse, or no line, fails.

lassign $argv prefix results
source tests/pending.tcl
pending::load

set parts 0
set handle [open $results]
foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(\S+)\s+(pass|FAIL)\s*(.*)$} $line -> key status message]} {
        lappend pending::failures "unparsed line '$line' in $results"
        continue
    }
    if {![string match "$prefix*" $key]} {
        lappend pending::failures "part $key is not a part of $prefix"
        continue
    }
    incr parts
    set verdict [pending::judge [expr {$status eq "pass"}] $message $key]
    puts [format "%-7s %-16s %s" $verdict $key $message]
}
close $handle
if {!$parts} { lappend pending::failures "no part in $results" }
pending::close_check $prefix

foreach miss $pending::misses { puts "MISS (listed in signoff/pending) $miss" }
foreach failure $pending::failures { puts "FAIL $failure" }
if {[llength $pending::failures]} {
    puts "$prefix: [llength $pending::failures] failure(s) beside [llength $pending::misses] listed miss(es)"
    exit 1
}
puts "$prefix: [expr {$parts - [llength $pending::misses]}] of $parts parts passed[expr {[llength $pending::misses] ? ", [llength $pending::misses] miss(es) listed in signoff/pending" : ""}]"
