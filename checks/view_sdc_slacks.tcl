# Worst slacks of the routed block under one SDC at one corner, per path group and per port
# Run with VIEW_SDC, VIEW_CORNER (slow or fast), VIEW_DESIGN (.odb or .v) and VIEW_SLACKS
# (the output table) set, and VIEW_SPEF for the flat block. With VIEW_MODEL, the design is a
# top that holds the block as that Liberty model and VIEW_LEF, and VIEW_TOP names it.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)

# Libraries of one corner
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
          RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
          RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
if {[info exists ::env(VIEW_MODEL)]} {
    read_liberty $::env(VIEW_MODEL)
}

# Design and parasitics
if {[file extension $design] eq ".odb"} {
    read_db $design
} elseif {[info exists ::env(VIEW_MODEL)]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $::env(VIEW_LEF)
    read_verilog $design
    link_design $::env(VIEW_TOP)
} else {
    foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        read_lef $platform/lef/$lef.lef
    }
    read_verilog $design
    link_design vaa_top
}
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The model carries the block's own derates, so the top's derates stay off it, as the chip's must
if {[info exists ::env(VIEW_MODEL)]} {
    set blocks [get_cells -filter "ref_name == vaa_top" *]
    if {![llength $blocks]} { error "$::env(VIEW_TOP) holds no instance of vaa_top" }
    set_timing_derate -cell_delay -early 1.0 $blocks
    set_timing_derate -cell_delay -late 1.0 $blocks
}

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    format %.4f $value
}

# Worst slack of each path group
set table [open $::env(VIEW_SLACKS) w]
foreach {check side} {setup max hold min} {
    with_output_to_variable text [list report_checks -path_delay $side -format end -group_path_count 1 -digits 4]
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {group (.+?)\s*$} $line -> group]} continue
        if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            puts $table "group\t$group\t-\t$check\t$corner\t[slack_text $slack]"
            set group ""
        }
    }
}

# Worst slack through each port that is not a clock source
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    puts $table "port\t$port\t$direction\tsetup\t$corner\t[slack_text [get_property $object slack_max]]"
    puts $table "port\t$port\t$direction\thold\t$corner\t[slack_text [get_property $object slack_min]]"
}
close $table
