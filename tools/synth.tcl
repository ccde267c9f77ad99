# Synthesis of vaa at the slow corner
# Arguments: output folder, constraints file, RTL sources.

set out [lindex $argv 0]
set constraints [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

set_thread_count 8

# Libraries, cells first since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Cells kept out of the netlist
# Flops are limited to the two reset flops whose scan twins (sdfrbp_1, sdfrbpq_1) the
# floorplan stage swaps in, so scan cells, the set/reset flop and dfrbp_2 stay out.
# Latches and the plain clock gate have no place in this design, tri-state drivers and
# delay cells are left to the back end, and sighold is a bus keeper.
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
    sg13g2_sighold sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
read_slang -top vaa_top {*}$sources

# Units stay apart only as name prefixes, for counting cells by unit
set_keep_hierarchy -all -across

# Registers keep their names and polarity for the equivalence check and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $constraints

# Every instantiated clock gate stays, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/vaa_top.v

# Cells by unit
# A unit is the first module instance on a cell's path of the flat netlist, but the
# snapshot pipe is counted by the units inside it.
set netlist [open $out/vaa_top.v]
set counts [dict create]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    set parts [lrange [split $name .] 0 end-1]
    set unit [expr {[llength $parts] ? [lindex $parts 0] : "vaa_top"}]
    set path {}
    foreach part $parts {
        lappend path $part
        if {[string match u_* $part] && $part ne "u_pipe"} {
            set unit [join $path .]
            break
        }
    }
    dict incr counts $unit
}
close $netlist
set report [open $out/units.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-32s %7d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-32s %7d" total $total]
close $report
