# ----------------------------------------------------------------------------
# handoff_netlist.tcl  Final netlists, with and without supply pins
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_CELL)} {
    error "the database holds [$block getName], not $::env(HANDOFF_CELL)"
}

write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
