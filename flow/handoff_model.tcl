# ----------------------------------------------------------------------------
# handoff_model.tcl  Liberty timing model of the final block at one corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(HANDOFF_DB)
foreach corner $stage_corners spef $::env(HANDOFF_SPEFS) {
    read_spef {*}[expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}] $spef
}

# ----------------------------------------------------------------------------
# Constraints of the model
# ----------------------------------------------------------------------------

# The functional constraints as written for the hand-off, less what the top
# applies itself. write_timing_model counts a port's driving cell into every
# arc, and the top's own derates and uncertainty act on the model's arcs.
set dropped {set_driving_cell set_timing_derate set_clock_uncertainty}
set source [open $::env(HANDOFF_MODE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set model [open $::env(HANDOFF_MODEL_SDC) w]
foreach line [split $text "\n"] {
    if {[lindex [split [string trim $line]] 0] ni $dropped} { puts $model $line }
}
close $model
read_sdc $::env(HANDOFF_MODEL_SDC)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set cell $::env(HANDOFF_CELL)
if {[[ord::get_db_block] getName] ne $cell} {
    error "the database holds [[ord::get_db_block] getName], not $cell"
}
set scene [expr {[llength $stage_corners] > 1 ? [list -scene $::env(HANDOFF_MODEL_CORNER)] : {}}]
write_timing_model {*}$scene -library_name $::env(HANDOFF_LIBRARY) -cell_name $cell $::env(HANDOFF_LIB)
