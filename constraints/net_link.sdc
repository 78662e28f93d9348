# ----------------------------------------------------------------------------
# net_link.sdc  Network link on clk_mem, east edge
# ----------------------------------------------------------------------------

set net_inputs  [get_ports -filter "direction == input"  net_*]
set net_outputs [get_ports -filter "direction == output" net_*]
set net_clock   [at_mean_arrival clk_mem]

set_input_delay  {*}$net_clock -max 3.8 $net_inputs
set_input_delay  {*}$net_clock -min 0.0 $net_inputs
set_output_delay {*}$net_clock -max 3.8 $net_outputs
set_output_delay {*}$net_clock -min 0.0 $net_outputs
