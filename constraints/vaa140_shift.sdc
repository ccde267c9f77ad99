# Scan shift mode of vaa140, at 25 MHz on both clocks

# The crossings keep the functional bound of one core period
set core_period 7.14

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_en and test_mode high. The tester keeps both resets released while it
# shifts, and test_mode routes them straight to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports presetn]

source constraints/vaa140_common.sdc

# Port budgets
# The tester drives and strobes every port a quarter of the shift period (10 ns) from the
# clock edge. Chain 0 and the APB ports belong to pclk, everything else to clk_core.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {cw_valid cw_addr[*] cw_data[*] det_valid det_data[*] snap_tready scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {det_ready snap_tvalid snap_tdata[*] snap_tlast snap_tuser[*] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[0]}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
