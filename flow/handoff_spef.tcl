# ----------------------------------------------------------------------------
# handoff_spef.tcl  Extracted parasitics of the final block at one corner
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_THREADS)
read_db $::env(HANDOFF_DB)

# The kit's rules hold one model, so the corner only names the file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
