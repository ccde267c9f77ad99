# Global route, repair on routed wires and antenna diodes

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/cts.odb
source flow/setup.tcl
source flow/report.tcl
unset_case_analysis [get_ports scan_en]

# Layer capacity
# Metal2 and Metal3 keep part of their tracks for the cells' pin access. At 0.65 and 0.5
# the mouths of the bank channels overflowed, where about 300 nets leave each channel on
# Metal3 and Metal5.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route
global_route -congestion_report_file $build/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary global_route_first

# Repair on global routes
global_route -start_incremental
repair_design -max_wire_length $::max_wire_length
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_repaired.rpt

# Antennas, with a margin for the detailed wires
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
write_stage_summary global_route
write_db $build/global_route.odb
