# ----------------------------------------------------------------------------
# handoff_lef.tcl  Abstract LEF of the final block
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_CELL)} {
    error "the database holds [$block getName], not $::env(HANDOFF_CELL)"
}

# Every layer that the block uses is blocked over its whole outline, so the
# top routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
