# Clock trees, timing repair at both corners and legal placement

set input $::env(FLOW_BUILD)/placed.odb
source flow/setup.tcl
source flow/report.tcl

# Trees
# The cells' fanout limit of 8 holds for clock nets too, so a leaf cluster takes eight
# sinks at most. The skew bound keeps the port registers near the mean arrival that the
# port budgets count from.
set_max_fanout 8 [current_design]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/vaa_func.sdc

# The scan enable is left free so that hold is repaired on the shift paths too. It has no
# input delay in this mode, so no path starts from it.
unset_case_analysis [get_ports scan_en]

# Repair at both corners
# Hold into the SRAMs needs a margin, because their slow-corner hold on address and data
# is larger than at the fast corner.
estimate_parasitics -placement
repair_design -max_wire_length $::max_wire_length
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $build/cts_skew.rpt
write_stage_summary cts

write_db $build/cts.odb
