# Constraints shared by the functional and shift modes of vaa140

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Resets
# Both reset ports are asserted asynchronously, so they get no input delay and no hold
# check. Each reaches the first stage of its reset synchronizer and the clear pins of the
# port flops that must fall at once, and the bound of half a core period keeps those
# wires short.
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Crossings between pclk and clk_core
# Every crossing is a four-phase handshake whose request and acknowledge pass two-flop
# synchronizers, and the address, data and read data stay stable while the request is up.
# One core period bounds the skew between a level and the data that it guards.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
