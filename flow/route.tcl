# Fill and detailed route

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/global_route.odb
source flow/setup.tcl

# Fill before detailed routing
source flow/fill_cells.tcl
place_fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb
write_def $build/route.def
