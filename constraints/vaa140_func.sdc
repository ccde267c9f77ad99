# Functional mode of vaa140, clk_core at 140 MHz

set core_period 7.14

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan and test mode are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/vaa140_common.sdc

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Cube write stream
set_input_delay {*}$outside -max 3.4 [get_ports {cw_valid cw_addr[*] cw_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cw_valid cw_addr[*] cw_data[*]}]

# Detection port
set_input_delay {*}$outside -max 3.8 [get_ports {det_valid det_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$outside -max 3.8 [get_ports det_ready]
set_output_delay {*}$outside -min 0.0 [get_ports det_ready]

# Snapshot stream
set_input_delay {*}$outside -max 3.8 [get_ports snap_tready]
set_input_delay {*}$outside -min 0.0 [get_ports snap_tready]
set_output_delay {*}$outside -max 3.4 [get_ports {snap_tvalid snap_tdata[*] snap_tlast snap_tuser[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {snap_tvalid snap_tdata[*] snap_tlast snap_tuser[*]}]

# APB
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 10.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {prdata[*] pready pslverr}]

# Scan ports
# The tester drives and strobes the chains a quarter period from the clock edge, as in
# shift. Chain 0 belongs to pclk, the others to clk_core.
set outside [at_mean_arrival clk_core]
set core_chains [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$outside -max [expr {$core_period / 4}] $core_chains
set_input_delay {*}$outside -min 0.0 $core_chains
set core_chains [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$outside -max [expr {$core_period / 4}] $core_chains
set_output_delay {*}$outside -min 0.0 $core_chains

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]
