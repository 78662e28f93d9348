# ----------------------------------------------------------------------------
# handoff_spef.tcl  Extracted parasitics of the final block at one corner
# ----------------------------------------------------------------------------

# The corner's factor on the kit's nominal extraction is the flow's
# (RC_SCALE, flow/extraction.tcl): maximum RC at the slow corner, minimum at
# the fast one, nominal at the typical one.

set_thread_count $::env(NUM_THREADS)
source flow/extraction.tcl
read_db $::env(HANDOFF_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set factor [rc_scale $::env(HANDOFF_CORNER)]
if {$factor != 1.0} {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
}
write_spef $::env(HANDOFF_SPEF)
