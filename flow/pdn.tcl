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
# TopMetal2 is left to the top level. Pdngen makes every TopMetal1 strap a pin, and the
# pins are cut down to the strap crossings after the grid is built.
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

# Supply pins under the top level's TopMetal2 straps
# The chip runs east-west TopMetal2 straps of each net at one pitch and joins our TopMetal1
# straps only where they cross, so a pin covers just that crossing and the straps stay
# plain wires (Floorplan and power plan, Supply pins). The centres lie on the TopMetal2
# tracks.
set top_pitch 200.0
set top_width 10.0
set top_offsets {VDD 58.0 VSS 158.0}

set block [ord::get_db_block]
set half_width [expr {[ord::microns_to_dbu $top_width] / 2}]
dict for {name offset} $top_offsets {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$net eq "NULL" || $port eq "NULL"} { error "no $name net with a block pin after pdngen" }

    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend straps $box
        }
    }
    if {[llength $straps] == 0} { error "$name has no TopMetal1 straps" }

    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set crossings 0
    foreach strap $straps {
        set found 0
        for {set centre [ord::microns_to_dbu $offset]} {$centre + $half_width <= [$strap yMax]} \
            {incr centre [ord::microns_to_dbu $top_pitch]} {
            if {$centre - $half_width < [$strap yMin]} continue
            odb::dbBox_create $pin $layer [$strap xMin] [expr {$centre - $half_width}] \
                [$strap xMax] [expr {$centre + $half_width}]
            incr found
        }
        if {$found == 0} {
            error "$name strap at x [ord::dbu_to_microns [$strap xMin]] meets no TopMetal2 strap"
        }
        incr crossings $found
    }
    $pin setPlacementStatus FIRM
    puts "$name: [llength $straps] TopMetal1 straps, $crossings pins at the TopMetal2 crossings"
}
