# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode
# ----------------------------------------------------------------------------

set mem_period  40.0
set ring_period 40.0
source constraints/clocks.sdc

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open, resets from the pins
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

source constraints/l2_link.sdc
source constraints/net_link.sdc

set scan_budget 18.0
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
