# ----------------------------------------------------------------------------
# clocks.sdc  Clocks and their uncertainty
# ----------------------------------------------------------------------------

create_clock -name clk_mem  -period $mem_period  [get_ports clk_mem]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
