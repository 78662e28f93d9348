# ----------------------------------------------------------------------------
# pin_source.tcl  Signal pins of the layout that gives a revision its pins
# ----------------------------------------------------------------------------

# The floorplan reads only the signal pins of PIN_SOURCE, so its stamp
# hashes this listing in place of the whole database: a new routing of the
# same pins rebuilds nothing downstream.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PIN_SOURCE)
set block [[$db getChip] getBlock]
set lines {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]"
        }
    }
}
if {![llength $lines]} { error "no signal pin in $::env(PIN_SOURCE)" }
set file [open $::env(PIN_LIST) w]
puts $file [join [lsort $lines] "\n"]
close $file
