# ----------------------------------------------------------------------------
# chains.tcl  Chains of repair buffers that drive one another
# ----------------------------------------------------------------------------

# Returns the names of the buffers of every chain of at least LIMIT repair
# buffers (named rebuffer*) in which each buffer drives the next one alone.
proc buffer_chains {block limit} {
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [lsearch -inline -all -not [lmap iterm [$inst getITerms] {
            expr {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}
        }] ""]
        if {[llength $output] != 1} continue
        set loads [lmap iterm [[lindex $output 0] getITerms] {
            expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
        }]
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }
    set names {}
    dict for {start -} $next {
        if {[dict exists $has_previous $start]} continue
        set chain [list $start]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $limit} { lappend names {*}$chain }
    }
    return $names
}
