# ----------------------------------------------------------------------------
# scan.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

# Chains 0 to 6 take the clk_mem flops in seven equal runs and chain 7 the
# clk_ring flops. Each run follows the rows in a serpentine, so that shift
# wires stay short; synchronizer stages are plain flops and stay out. Every
# drive strength of the scan flop counts, since the timing-driven global
# placement may already have resized one: in run route-revb-r27 it left
# init_done as sg13g2_sdfrbpq_2 off the chains, with its scan input
# undriven, which the sign-off command's structure check failed.
proc stitch_chains {block scan_master} {
    set family [regsub {_[0-9]+$} $scan_master ""]
    set domain [dict create]
    foreach clock {clk_mem clk_ring} {
        foreach cell [all_registers -cells -clock $clock] { dict lappend domain [[sta::sta_to_db_inst $cell] getName] $clock }
    }
    set mem  {}
    set ring {}
    foreach inst [$block getInsts] {
        if {[regsub {_[0-9]+$} [[$inst getMaster] getName] ""] ne $family} continue
        set clocks [expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : {}}]
        switch -- $clocks {
            clk_mem  { lappend mem  $inst }
            clk_ring { lappend ring $inst }
            default  { error "scan flop [$inst getName] has clocks '$clocks'" }
        }
    }
    if {![llength $mem] || ![llength $ring]} { error "no scan flops on clk_mem or clk_ring" }

    set mem  [serpentine $mem]
    set size [expr {([llength $mem] + 6) / 7}]
    set chains {}
    for {set chain 0} {$chain < 7} {incr chain} {
        lappend chains [lrange $mem [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    }
    lappend chains [serpentine $ring]

    set chain 0
    foreach flops $chains {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $flops {
            connect_term $block [$inst findITerm SCD] $previous
            set previous [[$inst findITerm Q] getNet]
        }
        # The scan output leaves its tie cell for the last flop of the chain.
        set port   [$block findBTerm "scan_out\[$chain\]"]
        set output [$port getNet]
        $port disconnect
        $port connect $previous
        set loads [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {![llength $loads] && ![llength [$output getBTerms]]} {
            foreach iterm [$output getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $output
        }
        incr chain
    }
    return [lmap flops $chains { llength $flops }]
}

proc connect_term {block iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Rows of 50 um, west to east and back
proc serpentine {insts} {
    set band [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed [lmap inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        list [expr {$row % 2 ? -$x : $x}] $row $inst
    }]
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}
