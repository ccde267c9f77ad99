# Power grid: Metal1 rails under TopMetal1 straps, and Metal5 straps over each SRAM

# Supply connections
# The SRAMs name their supplies VDD!, VDDARRAY! and VSS!, so they need rules of their own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Each macro's supply pins run north-south on Metal4. VDD! reaches only the 38.8 um next
# to the signal pins and VDDARRAY! only the array side beyond 45.5 um (the top 19 um of
# the 64x64 macro), so every band gets its own Metal5 strap. Strap centres are given from
# the pin edge and mirrored for macros that face north.
proc sram_grid {cell orient height straps} {
    set grid "${cell}_$orient"
    define_pdn_grid -name $grid -macro -cells $cell -orient $orient -grid_over_boundary
    foreach {net centre} $straps {
        if {$orient eq "MX"} { set centre [expr {$height - $centre}] }
        add_pdn_stripe -grid $grid -layer Metal5 -width 4.0 -pitch $height \
            -offset [expr {$centre - 2.0}] -number_of_straps 1 -nets $net
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

set bank_straps {VDD 10 VSS 21 VDD 32 VDD 65 VSS 95 VDD 125 VSS 155 VDD 183}
set small_straps {VDD 10 VSS 21 VDD 32 VSS 42 VDD 55}
foreach orient {R0 MX} {
    sram_grid RM_IHPSG13_1P_512x64_c2_bm_bist $orient 191.34 $bank_straps
    sram_grid RM_IHPSG13_1P_64x64_c2_bm_bist $orient 64.36 $small_straps
}

pdngen
