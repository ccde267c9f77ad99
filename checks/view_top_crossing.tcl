# A chip signal routed on TopMetal2 straight across the block in the empty top
# Run by openroad from view_top_check.tcl, with VIEW_CROSSING_DB (the empty top with the block
# and its supply straps) and VIEW_REPORTS set.

set reports $::env(VIEW_REPORTS)
read_db $::env(VIEW_CROSSING_DB)
set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
set origin [$instance getLocation]
set block_x0 [lindex $origin 0]
set block_y0 [lindex $origin 1]
set block_x1 [expr {$block_x0 + [$master getWidth]}]
set die [$block getDieArea]

# Track between two supply bands
# The net runs halfway between the first two bands of supply pins, where the top has
# no strap of its own.
set bands {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
}
set bands [lsort -integer -index 0 -unique $bands]
if {[llength $bands] < 2} {
    puts "FAIL  crossing: the block has [llength $bands] bands of supply pins, not two or more"
    exit 1
}
set track_y [expr {$block_y0 + ([lindex $bands 0 1] + [lindex $bands 1 0]) / 2}]

# Net and pins
# The signal nets to the block's pins are routed in the session that called this one, so
# they are taken out here and the crossing net is routed alone.
foreach other [$block getNets] {
    if {[$other getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $other
    }
}
set net [odb::dbNet_create $block crossing]
foreach {name direction x} [list crossing_west INPUT [$die xMin] crossing_east OUTPUT [$die xMax]] {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    place_pin -pin_name $name -layer TopMetal2 -location [list [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $track_y]] -pin_size {4.0 4.0} -force_to_die_boundary
}

# Routing
# Global routing sees TopMetal2 alone. The detailed router needs a layer of the other
# direction for its track grid, so it also gets TopMetal1, which the abstract closes over
# the whole block; the wire is then required to stay on TopMetal2.
set_routing_layers -signal TopMetal2-TopMetal2
if {[catch {global_route} message]} {
    puts "FAIL  crossing: the global router finds no TopMetal2 route across the block: $message"
    exit 1
}
set_routing_layers -signal TopMetal1-TopMetal2
file delete -force $reports/crossing_drc.rpt
if {[catch {detailed_route -output_drc $reports/crossing_drc.rpt} message]} {
    puts "FAIL  crossing: the router stops: $message"
    exit 1
}
set markers 0
if {[file exists $reports/crossing_drc.rpt]} {
    set file [open $reports/crossing_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

# Shape of the wire
set layers {}
set vias 0
set heights {}
set west_end {}
set east_end {}
set wire [$net getWire]
if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                        $odb::dbWireDecoder_RECT]} {
            dict set layers [[$decoder getLayer] getName] 1
        }
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            dict set heights $y 1
            set west_end [expr {$west_end eq "" ? $x : min($west_end, $x)}]
            set east_end [expr {$east_end eq "" ? $x : max($east_end, $x)}]
        }
    }
}

set failures 0
if {$wire eq "NULL"} {
    puts "FAIL  crossing: the net has no wire"
    exit 1
}
if {$markers} {
    puts "FAIL  crossing: $markers router violations ($reports/crossing_drc.rpt)"
    incr failures
}
if {[dict keys $layers] ne "TopMetal2" || $vias} {
    puts "FAIL  crossing: the wire uses [join [dict keys $layers] {, }] and $vias vias, not TopMetal2 alone"
    incr failures
}
if {[dict size $heights] != 1} {
    puts "FAIL  crossing: the wire bends, at [dict size $heights] heights"
    incr failures
}
if {$west_end > $block_x0 || $east_end < $block_x1} {
    puts "FAIL  crossing: the wire does not span the block"
    incr failures
}
set at [ord::dbu_to_microns [expr {[lindex [dict keys $heights] 0] - $block_y0}]]
puts [format "crossing: one net on TopMetal2 at y = %.2f um above the block's origin, from x = %.2f to %.2f um, %d vias, %d router violations" \
    $at [ord::dbu_to_microns [expr {$west_end - $block_x0}]] [ord::dbu_to_microns [expr {$east_end - $block_x0}]] $vias $markers]
exit [expr {$failures > 0}]
