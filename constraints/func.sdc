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

# Scan ports are not observed in this mode, so they get the whole period.
set scan_budget 0.0
source constraints/l2_link.sdc
source constraints/net_link.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
