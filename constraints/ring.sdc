# ----------------------------------------------------------------------------
# ring.sdc  Register ring on clk_ring, north edge
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports -filter "direction == input"  ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set ring_clock   [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0  $ring_outputs
