# caldera_lsu clock crossings and resets

# The ring request and its data cross into the core through sync_cell, with the data held stable
# while the request is high, so the crossing is bounded to one core period instead of being cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge and read data return to the ring the same way and get the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets assert asynchronously and are released through reset_sync in each clock domain,
# so they are bounded to one core period instead of being timed against a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
