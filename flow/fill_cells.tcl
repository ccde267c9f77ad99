# Fill cells of the rows, before detailed routing, in the route and ECO stages

# With plain fill in every gap the rows hold too little Activ for the kit's global rule
# (AFil.g, 35%), and no Activ fill may go over a cell. A decap cell has more Activ than
# the fill it replaces and decouples the supply too. Next to logic some decap cells break
# M1.b, so a decap cell only takes the place of an 8-site fill cell whose neighbours on
# both sides are fill, with a 1-site fill cell after it.
proc place_fill_cells {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

    set block [ord::get_db_block]
    set decap [[ord::get_db] findMaster sg13g2_decap_8]
    set spare [[ord::get_db] findMaster sg13g2_fill_1]
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [[$inst getMaster] getName]]
    }
    set swapped 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells] - 1} {incr index} {
            lassign [lindex $cells $index] left right inst master
            if {$master ne "sg13g2_fill_8"} continue
            lassign [lindex $cells $index-1] - before_right - before
            lassign [lindex $cells $index+1] after_left - - after
            if {$before_right != $left || $after_left != $right} continue
            if {![string match sg13g2_fill_* $before] || ![string match sg13g2_fill_* $after]} continue
            set orient [$inst getOrient]
            odb::dbInst_destroy $inst
            set cell [odb::dbInst_create $block $decap DECAP_$swapped]
            $cell setOrient $orient
            $cell setLocation $left $y
            $cell setPlacementStatus PLACED
            set cell [odb::dbInst_create $block $spare DECAP_FILL_$swapped]
            $cell setOrient $orient
            $cell setLocation [expr {$left + [$decap getWidth]}] $y
            $cell setPlacementStatus PLACED
            incr swapped
        }
    }
    puts "Decap: $swapped fill cells of 8 sites replaced by decap cells"
}
