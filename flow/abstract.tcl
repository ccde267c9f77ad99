# Abstract LEF of the routed block
# Every layer that the block uses is closed over the whole die. The pins are the database's
# own, the signal pins on the die edge as the pin file placed them and the supply pins on
# TopMetal1.

read_db $::env(FLOW_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)

# TopMetal2 fill
# The GDS carries TopMetal2 fill everywhere but in corridors 10 um either side of the bands
# of the supply pins, where the chip runs its straps (flow/fill.py). The abstract closes
# TopMetal2 between those corridors, so that no wire of the chip meets the fill.
set block [ord::get_db_block]
set die [$block getDieArea]
set bands {}
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend bands [list [expr {[$box yMin] - [ord::microns_to_dbu 10.0]}] \
                [expr {[$box yMax] + [ord::microns_to_dbu 10.0]}]]
        }
    }
}
if {[llength $bands] == 0} { error "the block has no supply pins" }
set rects {}
set bottom [$die yMin]
foreach band [lsort -integer -index 0 -unique $bands] {
    lassign $band low high
    if {$low > $bottom} {
        lappend rects [format "     RECT  %s %s %s %s ;" [ord::dbu_to_microns [$die xMin]] \
            [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $low]]
    }
    set bottom [expr {max($bottom, $high)}]
}
if {$bottom < [$die yMax]} {
    lappend rects [format "     RECT  %s %s %s %s ;" [ord::dbu_to_microns [$die xMin]] \
        [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

set file [open $::env(VIEW_OUTPUT)]
set text [read $file]
close $file
set end [string last "\n  END\nEND vaa_top" $text]
if {$end < 0} { error "no obstruction section to extend in $::env(VIEW_OUTPUT)" }
set text [string replace $text $end $end "\n    LAYER TopMetal2 ;\n[join $rects \n]\n"]
set file [open $::env(VIEW_OUTPUT) w]
puts -nonewline $file $text
close $file
puts "Abstract: TopMetal2 closed in [llength $rects] bands between the supply corridors"
