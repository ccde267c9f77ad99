# Timing of the final block on its extracted parasitics, and the clock trees

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/final.odb
source flow/setup.tcl
source flow/report.tcl
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final_fast.spef
write_stage_summary final
report_clock_skew > $build/final_skew.rpt
