# Final database, DEF, netlist, parasitics and the last reports

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/route.odb
source flow/setup.tcl
source flow/report.tcl
global_connect

# Database and DEF
# Both are written ahead of extraction, which drops the router's patches.
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Parasitics and timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
write_stage_summary final
report_clock_skew > $build/final_skew.rpt
