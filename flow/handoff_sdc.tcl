# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode as read on the final block
# ----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(HANDOFF_DB)
foreach corner $stage_corners spef $::env(HANDOFF_SPEFS) {
    read_spef {*}[expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}] $spef
}

# The port budgets refer to the mean clock arrival of the routed tree, so
# the written file names a reference register for each clock.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_SDC)
