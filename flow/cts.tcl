# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, early SRAM clocks and repair
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/regions.tcl
source flow/ways.tcl
read_db $out/4_place.odb
flow_layers
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# With CTS_GATE_GROUP set, each gate is copied for every further group of
# that many registers, and a gate whose group is that small drives it
# itself: the tree builder would give each such net a root buffer and a
# level of its own.
if {$::env(CTS_GATE_GROUP) > 0} {
    source flow/gates.tcl
    clone_clock_gates $block $::env(CTS_GATE_GROUP)
    detailed_placement
    set gated_nets {}
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 <= $::env(CTS_GATE_GROUP)} { lappend gated_nets [$net getName] }
    }
    if {[llength $gated_nets]} { set_cts_config -skip_nets $gated_nets }
    puts "Gated nets left to their gates: [llength $gated_nets]"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock nets keep the default routing rule. With the tree's wider rule the
# global router, facing overflow at the SRAM rows, dropped the rule one net
# at a time and began its iterations again after each.
set tree_options {}
if {$::env(CTS_SINK_BUFFER) ne ""} { lappend tree_options -sink_clustering_buffer $::env(CTS_SINK_BUFFER) }
if {$::env(CTS_TREE_BUFFER) ne ""} { lappend tree_options -tree_buf $::env(CTS_TREE_BUFFER) }
if {!$::env(CTS_DUMMY_LOADS)} { lappend tree_options -dont_use_dummy_load }
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -balance_levels -obstruction_aware \
    -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]
repair_clock_nets
move_off_ways [ord::get_db_block] [plan_regions [ord::get_db_block] $::env(WAY_MASTER)] $::env(WAY_MASTER)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffers sized to their loads
# ----------------------------------------------------------------------------

# The tree builder keeps sg13g2_buf_16 for the gated branches and the SRAM
# clocks, whatever they drive. With CTS_BUFFER_LOADS set (cells, each with
# the most load in pF that it takes), a tree buffer becomes the first of
# those cells that takes its load where that cell is smaller, the deepest
# levels first, so that a buffer is sized to the inputs of the cells that
# it drives as they will stand. The load is the pins' capacitance and the net's half-perimeter at
# CTS_WIRE_CAPACITANCE pF/um.
proc tree_levels {block root} {
    set levels {}
    set nets [list $root]
    while {[llength $nets]} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set output [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} { lappend level $inst }
                lappend next [$output getNet]
            }
        }
        lappend levels $level
        set nets $next
    }
    return $levels
}

proc net_load {net} {
    set load 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
        if {$pin ne ""} { set load [expr {$load + [get_property $pin capacitance]}] }
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    return [expr {$load + $length * $::env(CTS_WIRE_CAPACITANCE)}]
}

if {[llength $::env(CTS_BUFFER_LOADS)]} {
    set db [ord::get_db]
    set resized 0
    foreach level [lreverse [tree_levels $block [[$block findBTerm clk_mem] getNet]]] {
        foreach inst $level {
            set net [[$inst findITerm X] getNet]
            set load [net_load $net]
            set chosen [lindex $::env(CTS_BUFFERS) end]
            foreach {cell limit} $::env(CTS_BUFFER_LOADS) {
                if {$load <= $limit} { set chosen $cell; break }
            }
            set current [[$inst getMaster] getName]
            if {[lsearch $::env(CTS_BUFFERS) $chosen] < [lsearch $::env(CTS_BUFFERS) $current]} {
                $inst swapMaster [$db findMaster $chosen]
                incr resized
            }
        }
    }
    puts "Tree buffers resized to their loads: $resized"
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# The tree balances the SRAM clock pins with the registers. Each pin is
# moved up its branch, one buffer at a time, until it arrives at least
# SRAM_CLOCK_ADVANCE before the registers' mean, so that the read path
# gains that margin. A move that would overshoot by more than a tenth of
# a period's skew budget, or load a net past the fanout limit, is undone.
proc clk_mem_latency {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_mem]} { return "" }
    return [lindex [dict get $arrivals clk_mem] 1]
}

proc register_mean {} {
    set total 0.0
    set count 0
    set ::register_spread [list 1.0 0.0]
    foreach pin [sta::all_registers -clock_pins -clock clk_mem] {
        set latency [clk_mem_latency $pin]
        if {$latency eq ""} continue
        set total [expr {$total + $latency}]
        incr count
        lassign $::register_spread low high
        set ::register_spread [list [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
    }
    return [expr {$total / $count}]
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm
        }
    }
}

sta::worst_slack_cmd max
set target [expr {[register_mean] - $::env(SRAM_CLOCK_ADVANCE) * 1e-9}]
set floor  [expr {$target - 0.1e-9}]
for {set round 0} {$round < 6} {incr round} {
    set moved {}
    foreach iterm $sram_pins {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[clk_mem_latency $pin] <= $target} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUFFERS)} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[llength [$parent getITerms]] > 8} continue
        lappend moved [list $iterm [$iterm getNet]]
        $iterm disconnect
        $iterm connect $parent
    }
    if {![llength $moved]} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach item $moved {
        lassign $item iterm previous
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[clk_mem_latency $pin] < $floor} {
            $iterm disconnect
            $iterm connect $previous
        }
    }
    estimate_parasitics -placement
}

# Branches that lost every load to the moves are removed.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival once the SDC is
# read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
move_off_ways $block [plan_regions $block $::env(WAY_MASTER)] $::env(WAY_MASTER)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 5_cts

set report [open $out/5_cts.txt a]
set mean [register_mean]
puts $report [format "register_mean_ns     %.3f" [expr {$mean * 1e9}]]
puts $report [format "register_spread_ns   %.3f" [expr {([lindex $::register_spread 1] - [lindex $::register_spread 0]) * 1e9}]]
foreach iterm $sram_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $report [format "%-44s %.3f" $name [expr {([clk_mem_latency [sta::find_pin $name]] - $mean) * 1e9}]]
}
close $report

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

global_connect
write_db $out/5_cts.odb
write_sdc $out/5_cts.sdc
