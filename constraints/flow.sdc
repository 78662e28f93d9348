# ----------------------------------------------------------------------------
# flow.sdc  Functional timing for placement and repair
# ----------------------------------------------------------------------------

set mem_period  7.5
set ring_period 40.0
source constraints/clocks.sdc

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# The scan controls are left free at the functional clock, so that the enable
# trees are built and shift paths get hold repair in the same session.
set scan_controls [get_ports {scan_en scan_mode}]
set scan_control_clock [at_mean_arrival clk_mem]
set_input_delay {*}$scan_control_clock -max 0.0 $scan_controls
set_input_delay {*}$scan_control_clock -min 0.0 $scan_controls

set scan_budget 0.0
source constraints/l2_link.sdc
source constraints/net_link.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
