# ----------------------------------------------------------------------------
# scan.sdc  Scan chain ports, north edge
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk_mem and chain 7 on clk_ring.
set scan_mem_ports  {}
foreach bit {0 1 2 3 4 5 6} { lappend scan_mem_ports scan_in\[$bit\] scan_out\[$bit\] }
set scan_mem_inputs   [get_ports -filter "direction == input"  $scan_mem_ports]
set scan_mem_outputs  [get_ports -filter "direction == output" $scan_mem_ports]
set scan_ring_inputs  [get_ports {scan_in[7]}]
set scan_ring_outputs [get_ports {scan_out[7]}]
set scan_mem_clock    [at_mean_arrival clk_mem]
set scan_ring_clock   [at_mean_arrival clk_ring]

set_input_delay  {*}$scan_mem_clock  -max $scan_budget $scan_mem_inputs
set_input_delay  {*}$scan_mem_clock  -min 0.0          $scan_mem_inputs
set_output_delay {*}$scan_mem_clock  -max $scan_budget $scan_mem_outputs
set_output_delay {*}$scan_mem_clock  -min 0.0          $scan_mem_outputs
set_input_delay  {*}$scan_ring_clock -max $scan_budget $scan_ring_inputs
set_input_delay  {*}$scan_ring_clock -min 0.0          $scan_ring_inputs
set_output_delay {*}$scan_ring_clock -max $scan_budget $scan_ring_outputs
set_output_delay {*}$scan_ring_clock -min 0.0          $scan_ring_outputs
