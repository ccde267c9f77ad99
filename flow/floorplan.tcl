# Floorplan: outline, tracks, macros, pins, scan flops and power grid

set input $::env(FLOW_NETLIST)
source flow/setup.tcl
source flow/scan.tcl

# Outline
# The core is fixed at RTL freeze and never grows (doc/floorplan.rst). It holds 294 rows
# of 4,626 sites, and the die leaves one row and ten sites around it.
set core {4.80 3.78 2225.28 1115.10}
set die {0 0 2230.08 1118.88}
initialize_floorplan -die_area $die -core_area $core -site CoreSite
lassign $core core_left core_bottom core_right core_top

# Tracks
# Vertical tracks on the 0.48 um site grid and horizontal ones on the 0.42 um grid of
# the row height, so that every cell pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Macros, found by cell and by the unit that holds them
set bank_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set small_cell RM_IHPSG13_1P_64x64_c2_bm_bist
set banks {}
set staging {}
set matrix {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $bank_cell} {
        lappend banks $name
    } elseif {$master eq $small_cell && [string match -nocase *coef* $name]} {
        lappend matrix $name
    } elseif {$master eq $small_cell && [string match -nocase *staging* $name]} {
        lappend staging $name
    } elseif {[$inst isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[llength $banks] != 4 || [llength $staging] != 1 || [llength $matrix] != 2} {
    error "expected 4 banks, 1 staging and 2 matrix SRAMs, found $banks / $staging / $matrix"
}
lassign [lsort -dictionary $banks] bank0 bank1 bank2 bank3
lassign [lsort -dictionary $matrix] matrix0 matrix1

# Two columns of SRAMs hang from the top edge, each macro's pins facing open logic.
# A pair of banks faces across a 100 um channel, and the third macro of each column
# sits 2 um under the second bank with its pins facing south.
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set macro_width [ord::dbu_to_microns [$bank_master getWidth]]
set small_height [ord::dbu_to_microns [[[ord::get_db] findMaster $small_cell] getHeight]]
# About 300 nets leave each channel eastwards on Metal3 and Metal5, which at 80 um
# overflowed in global routing.
set channel 100.0
set west_x $core_left
set east_x [expr {$core_right - $macro_width}]
set bank0_y [expr {$core_top - $bank_height}]
set bank1_y [expr {$bank0_y - $channel - $bank_height}]

# The macros back to back keep a gap, because abutted their Metal2 shapes stand 0.05 um
# apart across the seam, against the kit's spacing of 0.21 um (M2.b).
set back_gap 2.0
set under_y [expr {$bank1_y - $back_gap - $small_height}]

place_macro -macro_name $bank0 -location [list $west_x $bank0_y] -orientation R0 -exact
place_macro -macro_name $bank1 -location [list $west_x $bank1_y] -orientation MX -exact
place_macro -macro_name $staging -location [list $west_x $under_y] -orientation R0 -exact
place_macro -macro_name $bank2 -location [list $east_x $bank0_y] -orientation R0 -exact
place_macro -macro_name $bank3 -location [list $east_x $bank1_y] -orientation MX -exact
place_macro -macro_name $matrix0 -location [list $east_x $under_y] -orientation R0 -exact

# The second matrix SRAM faces north towards the lanes, lifted off the south edge so that
# the output stage and the snapshot pins keep a band below it.
set matrix1_y [expr {$core_bottom + 120.96}]
place_macro -macro_name $matrix1 -location [list $east_x $matrix1_y] -orientation MX -exact

# No rows, and so no rails, under the macros
cut_rows

# Keep-outs
# A few microns on the pin side leave the router room to reach the pins, with the read
# registers and drivers right behind them, and a narrow strip keeps cells off the edge
# that faces the spine.
set pin_keepout 3.78
set side_keepout 1.92
foreach name [list $bank0 $bank1 $staging $bank2 $bank3 $matrix0 $matrix1] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {[[[ord::get_db_block] findInst $name] getOrient] eq "R0"} {
        create_blockage -region [list $left [expr {$bottom - $pin_keepout}] $right $bottom]
    } else {
        create_blockage -region [list $left $top $right [expr {$top + $pin_keepout}]]
    }
    if {$left > $core_left + 1} {
        create_blockage -region [list [expr {$left - $side_keepout}] $bottom $left $top]
    }
    if {$right < $core_right - 1} {
        create_blockage -region [list $right $bottom [expr {$right + $side_keepout}] $top]
    }
}

# Die margin beside the columns
# Global routing takes the 4.8 um margin between a column and the die edge for a narrow
# north-south channel past the macros, and overflows there. It is closed to signal layers,
# which also keeps wires off the block's edge next to the macros.
set margin_layers {Metal2 Metal3 Metal4 Metal5}
set west_bottom [ord::microns_to_dbu $under_y]
set east_bottom [ord::microns_to_dbu $matrix1_y]
set top [ord::microns_to_dbu [lindex $die 3]]
set east_edge [ord::microns_to_dbu [lindex $die 2]]
foreach name $margin_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create [ord::get_db_block] $layer \
        0 $west_bottom [ord::microns_to_dbu $core_left] $top
    odb::dbObstruction_create [ord::get_db_block] $layer \
        [ord::microns_to_dbu $core_right] $east_bottom $east_edge $top
}

# Pins
set pin_file [open flow/vaa.pins]
while {[gets $pin_file line] >= 0} {
    regsub {#.*} $line {} line
    if {[llength $line] == 0} continue
    set ports [lassign $line side layer position pitch]
    foreach port $ports {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
            set bits {}
            for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$bus\[$bit\]" }
        } else {
            set bits [list $port]
        }
        foreach bit $bits {
            if {[[ord::get_db_block] findBTerm $bit] eq "NULL"} {
                error "pin file names $bit, which is no port of the design"
            }
            if {[info exists placed($bit)]} { error "pin file names $bit twice" }
            set placed($bit) 1
            if {$side eq "south"} {
                place_pin -pin_name $bit -layer $layer -location [list $position 0] -force_to_die_boundary
            } elseif {$side eq "west"} {
                place_pin -pin_name $bit -layer $layer -location [list 0 $position] -force_to_die_boundary
            } else {
                error "pin file uses side $side, which the floorplan keeps free of pins"
            }
            set position [expr {$position + $pitch}]
        }
    }
}
close $pin_file
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![info exists placed([$port getName])]} {
        error "port [$port getName] is missing from the pin file"
    }
}

# Synthesis buffers go, since placement buffers by distance
remove_buffers

# Tie cells, one beside each tied pin until repair merges those that stand close
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Scan flops go in before the grid
swap_scan_flops

source flow/pdn.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
