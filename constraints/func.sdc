# ----------------------------------------------------------------------------
# func.sdc  Functional mode
# ----------------------------------------------------------------------------

set mem_period  7.5
set ring_period 40.0
source constraints/clocks.sdc

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates and resets under logic control
set_case_analysis 0 [get_ports scan_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

source constraints/l2_link.sdc
source constraints/net_link.sdc
source constraints/ring.sdc
# Scan ports carry no function in this mode; half a clk_mem period
set scan_budget 3.75
source constraints/scan.sdc
source constraints/crossings.sdc
