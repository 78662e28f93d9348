# ----------------------------------------------------------------------------
# handoff_check_lef.tcl  Abstract LEF and GDS held to the final database
# ----------------------------------------------------------------------------

set out   $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)
set cell  $::env(HANDOFF_CELL)

source flow/handoff_rows.tcl

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(HANDOFF_DB)
set block [[$final_db getChip] getBlock]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set dbu   [$block getDefUnits]
proc microns {value} { return [format "%.3f" [expr {double($value) / $::dbu}]] }

# Shapes of a pin as {layer x0 y0 x1 y1}, from the die's lower left corner
proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] - [$::die xMin]}] [expr {[$box yMin] - [$::die yMin]}] \
            [expr {[$box xMax] - [$::die xMin]}] [expr {[$box yMax] - [$::die yMin]}]]
    }
    return [lsort $found]
}

# ----------------------------------------------------------------------------
# Abstract LEF read by OpenROAD
# ----------------------------------------------------------------------------

part lef {
    read_lef $::env(TECH_LEF)
    read_lef $out/$level.lef
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "$out/$level.lef holds no macro $cell" }

    set faults {}
    if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend faults "size [microns [$master getWidth]] x [microns [$master getHeight]] um for a die of [microns [$die dx]] x [microns [$die dy]] um"
    }

    set expected [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
    set found    [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    if {$expected ne $found} { lappend faults "pins differ from the database's ports" }
    set moved {}
    foreach mterm [$master getMTerms] {
        set bterm [$block findBTerm [$mterm getName]]
        if {$bterm eq "NULL"} continue
        set boxes {}
        foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
        set lef_boxes {}
        foreach mpin [$mterm getMPins] { lappend lef_boxes {*}[$mpin getGeometry] }
        if {[shapes $boxes] ne [shapes $lef_boxes] || [$mterm getIoType] ne [$bterm getIoType] ||
            [$mterm getSigType] ne [$bterm getSigType]} {
            lappend moved [$mterm getName]
        }
    }
    if {[llength $moved]} { lappend faults "[llength $moved] pins differ in shape or type, first [lindex $moved 0]" }

    # Every layer of the block is blocked over the core, and TopMetal2,
    # which belongs to the top, carries nothing.
    set blocked {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    set cover {}
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {[$obstruction xMin] <= [$core xMin] - [$die xMin] && [$obstruction yMin] <= [$core yMin] - [$die yMin] &&
            [$obstruction xMax] >= [$core xMax] - [$die xMin] && [$obstruction yMax] >= [$core yMax] - [$die yMin]} {
            dict set cover $layer 1
        }
        if {$layer eq "TopMetal2"} { lappend faults "an obstruction on TopMetal2" }
    }
    foreach layer $blocked {
        if {![dict exists $cover $layer]} { lappend faults "no obstruction over the core on $layer" }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend faults "pin [$mterm getName] on TopMetal2" }
            }
        }
    }
    row lef [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lsort -unique $faults] "; "] : "$cell, [llength $found] pins as placed, obstructions on $blocked"}]
}

# ----------------------------------------------------------------------------
# GDS read by KLayout
# ----------------------------------------------------------------------------

part gds {
    set script "import klayout.db as db
layout = db.Layout()
layout.read('$out/$level.gds')
box = layout.top_cell().bbox()
print(','.join(cell.name for cell in layout.top_cells()), box.left, box.bottom, box.right, box.top, layout.dbu)"
    lassign [exec $::env(PYTHON_EXE) -c $script] top x0 y0 x1 y1 unit
    set scale [expr {$unit * $dbu}]
    set faults {}
    if {$top ne $cell} { lappend faults "top cells $top, not $cell" }
    if {abs($x1 - $x0 - [$die dx] / $scale) > 1 || abs($y1 - $y0 - [$die dy] / $scale) > 1} {
        lappend faults "extent [expr {($x1 - $x0) * $unit}] x [expr {($y1 - $y0) * $unit}] um for a die of [microns [$die dx]] x [microns [$die dy]] um"
    }
    row gds [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults "; "] : "top cell $top, [microns [$die dx]] x [microns [$die dy]] um"}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $::env(HANDOFF_REPORT) w]
puts $handle [join $rows "\n"]
close $handle
puts [join $rows "\n"]
exit [expr {[llength [lsearch -all $rows FAIL*]] ? 1 : 0}]
