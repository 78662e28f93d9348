# ----------------------------------------------------------------------------
# place.tcl  Timing-driven global placement and repair
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/regions.tcl
source flow/scan.tcl
source flow/ways.tcl
source flow/sides.tcl
read_db $out/3_pdn.odb
flow_layers
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# No cell padding: with it the target density could not be met, and the
# placer fell back to a uniform padded density that let regions of large
# flops pass the region budget.
if {[llength $::env(CHANNEL_UNITS)]} {
    global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
    seed_sides [ord::get_db_block] [plan_regions [ord::get_db_block] $::env(WAY_MASTER)] \
        $::env(WAY_MASTER) $::env(CHANNEL_UNITS)
    global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY) \
        -init_density_penalty $::env(SEED_DENSITY_PENALTY)
} else {
    global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# ----------------------------------------------------------------------------
# Registers at their loads
# ----------------------------------------------------------------------------

# Each instance named by PLACE_AT_LOADS is moved to the mean position of the
# cells that its outputs drive, and legalised with the rest below. The
# placer leaves such a register beside the logic of its inputs. Buffers of
# synthesis stand in front of some loads, so the loads are followed through
# them (run place-p9 moved prt_write_ram onto its own buffer).
proc net_sinks {net} {
    set sinks {}
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend sinks {*}[net_sinks [$iterm getNet]] }
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc place_at_loads {block patterns} {
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set matches [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]
        if {![llength $matches]} continue
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            foreach load [net_sinks [$iterm getNet]] {
                set box [$load getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {!$count} continue
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        puts [format "%s placed at the mean of %d loads" $name $count]
        incr moved
    }
    return $moved
}

if {[llength $::env(PLACE_AT_LOADS)]} {
    set moved [place_at_loads [ord::get_db_block] $::env(PLACE_AT_LOADS)]
    if {!$moved} { error "no instance matches PLACE_AT_LOADS ($::env(PLACE_AT_LOADS))" }
    puts "Registers placed at their loads: $moved"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set lengths [stitch_chains [ord::get_db_block] $::env(SCAN_FLOP)]
puts "Scan chains: $lengths"

set regions [plan_regions [ord::get_db_block] $::env(WAY_MASTER)]

# The global placer left tie cells of the ways' constant inputs up to
# 400 um from their pins, so that their nets crossed the ways (2,038 loads
# farther than 50 um after run cts-r7). Each load gets a tie cell beside it.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    repair_tie_fanout -separation 1 [get_lib_pins */[join $tie /]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A buffer at every data port, as the integration expects
buffer_ports -inputs -outputs

estimate_parasitics -placement
# The library allows 2.5 ns of slew, so a small gate could drive a long wire
# to a macro pin and still pass. The slew margin holds slews near 0.75 ns,
# and the wire length limit puts repeaters on every long net.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
move_off_ways [ord::get_db_block] $regions $::env(WAY_MASTER)
detailed_placement
estimate_parasitics -placement
# Setup repair sizes and swaps only. Its rebuffering grew chains of thirty
# and more single-strength buffers in one spot on the worst paths, so the
# buffering is left to repair_design, which places repeaters along the wire.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap"
move_off_ways [ord::get_db_block] $regions $::env(WAY_MASTER)
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/4_place_paths.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $out/4_place_paths.txt

set report [open $out/4_place.txt w]
puts $report [format "setup_wns_ns         %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns         %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns          %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ns          %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells                %d" $cells]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "utilization_pct      %.2f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]

puts $report "\nregion               cells_um2   free_um2  density"
set dense {}
foreach {name figures} [region_density $block [plan_regions $block $::env(WAY_MASTER)]] {
    lassign $figures used free
    set density [expr {$free > 0 ? $used / $free : 0.0}]
    puts $report [format "%-20s %10.0f %10.0f  %6.1f%%" $name $used $free [expr {100 * $density}]]
    if {$density > $::env(REGION_DENSITY)} { lappend dense $name }
}
if {[llength $dense]} {
    puts $report "regions above [expr {100 * $::env(REGION_DENSITY)}]%: $dense"
}
close $report
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

global_connect
write_db $out/4_place.odb
write_verilog $out/4_place.v
write_sdc $out/4_place.sdc
