# Fill and detailed route

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/global_route.odb
source flow/setup.tcl

# Fill before detailed routing
# Decap cells break the Metal1 rule M1.b next to some cells, so only plain fill goes in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb
write_def $build/route.def
