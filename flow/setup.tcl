# Libraries, design, constraints and wire models shared by the layout stages
# The stage script sets input to the netlist or to the previous stage's database.

# The flow reads the views of the kit's OpenROAD platform, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_LEVEL_SETTINGS)

# Corners
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macros.lib
    read_liberty -corner $corner $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib
}

# Design
if {[file extension $input] eq ".odb"} {
    read_db $input
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_verilog $input
    link_design vaa_top
}

# Functional constraints
# Queries that find nothing are errors here, so that a constraint naming a lost port, pin
# or clock stops the flow instead of leaving paths unconstrained.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands ::unchecked_$query] ne ""} continue
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [unchecked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { error "QUERY $args matches nothing" }
        return $found
    }]
}
read_sdc $::func_sdc

# Wire model of the estimates
source flow/wire_model.tcl

# Slew and wire length plan of the level
set_max_transition $::max_transition [current_design]

# Cells that repair may not use
# Latches, clock gates, tri-state drivers and the bus keeper have no place in repair, and
# the flops without a scan twin stay out.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Settings that only the router in use knows
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
}
