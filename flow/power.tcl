# ----------------------------------------------------------------------------
# power.tcl  Workload power of a stage database by cell group
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_THREADS)
set out    $::env(POWER_OUT)
set corner $::env(POWER_CORNER)
file mkdir [file dirname $out]

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DB)

set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
        set_driving_cell -lib_cell sg13g2_buf_4 -pin X $port
    } else {
        set_load -pin_load 0.03 $port
    }
}

# Parasitics: the extraction where one is given, else the placement estimate
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The workload's activity: a SAIF file of this netlist's own workload run
# (flow/activity.mk), or the sign-off power run's activity by pin name
if {[string match *.saif $::env(POWER_ACTIVITY)]} {
    read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_ACTIVITY)
} else {
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)
}

# Clock tree cells are matched by position, not name: a later tree reuses
# the names of other branches.
proc tree_cell {name} {
    return [regexp {^(clkbuf|clkload|delaybuf|skew_buffer)_?} $name]
}

proc annotated {pin} {
    return [expr {[lindex [get_property $pin activity] 2] in {user saif}}]
}

# Kind of a master: buffer, inverter or other, from its Liberty function
proc cell_kind {master} {
    global kinds
    if {![info exists kinds($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set kinds($master) other
        if {$cell ne "" && [get_property $cell is_buffer]} { set kinds($master) buffer }
        if {$cell ne "" && [get_property $cell is_inverter]} { set kinds($master) inverter }
    }
    return $kinds($master)
}

# Buffers and inverters that the workload's netlist did not have (tree and
# repair buffers of a later build) take the activity of the nearest
# annotated pin upstream, inverted through inverters, since they pass
# their input on unchanged.
proc upstream_activity {iterm} {
    global upstream
    set key [$iterm getId]
    if {[info exists upstream($key)]} { return $upstream($key) }
    set upstream($key) ""
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {![llength $bterms]} { return "" }
        set pin [get_ports [[lindex $bterms 0] getName]]
        set activity [lrange [get_property $pin activity] 0 1]
        set upstream($key) $activity
        return $activity
    }
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    if {[annotated $pin] && ![tree_cell [$inst getName]]} {
        set activity [lrange [get_property $pin activity] 0 1]
    } else {
        set kind [cell_kind [[$inst getMaster] getName]]
        set input [$inst findITerm A]
        if {$kind eq "other" || $input eq "NULL"} { return "" }
        set activity [upstream_activity $input]
        if {$activity eq ""} { return "" }
        if {$kind eq "inverter"} {
            set activity [list [lindex $activity 0] [expr {1.0 - [lindex $activity 1]}]]
        }
    }
    set upstream($key) $activity
    return $activity
}

# Every fill is found first and set afterwards: each setting makes the
# timer propagate the activity again at the next query.
set fills {}
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[annotated $pin] && ![tree_cell [$inst getName]]} continue
            set activity [upstream_activity $iterm]
            if {$activity eq ""} { incr missing; continue }
            lappend fills $pin $activity
        }
    }
}
foreach {pin activity} $fills { sta::set_power_pin_activity $pin {*}$activity }

# Pins on a tie cell's net are constant, whatever the simulated netlist's
# activity gave them: placement gives every load its own tie cell, whose
# net can take the name of a net of the simulated netlist.
set tied 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    set level [expr {[string match *tiehi* $master] ? 1 : 0}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            sta::set_power_pin_activity [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] 0 $level
            incr tied
        }
    }
}
puts "pins held at their tie cell's level: $tied"
puts "activity filled from upstream: [expr {[llength $fills] / 2}] pins, left to the timer: $missing"

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# Each cell of logic counts for the unit of the first register, macro or
# port that its output reaches, walking back from those endpoints.
proc unit_of_name {name} {
    if {[regexp {^(g_lane)\[} $name -> unit]} { return lane }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    return top
}

proc endpoint {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    set name [$master getName]
    return [expr {[string match *dfrbp* $name] || [string match *lgcp* $name] || [string match *dllrq* $name]}]
}

set block [ord::get_db_block]
array set unit {}
set queue {}
foreach inst [$block getInsts] {
    if {![endpoint $inst]} continue
    set label [unit_of_name [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] $label] }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend queue [list [$bterm getNet] top] }
}
while {[llength $queue]} {
    set next {}
    foreach item $queue {
        lassign $item net label
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[endpoint $inst] || [info exists unit([$inst getName])]} continue
        set unit([$inst getName]) $label
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [list [$iterm getNet] $label] }
        }
    }
    set queue $next
}

proc group_of {inst cell} {
    set name [get_full_name $inst]
    if {[string match RM_* $cell]} {
        if {[string match *2P_256x32* $cell]} { return macro_way }
        return macro_prt
    }
    if {[string match *lgcp* $cell]} { return clock_gate }
    if {[regexp {^(clkbuf|clkload|delaybuf|clkinv)} $name]} { return clock_tree }
    if {[regexp {^skew_buffer_} $name]} { return clock_stage }
    if {[string match *dfrbp* $cell] || [string match *dllrq* $cell]} { return register }
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} { return buffer }
    if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell] || [string match sg13g2_antenna* $cell] || [string match sg13g2_tie* $cell]} { return other }
    return logic
}

set table [open $out w]
puts $table "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set label [expr {[info exists unit($name)] ? $unit($name) : [unit_of_name $name]}]
    puts $table [join [list $name $cell [group_of $inst $cell] $label {*}$power] \t]
}
close $table

# ----------------------------------------------------------------------------
# Registers, clock pins and macro ports
# ----------------------------------------------------------------------------

set summary [open [file rootname $out]_summary.txt w]
set period [expr {1.0 / [lindex [get_property [get_ports clk_mem] activity] 0] * 2.0}]
set voltage [expr {[string match *1p20V* $corner] ? 1.2 : [string match *1p08V* $corner] ? 1.08 : 1.32}]

# A register is behind a gate where its clock pin is reached from a clock
# gate's output through buffers alone.
proc behind_gate {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match *lgcp* [$master getName]]} { return 1 }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} { return 0 }
    }
}

set registers 0
set gated 0
set clocked 0.0
set loaded 0.0
set pin_power 0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *dfrbp* $name]} continue
    incr registers
    set clock [$inst findITerm CLK]
    if {[behind_gate $clock]} { incr gated }
    set clock_pin [get_pins "[$inst getName]/CLK"]
    set q_pin [get_pins "[$inst getName]/Q"]
    set clock_density [lindex [get_property $clock_pin activity] 0]
    set clocked [expr {$clocked + $clock_density * $period / 2.0}]
    set loaded [expr {$loaded + [lindex [get_property $q_pin activity] 0] * $period}]
    if {![info exists pin_capacitance($name)]} {
        set pin_capacitance($name) [get_property [lindex [get_lib_pins */$name/CLK] 0] capacitance]
    }
    set capacitance $pin_capacitance($name)
    set pin_power [expr {$pin_power + 0.5 * $capacitance * 1e-12 * $voltage * $voltage * $clock_density}]
}
puts $summary [format "registers                 %6d" $registers]
puts $summary [format "registers behind a gate   %6d" $gated]
puts $summary [format "registers clocked a cycle %8.1f" $clocked]
puts $summary [format "registers loaded a cycle  %8.1f" $loaded]
puts $summary [format "register clock pins mW    %8.3f" [expr {$pin_power * 1e3}]]

# Each macro port's share: the macro's power less its power with that
# port's enables held low, which leaves the port's idle power
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sta_inst [get_cells [$inst getName]]
    set whole [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    set line [format "macro %-34s %8.3f mW" [$inst getName] [expr {$whole * 1e3}]]
    foreach port {A B} {
        set pins [get_pins -quiet "[$inst getName]/${port}_MEN [$inst getName]/${port}_REN [$inst getName]/${port}_WEN"]
        if {![llength $pins]} continue
        set saved [lmap pin $pins { lrange [get_property $pin activity] 0 1 }]
        set duties [lmap activity $saved { expr {[lindex $activity 1] * 100} }]
        foreach pin $pins { sta::set_power_pin_activity $pin 0 0 }
        set idle [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
        foreach pin $pins activity $saved { sta::set_power_pin_activity $pin {*}$activity }
        append line [format "  port %s enable/read/write %s%% of the time, %7.3f mW" $port \
            [join [lmap duty $duties { format %.1f $duty }] /] [expr {($whole - $idle) * 1e3}]]
    }
    puts $summary $line
}
close $summary
report_power
puts "POWER DONE $corner"
