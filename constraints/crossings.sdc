# ----------------------------------------------------------------------------
# crossings.sdc  Bounds between clk_mem, clk_ring and the resets
# ----------------------------------------------------------------------------

# The ring node reaches the clk_mem registers only through a request and
# acknowledge handshake with two-flop synchronizers and held payload
# registers, so every path between the clocks gets one clk_mem period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_mem]
# Held payload is stable long before the synchronized request samples it, so
# a hold check between unrelated clocks means nothing.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mem]

# The acknowledge and the held response cross back the same way.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_ring]
# Same handshake in the other direction: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_ring]

# Each reset is referred to its own clock only so that it counts as
# constrained; the bound below replaces the single-cycle check.
set_input_delay {*}[at_mean_arrival clk_mem]  0.0 [get_ports rst_mem_n]
set_input_delay {*}[at_mean_arrival clk_ring] 0.0 [get_ports rst_ring_n]

# Both resets assert asynchronously and are released through a reset
# synchronizer in each domain, so they are bounded, not timed to a clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_mem_n rst_ring_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_mem_n rst_ring_n}]
