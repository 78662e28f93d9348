# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------------

set netlist $::env(SCAN_NETLIST)
set report  $::env(SCAN_CHAINS)
set clocks  $::env(SCAN_CLOCKS)

foreach lef [concat $::env(SCAN_TECH_LEF) $::env(SCAN_CELL_LEFS)] { read_lef $lef }
read_liberty $::env(SCAN_LIBERTY)
read_verilog $netlist
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
    lappend ::failures $message
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Buffers and delay cells pass a chain or a clock unchanged; the Liberty
# function decides, so that clock-tree and hold-repair cells need no list.
set buffers [dict create]
foreach lib_cell [get_lib_cells *] {
    if {[get_property $lib_cell is_buffer]} { dict set buffers [get_name $lib_cell] 1 }
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc is_clock_gate {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend scan_flops $inst }
}
if {![llength $scan_flops]} {
    puts "SCAN CHAINS FAIL no scan flop in $netlist"
    exit 1
}

# ----------------------------------------------------------------------------
# Net drivers
# ----------------------------------------------------------------------------

# Returns {port NAME}, {cell INST PIN} or {none}; two drivers are an error.
proc driver {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found [list cell [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    if {[llength $found] > 1} { error "net [$net getName] has [llength $found] drivers" }
    if {![llength $found]} { return none }
    return [lindex $found 0]
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# The single input of a buffer
proc buffer_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} { return NULL }
    return [lindex $inputs 0]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# A flop's clock must reach a port through buffers and clock gates only.
set root_of [dict create]
proc clock_root {net} {
    set path {}
    while {1} {
        if {$net eq "NULL"} { set root "undriven"; break }
        set name [$net getName]
        if {[dict exists $::root_of $name]} { set root [dict get $::root_of $name]; break }
        lappend path $name
        set source [driver $net]
        switch -- [lindex $source 0] {
            port { set root [lindex $source 1]; break }
            none { set root "undriven"; break }
        }
        set inst [lindex $source 1]
        set master [[$inst getMaster] getName]
        if {[dict exists $::buffers $master]} {
            set net [buffer_input $inst]
        } elseif {[is_clock_gate $inst]} {
            set net [input_net $inst CLK]
        } else {
            set root "[$inst getName] ($master)"
            break
        }
    }
    foreach name $path { dict set ::root_of $name $root }
    return $root
}

# ----------------------------------------------------------------------------
# Chains, traced from each scan output back to its scan input
# ----------------------------------------------------------------------------

set chain_of    [dict create]
set chain_flops [dict create]
set lengths     {}
set roots    {}
set chain_count [llength $clocks]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} {
        fail "chain $chain: no port scan_out\[$chain\]"
        lappend lengths 0
        lappend roots {}
        continue
    }
    set net    [$out_port getNet]
    set flops  {}
    set end    ""
    set broken ""
    while {$end eq "" && $broken eq ""} {
        if {$net eq "NULL"} { set broken "an unconnected scan input"; break }
        set source [driver $net]
        switch -- [lindex $source 0] {
            none { set broken "undriven net [$net getName]"; break }
            port { set end [lindex $source 1]; break }
        }
        lassign $source kind inst pin
        set master [[$inst getMaster] getName]
        if {[dict exists $buffers $master]} {
            set net [buffer_input $inst]
        } elseif {[is_scan_flop $inst] && $pin eq "Q"} {
            set name [$inst getName]
            if {[dict exists $chain_of $name]} {
                set broken "$name, already in chain [dict get $chain_of $name]"
                break
            }
            dict set chain_of $name $chain
            lappend flops $inst
            set net [input_net $inst SCD]
        } else {
            set broken "[$inst getName] ($master) pin $pin"
        }
    }

    if {$broken ne ""} {
        fail "chain $chain: broken after [llength $flops] flops from scan_out at $broken"
    } elseif {$end ne "scan_in\[$chain\]"} {
        fail "chain $chain: scan_out\[$chain\] is reached from $end, not scan_in\[$chain\]"
    } elseif {![llength $flops]} {
        fail "chain $chain: no flop between scan_in and scan_out"
    }

    # One clock root for every flop of the chain
    set chain_roots [lsort -unique [lmap inst $flops { clock_root [input_net $inst CLK] }]]
    if {[llength $chain_roots] != 1} {
        fail "chain $chain: flops clocked from [join $chain_roots {, }]"
    } elseif {$chain_roots ne [lindex $clocks $chain]} {
        fail "chain $chain: clocked from $chain_roots, expected [lindex $clocks $chain]"
    }
    lappend lengths [llength $flops]
    lappend roots [join $chain_roots ,]
    dict set chain_flops $chain $flops
}

# ----------------------------------------------------------------------------
# Every scan flop in a chain
# ----------------------------------------------------------------------------

set orphans [lmap inst $scan_flops {
    expr {[dict exists $chain_of [$inst getName]] ? [continue] : [$inst getName]}
}]
if {[llength $orphans]} {
    fail "[llength $orphans] scan flops in no chain, first [lrange $orphans 0 4]"
}

# ----------------------------------------------------------------------------
# Gated registers of the clk_mem chains
# ----------------------------------------------------------------------------

# The clock gate that a flop's clock passes first, through buffers only, or
# NULL where the clock reaches a port or another cell first
proc clock_gate_of {net} {
    while {$net ne "NULL"} {
        set source [driver $net]
        if {[lindex $source 0] ne "cell"} { return NULL }
        set inst [lindex $source 1]
        if {[is_clock_gate $inst]} { return $inst }
        if {![dict exists $::buffers [[$inst getMaster] getName]]} { return NULL }
        set net [buffer_input $inst]
    }
    return NULL
}

# The capture test reads each gate's enable pin by its instance name, as an
# escaped identifier of the netlist
proc escaped {name} {
    return "\\[string map {{\[} {[} {\]} {]} {\/} {/}} $name] "
}

set gate_index [dict create]
set gated      {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $clocks $chain] ne "clk_mem" || [lindex $lengths $chain] == 0} continue
    set position 0
    foreach inst [dict get $chain_flops $chain] {
        set gate [clock_gate_of [input_net $inst CLK]]
        if {$gate ne "NULL"} {
            set name [$gate getName]
            if {![dict exists $gate_index $name]} { dict set gate_index $name [dict size $gate_index] }
            lappend gated [list $chain $position [dict get $gate_index $name]]
        }
        incr position
    }
}
if {![llength $gated]} { fail "no flop of a clk_mem chain is clocked through a clock gate" }

set handle [open $::env(SCAN_GATES) w]
puts $handle "// Generated by tests/scan/scan_chains.tcl from $netlist: the clock gates"
puts $handle "// of the clk_mem chains and the flops behind them, by chain and by position"
puts $handle "// from scan_out."
puts $handle "localparam int GATES = [dict size $gate_index];"
puts $handle "localparam int GATED = [llength $gated];"
puts $handle "logic gate_enable \[GATES\];"
dict for {name index} $gate_index {
    puts $handle "assign gate_enable\[$index\] = dut.[escaped $name].GATE;"
}
foreach {field column} {chain 0 position 1 gate 2} {
    puts $handle "int gated_$field \[GATED\] = '{[join [lmap entry $gated { lindex $entry $column }] {, }]};"
}
close $handle

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set line [format "chain %d  length %5d  clock %s" $chain [lindex $lengths $chain] [lindex $roots $chain]]
    puts $handle $line
    puts $line
}
close $handle

if {[llength $failures]} {
    foreach message $failures { puts "error: $message" }
    puts "SCAN CHAINS FAIL [llength $failures] errors in $netlist"
    file delete $report $::env(SCAN_GATES)
    exit 1
}
puts "SCAN CHAINS PASS [llength $scan_flops] scan flops in $chain_count chains, [llength $gated] of them behind [dict size $gate_index] clock gates"
