# ----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed database for one ECO round
# ----------------------------------------------------------------------------

# Round ECO_ROUND reads ECO_IN (the routed database, or the previous round's)
# and writes for flow/eco.tcl 6_3_eco_ROUND_CORNER.spef and the round's plan
# 6_3_eco_ROUND_plan.txt: the slacks at its start and the macro outputs to
# buffer. The slack before the round is in 6_3_eco_ROUND_before.txt.

set out $::env(FLOW_DIR)
set round $::env(ECO_ROUND)

source flow/platform.tcl
source flow/extraction.tcl
read_db $::env(ECO_IN)
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]

read_corner_spefs [write_corner_spefs $out/6_3_eco_$round $stage_corners]
report_stage 6_3_eco_${round}_before

# Macro outputs whose net's capacitance at the slow corner exceeds
# ECO_MACRO_OUTPUT_CAP (fF): the macros' limit is 64 fF, and the routes that
# the repair on global routes saw were shorter than the detailed wires.
proc loaded_macro_outputs {block} {
    set scene [sta::find_scene [lindex $::stage_corners 0]]
    set loaded {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set cap [expr {[sta::Net_capacitance [sta::Pin_net $pin] $scene max] * 1e15}]
            if {$cap > $::env(ECO_MACRO_OUTPUT_CAP)} { lappend loaded [list $iterm $cap] }
        }
    }
    return $loaded
}

set plan [open $out/6_3_eco_${round}_plan.txt w]
puts $plan [list setup [sta::worst_slack -corner slow -max]]
puts $plan [list hold [sta::worst_slack -corner fast -min]]
foreach entry [loaded_macro_outputs [ord::get_db_block]] {
    lassign $entry iterm cap
    puts $plan [list output [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $cap]]
}
close $plan
