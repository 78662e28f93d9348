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

# TopMetal1 carries the block's supply pins; TopMetal2 is left to the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $::env(TOP1_WIDTH) -pitch $::env(TOP1_PITCH) \
    -offset [expr {$::env(TOP1_PITCH) / 4}]
# Rails run east-west and meet the TopMetal1 straps directly. Metal5 straps
# over the logic in this grid left rails between them unconnected
# (PDN-0179), so Metal5 carries supply only over the SRAMs.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The core grid does not reach an SRAM: its supply pins run upright on
# Metal4 (VDD! low, VDDARRAY! high, VSS! full height), so Metal5 straps at
# a pitch under the shorter pin's length cross every one of them.
set srams {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend srams [$master getName] }
    }
}
define_pdn_grid -macro -name sram -cells $srams -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe  -grid sram -layer Metal5 -width $::env(STRAP5_WIDTH) -pitch $::env(STRAP5_PITCH) \
    -offset [expr {$::env(STRAP5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $out/3_pdn.odb
