# Timing repair on the routed block, with parasitics extracted as the sign-off extracts them
# When nothing violates, the routed database passes through unchanged.

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/route.odb
source flow/setup.tcl
source flow/report.tcl
unset_case_analysis [get_ports scan_en]
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route_fast.spef
write_stage_summary route

# Margins
# Setup keeps 0.25 ns for the capacitance of the metal fill, which goes into the GDS alone,
# so the extraction does not see it (estimated in the floorplan document, Fill and density). Repair starts when a hold slack falls under 0.05 ns, and then repairs hold to 0.1 ns
# as the earlier stages do, for the SRAMs' larger hold at the slow corner.
set setup_margin 0.25
set hold_start 0.05
set hold_margin 0.1

proc needs_repair {} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    with_output_to_variable limits { report_check_types -max_slew -violators }
    set slews [regexp -all -line {VIOLATED} $limits]
    puts [format "ECO: worst setup %.3f ns, worst hold %.3f ns, %d slew misses" $setup $hold $slews]
    expr {$setup < $::setup_margin || $hold < $::hold_start || $slews > 0}
}

# Pins and places of every signal net, to find the nets that repair touched
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set cell [$pin getInst]
            lappend pins [list [$cell getName] [[$pin getMTerm] getName] [[$cell getMaster] getName] [$cell getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

if {![needs_repair]} {
    puts "ECO: nothing violates, the routed database passes through unchanged"
    write_db $build/eco.odb
    write_def $build/eco.def
    exit
}

# Repair
set before [net_signatures]
remove_fillers
global_route -start_incremental
repair_design -max_wire_length $::max_wire_length
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Wires of the touched nets are routed again
set block [ord::get_db_block]
set after [net_signatures]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "ECO: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

source flow/fill_cells.tcl
place_fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas -report_file $build/eco_antennas.rpt

write_db $build/eco.odb
write_def $build/eco.def
