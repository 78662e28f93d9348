# ----------------------------------------------------------------------------
# break_chain.tcl  Broken copies of a scan netlist for the bad case
# ----------------------------------------------------------------------------

lassign $argv fault source copy
if {$fault ni {moved stuck gated} || $copy eq ""} {
    puts stderr "usage: tclsh break_chain.tcl moved|stuck|gated NETLIST COPY"
    exit 1
}

set handle [open $source]
set text [read $handle]
close $handle

# Every clock gate's test enable tied to scan_mode, as before the gates took
# scan_en: the chains still shift, but the gates stay open in capture, so
# only the capture test can find it.
if {$fault eq "gated"} {
    set gates [regexp -all -inline -indices {sg13g2_slgcp_1\s[^;]*;} $text]
    if {![llength $gates]} {
        puts stderr "no clock gate in $source"
        exit 1
    }
    set changed 0
    foreach range [lreverse $gates] {
        lassign $range first last
        set cell [string range $text $first $last]
        if {[regsub {\.SCE\([^()]*\)} $cell {.SCE(scan_mode)} cell]} { incr changed }
        set text [string replace $text $first $last $cell]
    }
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts "$copy: SCE of $changed of [llength $gates] clock gates tied to scan_mode"
    exit [expr {$changed == [llength $gates] ? 0 : 1}]
}

# A moved SCD must break the trace; a scan enable tied low leaves the trace
# whole, so that only the shift simulation can find it.
set pin [expr {$fault eq "moved" ? "SCD" : "SCE"}]
set ranges [regexp -all -inline -indices "\\.$pin\\((\[^()\]*)\\)" $text]
set count [expr {[llength $ranges] / 2}]
if {$count < 2} {
    puts stderr "no $pin connections in $source"
    exit 1
}

proc net_at {index} {
    lassign [lindex $::ranges [expr {2 * $index + 1}]] first last
    return [string range $::text $first $last]
}

set target [expr {$count / 2}]
set old    [net_at $target]
if {$fault eq "moved"} {
    set new ""
    for {set other [expr {$target + 100}]} {$other < $target + $count} {incr other} {
        set candidate [net_at [expr {$other % $count}]]
        if {$candidate ne $old} { set new $candidate; break }
    }
    if {$new eq ""} {
        puts stderr "no second scan net in $source"
        exit 1
    }
} else {
    set new "1'b0"
}

lassign [lindex $ranges [expr {2 * $target + 1}]] first last
set line [llength [split [string range $text 0 $first] "\n"]]
set text [string replace $text $first $last $new]

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "$copy: line $line, $pin changed from [string trim $old] to [string trim $new]"
