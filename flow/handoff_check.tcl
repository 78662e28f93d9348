# ----------------------------------------------------------------------------
# handoff_check.tcl  Timing views and netlists read back
# ----------------------------------------------------------------------------

set out     $::env(HANDOFF_OUT)
set level   $::env(HANDOFF_LEVEL)
set cell    $::env(HANDOFF_CELL)
set corners $::env(HANDOFF_CORNERS)
set libs    $::env(HANDOFF_LIBS)

source flow/handoff_rows.tcl

# STA reports a name that matches nothing, or a pin that a cell lacks, only
# as a warning, so every warning while reading counts as a fault.
proc quietly {body} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $body } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return [lsearch -all -inline -regexp [split $text "\n"] {^(\[WARNING|\[ERROR|Warning|Error)}]
}

proc warning_text {lines} {
    return "first of [llength $lines] warnings: [lindex $lines 0]"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set views [list $out/$level.gds $out/$level.v $out/${level}_pg.v $out/$level.lef $out/pins.rst]
foreach corner $corners { lappend views $out/${level}_$corner.spef }
foreach mode $::env(HANDOFF_MODES) { lappend views $out/${level}_$mode.sdc }
lappend views {*}$libs
set missing [lmap view $views { expr {[file exists $view] && [file size $view] > 0 ? [continue] : $view} }]
row files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing or empty: $missing" : "[llength $views] views"}]

# ----------------------------------------------------------------------------
# Netlist without supply pins, linked to the kit's cells
# ----------------------------------------------------------------------------

set ports ""
part netlist {
    set warnings [quietly {
        foreach lib $::env(HANDOFF_LINK_LIBS) { read_liberty $lib }
        read_verilog $out/$level.v
        link_design $cell
    }]
    set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
    set supply_ports [llength [lsearch -all -regexp $ports {^(VDD|VSS)}]]
    row netlist [expr {![llength $warnings] && !$supply_ports && [llength $ports]}] \
        [expr {[llength $warnings] ? [warning_text $warnings] : "$cell linked, [llength $ports] ports, $supply_ports supply ports"}]
}

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# The kit's Liberty files give no supply pins to Yosys, so the cells stay
# unresolved and the netlist is held to every cell touching VDD and VSS.
part netlist_pg {
    set script "read_verilog $out/${level}_pg.v; hierarchy -top $cell; \
        select -assert-count 1 x:VDD; select -assert-count 1 x:VSS; \
        select -assert-none c:* w:VDD %x c:* %i %d; select -assert-none c:* w:VSS %x c:* %i %d"
    if {[catch { exec yosys -p $script 2>@1 } message]} {
        set reason [lsearch -inline -regexp [split $message "\n"] {ERROR|rror:}]
        row netlist_pg 0 "yosys: [expr {$reason ne "" ? $reason : [lindex [split $message "\n"] end]}]"
    } else {
        row netlist_pg 1 "every cell on VDD and VSS"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without parasitics passes only when it drives nothing, such as an
# unread input or an open SRAM output.
foreach corner $corners {
    part spef/$corner {
        set warnings [quietly { read_spef $out/${level}_$corner.spef }]
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        set loaded {}
        set unannotated 0
        foreach line [lrange [split $text "\n"] 1 end] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found*" $name]} continue
            incr unannotated
            set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                lappend loaded $name
            }
        }
        set pass [expr {![llength $warnings] && ![llength $loaded]}]
        if {[llength $warnings]} {
            set detail [warning_text $warnings]
        } elseif {[llength $loaded]} {
            set detail "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
        } else {
            set detail "every loaded driver annotated ($unannotated unloaded left out)"
        }
        row spef/$corner $pass $detail
    }
}

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# The netlist is linked again for each mode, which clears the constraints
# of the one before, so that no mode leans on another's clocks.
foreach mode $::env(HANDOFF_MODES) {
    part sdc/$mode {
        set warnings [quietly {
            read_verilog $out/$level.v
            link_design $cell
            read_sdc $out/${level}_$mode.sdc
            check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
        }]
        row sdc/$mode [expr {![llength $warnings]}] \
            [expr {[llength $warnings] ? [warning_text $warnings] : "read, check_setup clean"}]
    }
}

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

# {arc {kind values}}: the clock-to-output tables of a library, read from
# its text, with the arc named output<-clock and kind cell_rise or cell_fall.
proc output_tables {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set starts [lmap match [regexp -all -inline -indices {pin\("[^"]+"\)} $text] { lindex $match 0 }]
    lappend starts [string length $text]
    set tables {}
    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set body [string range $text $start [expr {$end - 1}]]
        regexp {pin\("([^"]+)"\)} $body -> pin
        foreach arc [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
            if {![regexp {timing_type : rising_edge;} $arc]} continue
            regexp {related_pin : "([^"]+)"} $arc -> clock
            foreach kind {cell_rise cell_fall} {
                if {[regexp [format {%s\([^)]*\) \{[^\}]*values\("([^"]*)"\)} $kind] $arc -> values]} {
                    dict set tables "$pin<-$clock" $kind [split [string map {" " ""} $values] ","]
                }
            }
        }
    }
    return $tables
}

proc conditions {corner} {
    regexp {_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$} $corner -> volts decimals minus degrees
    return [list "$volts.$decimals" [expr {$minus eq "m" ? -$degrees : $degrees}]]
}

set tables {}
foreach corner $corners lib $libs {
    part liberty/$corner {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        regexp {library \(([^)]+)\)} $text -> library
        regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
        regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
        set warnings [quietly { read_liberty $lib }]
        set names [lmap pin [get_lib_pins -quiet $library/$cell/*] { get_name $pin }]
        set buses [lsort -unique [lmap name $names { expr {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] ? $bus : [continue]} }]]
        set pins [lsort [lmap name $names { expr {$name in $buses ? [continue] : $name} }]]
        set supplies [lmap name {VDD VSS} { expr {$name in $pins ? $name : [continue]} }]
        set pins [lmap name $pins { expr {$name in $supplies ? [continue] : $name} }]
        lassign [conditions $corner] want_voltage want_temperature
        set faults {}
        if {[llength $warnings]} { lappend faults [warning_text $warnings] }
        if {$library ne "${level}_$corner"} { lappend faults "library $library, not ${level}_$corner" }
        if {$pins ne $ports} { lappend faults "[llength $pins] signal pins that differ from the [llength $ports] ports of the netlist" }
        if {$voltage != $want_voltage || $temperature != $want_temperature} {
            lappend faults "written at $voltage V and $temperature C"
        }
        row liberty/$corner [expr {![llength $faults]}] \
            [expr {[llength $faults] ? [join $faults "; "] : "$library/$cell, [llength $pins] signal pins as the netlist, supplies $supplies as plain inputs, $voltage V, $temperature C"}]
        dict set tables $corner [output_tables $lib]
    }
}

# Every clock-to-output entry must shrink from the slow corner to the fast
# one. A model written with several corners loaded gets the slow corner's
# figures at the fast corner, which would hide hold misses at the top.
part clock_to_output {
    set order [lmap corner $corners { expr {[dict exists $tables $corner] ? $corner : [error "no tables of $corner"]} }]
    set reference [dict get $tables [lindex $order 0]]
    if {![dict size $reference]} { error "no clock-to-output arc in [lindex $order 0]" }
    set faults {}
    set lightest {}
    foreach corner $order {
        set low {}
        dict for {pin kinds} [dict get $tables $corner] { dict for {kind values} $kinds { lappend low [lindex $values 0] } }
        lappend lightest "$corner [format %.3f [tcl::mathfunc::min {*}$low]] to [format %.3f [tcl::mathfunc::max {*}$low]] ns"
    }
    foreach slower [lrange $order 0 end-1] faster [lrange $order 1 end] {
        dict for {pin kinds} $reference {
            dict for {kind -} $kinds {
                if {![dict exists $tables $slower $pin $kind] || ![dict exists $tables $faster $pin $kind]} {
                    lappend faults "$pin $kind missing"
                    continue
                }
                foreach slow [dict get $tables $slower $pin $kind] fast [dict get $tables $faster $pin $kind] {
                    if {$fast eq "" || $slow eq "" || $fast >= $slow} {
                        lappend faults "$pin $kind $faster $fast ns, $slower $slow ns"
                        break
                    }
                }
            }
        }
    }
    row clock_to_output [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] arcs out of order, first: [lindex $faults 0]" : "[dict size $reference] outputs in order; lightest load [join $lightest {, }]"}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $::env(HANDOFF_REPORT) w]
puts $handle [join $rows "\n"]
close $handle
puts [join $rows "\n"]
exit [expr {[llength [lsearch -all $rows FAIL*]] ? 1 : 0}]
