# ----------------------------------------------------------------------------
# l2_link.sdc  L2 bank link on clk_mem, west edge
# ----------------------------------------------------------------------------

set l2_inputs  [get_ports -filter "direction == input"  l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set l2_clock   [at_mean_arrival clk_mem]

set_input_delay  {*}$l2_clock -max 4.9 $l2_inputs
set_input_delay  {*}$l2_clock -min 0.0 $l2_inputs
set_output_delay {*}$l2_clock -max 4.9 $l2_outputs
set_output_delay {*}$l2_clock -min 0.0 $l2_outputs
