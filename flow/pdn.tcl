# ----------------------------------------------------------------------------
# pdn.tcl  Rails, straps and SRAM grids
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
read_db $out/2_floorplan.odb
flow_layers

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc on_grid {value} { return [expr {round($value * $::dbu / $::grid) * $::grid / double($::dbu)}] }

# The TopMetal1 straps also feed the turned ways, whose Metal4 rails run
# east-west under them, VDD! in the 47 um next to the pin edge and
# VDDARRAY! beyond. The pitch divides the pairs' spacing, so that every
# pair sees the straps at the same places, and the offset puts a VDD strap
# over both bands of both ways of a pair (derived in the specification).
set way_lefts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(WAY_MASTER)} { lappend way_lefts [[$inst getBBox] xMin] }
}
set way_lefts   [lsort -integer $way_lefts]
set pair_period [um [expr {[lindex $way_lefts 2] - [lindex $way_lefts 0]}]]
set top1_pitch  [on_grid [expr {$pair_period / $::env(TOP1_STRAPS_PER_PAIR)}]]
set vdd_offset  [expr {[um [expr {[lindex $way_lefts 0] - [$core xMin]}]] + $::env(TOP1_VDD_OFFSET)}]
puts [format "TopMetal1 straps: pitch %.3f um, first VDD strap %.3f um into the core" $top1_pitch $vdd_offset]

# TopMetal1 carries the block's supply pins; TopMetal2 is left to the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $::env(TOP1_WIDTH) -pitch $top1_pitch \
    -offset [on_grid $vdd_offset] -nets VDD
add_pdn_stripe  -grid core -layer TopMetal1 -width $::env(TOP1_WIDTH) -pitch $top1_pitch \
    -offset [on_grid [expr {$vdd_offset + $top1_pitch / 2}]] -nets VSS
# Rails run east-west and meet the TopMetal1 straps directly. Metal5 straps
# over the logic in this grid left rails between them unconnected
# (PDN-0179), so Metal5 carries supply only over the table macros.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

set halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]

# The core straps cross the turned ways' rails and drop onto them.
define_pdn_grid -macro -name ways -cells $::env(WAY_MASTER) -orient {R90 R270} \
    -voltage_domains CORE -halo $halo
# Each crossing takes one row of cuts along the rail. Full via arrays left
# Metal5 pads 4.04 um tall on every rail under every strap, so only about a
# quarter of Metal5's tracks could cross a way (run grt-r4); one row leaves
# pads 0.62 um tall.
add_pdn_connect -grid ways -layers {Metal4 TopMetal1} -max_rows $::env(WAY_VIA_ROWS)

# The table macros are not turned: their Metal4 rails run north-south
# beside the TopMetal1 straps, so Metal5 straps cross them, one VDD strap
# in the VDDARRAY! band (the south 18.9 um, pins north), one VSS strap and
# one VDD strap in the VDD! band, each tied up to TopMetal1.
define_pdn_grid -macro -name tables -cells $::env(PRT_MASTER) -orient {MX} \
    -voltage_domains CORE -halo $halo
foreach {net offset} $::env(STRAP5_OFFSETS) {
    add_pdn_stripe -grid tables -layer Metal5 -width $::env(STRAP5_WIDTH) -nets $net \
        -offset $offset -pitch 100 -number_of_straps 1
}
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply vias of every SRAM
# ----------------------------------------------------------------------------

# Every Metal4 supply rail of every macro must take a via from the grid.
# VDD! and VDDARRAY! are separate bands of rails, and a strap pattern that
# misses one band leaves part of the macro unfed.
set rail_vias {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            lappend rail_vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
set report [open $::env(FLOW_DIR)/3_pdn.txt w]
puts $report "macro                               rails fed / rails: VDD!  VDDARRAY!  VSS!"
set unfed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set fed   [dict create VDD! 0 VDDARRAY! 0 VSS! 0]
    set rails [dict create VDD! 0 VDDARRAY! 0 VSS! 0]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $rails $pin]} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "Metal4"} continue
            dict incr rails $pin
            foreach point $rail_vias {
                lassign $point x y
                if {$x > [$rect xMin] && $x < [$rect xMax] && $y > [$rect yMin] && $y < [$rect yMax]} {
                    dict incr fed $pin
                    break
                }
            }
        }
    }
    set line [format "%-40s" [$inst getName]]
    foreach pin {VDD! VDDARRAY! VSS!} {
        append line [format " %4d/%-4d" [dict get $fed $pin] [dict get $rails $pin]]
        if {[dict get $fed $pin] < [dict get $rails $pin]} { lappend unfed "[$inst getName]/$pin" }
    }
    puts $report $line
}
close $report
if {[llength $unfed]} { error "supply pins without a via from the grid: $unfed" }

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $out/3_pdn.odb
