# ----------------------------------------------------------------------------
# clock_corner.tcl  Clock arrival at every sink, one corner
# ----------------------------------------------------------------------------

# One corner per session: with several loaded, latencies mix between them.
set corner $::env(MEASURE_CORNER)
set clock  $::env(MEASURE_CLOCK)
set out    $::env(MEASURE_DIR)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views of this corner
# ----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib

# The SRAM views of the fast corner are characterized at -55 C and the
# cells' at -40 C, so an SRAM view is found by process and voltage.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
}
lassign [split $corner _] process voltage
foreach master [dict keys $macros] {
    set views [glob -nocomplain $kit/sg13g2_sram/lib/${master}_${process}_${voltage}_*.lib]
    if {[llength $views] != 1} { error "expected one $process $voltage view of $master, found [llength $views]" }
    read_liberty [lindex $views 0]
}

read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
    set spef [string map [list "{corner}" $corner] $::env(FINAL_SPEF)]
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    # Maximum RC at the slow corner and minimum at the fast one, as the
    # flow's extraction scales them (flow/extraction.tcl)
    source flow/extraction.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set factor [rc_scale $corner]
    if {$factor != 1.0} { adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor }
    write_spef $out/$corner.spef
    read_spef $out/$corner.spef
    set parasitics "extracted from the routed wires, RC x $factor"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routed wires"
}

# ----------------------------------------------------------------------------
# Arrival at each sink
# ----------------------------------------------------------------------------

# report_clock_skew reads high on this kit, so each sink's arrival is read
# from its own clock paths. The SDC derates early and late arrivals alike, so
# the midpoint of the two is the tree's own latency.
sta::worst_slack_cmd max
set clock_object [sta::find_clock $clock]
if {$clock_object eq "NULL"} { error "the SDC defines no clock $clock" }

set registers    {}
set srams        {}
set sram_sinks   0
set unclocked    {}
foreach pin [all_registers -clock_pins] {
    set name   [sta::get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set is_sram [dict exists $macros [[[$pin instance] cell] name]]
    if {$is_sram} { incr sram_sinks }

    # Active edge from the register's own arcs
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup "Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    if {$active eq ""} { error "no clocked arc at $name" }

    set early {}
    set late  {}
    set clocked 0
    foreach side {min max} {
        set paths [$vertex path_iterator $active $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> source mark kind]} continue
            set clocked 1
            if {$source ne $clock} continue
            if {$kind ne "prop"} { error "$clock is ideal at $name" }
            set time [expr {[$path arrival] - [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {$side eq "min"} { lappend early $time } else { lappend late $time }
        }
        $paths finish
    }
    if {!$clocked} { lappend unclocked $name; continue }
    if {![llength $early] && ![llength $late]} continue
    if {![llength $early] || ![llength $late]} { error "$name has only one side of its $clock arrival" }
    set latency [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]]
    if {$is_sram} { lappend srams [list $name $latency] } else { lappend registers [list $name $latency] }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set sinks [lsort -real -index 1 [concat $registers $srams]]
if {![llength $registers]} { error "no register is clocked by $clock" }
set earliest [lindex $sinks 0]
set latest   [lindex $sinks end]
set mean [expr {[tcl::mathop::+ {*}[lmap sink $registers { lindex $sink 1 }]] / [llength $registers]}]
set lead [expr {[llength $srams] ? $mean - [tcl::mathfunc::min {*}[lmap sink $srams { lindex $sink 1 }]] : 0.0}]

puts "$corner: $clock sinks [llength $registers] registers and [llength $srams] SRAM pins, parasitics $parasitics"
puts [format "latest   %.3f ns  %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "earliest %.3f ns  %s" [lindex $earliest 1] [lindex $earliest 0]]
foreach name [lrange $unclocked 0 19] { puts "unclocked register $name" }

set result [open $out/clock_$corner.txt w]
puts $result "parasitics     $parasitics"
puts $result "registers      [llength $registers]"
puts $result "sram_pins      [llength $srams]"
puts $result "sram_sinks     $sram_sinks"
puts $result "unclocked      [llength $unclocked]"
puts $result [format "insertion_ns   %.4f" [lindex $latest 1]]
puts $result [format "earliest_ns    %.4f" [lindex $earliest 1]]
puts $result [format "skew_ns        %.4f" [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
puts $result [format "mean_ns        %.4f" $mean]
puts $result [format "sram_lead_ns   %.4f" $lead]
puts $result "latest_pin     [lindex $latest 0]"
puts $result "earliest_pin   [lindex $earliest 0]"
close $result
