# ----------------------------------------------------------------------------
# clock_levels.tcl  Clock tree of clk_mem by level
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_db $::env(LEVELS_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Half-perimeter of a net's pins, from the cells' centres
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set bbox [[$iterm getInst] getBBox]
        lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set bbox [$bterm getBBox]
        lappend xs [$bbox xMin]
        lappend ys [$bbox yMin]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Breadth first from the clock port: the nets of each level are those
# that the cells of the level above drive. A line gives, for the nets of
# one level and one driving cell, their count, mean fanout, mean
# half-perimeter and the registers and macros that they reach; a gated
# branch goes on through its gate.
set nets [list [[$block findBTerm clk_mem] getNet]]
set level 0
set report [open $::env(LEVELS_OUT) w]
puts $report [format "%-5s %-16s %6s %8s %10s %6s" level driver nets fanout length_um sinks]
while {[llength $nets]} {
    set next {}
    array unset count
    array unset fanout
    array unset length
    array unset sinks
    foreach net $nets {
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "clk_mem" : [[[$driver getInst] getMaster] getName]}]
        incr count($master)
        if {![info exists sinks($master)]} { set sinks($master) 0 }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            } else {
                incr sinks($master)
            }
        }
        lappend fanout($master) $loads
        lappend length($master) [expr {[net_length $net] / double($unit)}]
    }
    foreach master [lsort [array names count]] {
        set f $fanout($master)
        set l $length($master)
        puts $report [format "%-5d %-16s %6d %8.1f %10.1f %6d" $level $master $count($master) \
            [expr {[tcl::mathop::+ {*}$f] / double([llength $f])}] \
            [expr {[tcl::mathop::+ {*}$l] / double([llength $l])}] $sinks($master)]
    }
    set nets $next
    incr level
}
close $report
