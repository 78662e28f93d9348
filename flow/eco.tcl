# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on extracted parasitics of the routed database
# ----------------------------------------------------------------------------

# Each round extracts the routed database, repairs setup and hold on those
# parasitics, legalises the new and resized cells alone, removes the wires
# of every net whose pins changed or moved, and routes those nets again
# (global routing incremental, then detailed routing with antenna rounds).
# A round runs only while the extracted slack misses a margin.

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/routing.tcl
source flow/ways.tcl
source flow/regions.tcl
read_db $out/6_2_route.odb
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FLOW_DIR)/$name.spef
    foreach corner $::stage_corners {
        read_spef -corner $corner $::env(FLOW_DIR)/$name.spef
    }
}

# Placement and pins of every instance, and the pins of every signal net
proc snapshot {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set state net [$net getName] \
            [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $state
}

# Nets whose pins changed, or that touch a new, resized or moved instance
proc changed_nets {block before} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
            lappend changed $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set key [$inst getName]
            if {![dict exists $before inst $key] ||
                [dict get $before inst $key] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

set report [open $out/6_3_eco_rounds.txt w]
set rounds 0
extract 6_3_eco_0
report_stage 6_3_eco_before
while {$rounds < $::env(ECO_ROUNDS) &&
       ([sta::worst_slack -corner slow -max] < $::env(ECO_SETUP_MARGIN) * 1e-9 ||
        [sta::worst_slack -corner fast -min] < 0)} {
    incr rounds
    puts $report [format "round %d start: setup %.3f ns, hold %.3f ns" $rounds \
        [expr {[sta::worst_slack -corner slow -max] * 1e9}] [expr {[sta::worst_slack -corner fast -min] * 1e9}]]
    remove_fillers
    set before [snapshot $block]
    # Cells already placed stay where they are; only new and resized cells move.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set nets [changed_nets $block $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts $report "round $rounds: [llength $nets] nets routed again"
    filler_placement $::env(FILL_CELLS)
    global_connect
    set route_options [list -output_drc $out/6_3_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
    route_with_antenna_rounds $route_options $::env(ANTENNA_ROUNDS) $out/6_3_antenna.rpt
    extract 6_3_eco_$rounds
}
puts $report [format "end after %d rounds: setup %.3f ns, hold %.3f ns" $rounds \
    [expr {[sta::worst_slack -corner slow -max] * 1e9}] [expr {[sta::worst_slack -corner fast -min] * 1e9}]]
close $report
report_stage 6_3_eco
check_placement

write_db $out/6_3_eco.odb
