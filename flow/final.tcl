# Final database, DEF and netlist of the routed block

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/eco.odb
source flow/setup.tcl
global_connect

check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
