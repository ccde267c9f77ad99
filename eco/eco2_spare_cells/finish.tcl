# Routed database of ECO 2, read from the DEF into which the tie nets and clock stubs were
# spliced, with fill and decap again in the sites that the spares left free

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $build/eco_routed.def

# Supply connections, as the floorplan stage makes them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Fill
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set new_fill {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set new_fill [$inst getName] 1 }
}

# Decap in runs of the new fill
# As in the route stage, a decap cell takes the place of an 8-site fill cell whose
# neighbours on both sides are fill, with a 1-site fill cell after it, so that it never
# abuts a spare or any other logic cell. Only fill placed here is replaced, so the rest of
# the block keeps its cells.
set decap [[ord::get_db] findMaster sg13g2_decap_8]
set single [[ord::get_db] findMaster sg13g2_fill_1]
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [[$inst getMaster] getName]]
}
set made 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells] - 1} {incr index} {
        lassign [lindex $cells $index] left right inst master
        if {$master ne "sg13g2_fill_8" || ![dict exists $new_fill [$inst getName]]} continue
        lassign [lindex $cells $index-1] - before_right - before
        lassign [lindex $cells $index+1] after_left - - after
        if {$before_right != $left || $after_left != $right} continue
        if {![string match sg13g2_fill_* $before] || ![string match sg13g2_fill_* $after]} continue
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set cell [odb::dbInst_create $block $decap ECO2_DECAP_$made]
        $cell setOrient $orient
        $cell setLocation $left $y
        $cell setPlacementStatus PLACED
        set cell [odb::dbInst_create $block $single ECO2_DECAP_FILL_$made]
        $cell setOrient $orient
        $cell setLocation [expr {$left + [$decap getWidth]}] $y
        $cell setPlacementStatus PLACED
        incr made
    }
}
puts "Decap: [dict size $new_fill] fill cells placed in freed sites, $made of them replaced by decap cells"

global_connect
check_placement -verbose
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb
write_def $build/route.def
