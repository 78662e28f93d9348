# ----------------------------------------------------------------------------
# checks.tcl  Constraint, macro and supply checks on the placed design
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)
set sdc $::env(CHECK_SDC)

source flow/platform.tcl
read_db $out/4_place.odb
flow_layers

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every STA warning while reading counts: a name that matches nothing is
# only a warning to OpenSTA. check_setup then must find nothing.
sta::redirect_string_begin
read_sdc $sdc
check_setup -verbose
set text [sta::redirect_string_end]
puts $text
foreach line [split $text "\n"] {
    if {[regexp {^\[WARNING STA-|^Warning:|^Error} $line]} { lappend failures "$sdc: $line" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}
if {![llength $boxes]} { lappend failures "no macro in the design" }
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] check(s) failed with $sdc" }
puts "checks passed with $sdc"
