# The hand-off views read into an empty top, as the chip level will read them
# Run by openroad with VIEW_LEF, VIEW_SLOW_LIB, VIEW_FAST_LIB, VIEW_SDC, VIEW_WRAPPER (the
# empty top, vaa_chip) and VIEW_REPORTS (a folder) set.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $::env(VIEW_REPORTS)
set failures 0

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# Views and libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(VIEW_LEF)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(VIEW_SLOW_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(VIEW_FAST_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design vaa_chip

# Die and macro
# The block sits 60.48 um inside the die on every side, a whole number of tracks in x
# (0.48 um) and y (0.42 um), so that its pins stay on the top's tracks.
set block [[ord::get_db_block] findInst u_block]
set master [$block getMaster]
set margin 60.48
set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list 10.08 7.56 [expr {$width - 10.08}] [expr {$height - 7.56}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set offset [ord::microns_to_dbu $margin]

# Top pins
# Each signal pin of the block gets a top pin on the die edge that the block's pin faces,
# on the same layer and in line with it, so that the router runs a straight wire to it.
set sides {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, not one"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set centre_x [expr {[$box xMin] + [$box xMax]}]
    set centre_y [expr {[$box yMin] + [$box yMax]}]
    set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    if {[$box yMin] <= [$box xMin]} {
        set side south
        set location [list [ord::dbu_to_microns [expr {$offset + $centre_x / 2}]] 0]
    } else {
        set side west
        set location [list 0 [ord::dbu_to_microns [expr {$offset + $centre_y / 2}]]]
    }
    dict lappend sides $side $name
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
dict for {side names} $sides {
    puts "top pins: [llength $names] on the $side edge"
}

# Supply straps
# TopMetal2 straps of the top cross the block where the integration notes place them: 10 um
# wide, VDD centred 58 um above the block's origin and VSS 158 um, each net every 200 um.
# They drop onto the block's TopMetal1 supply pins.
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
foreach {net centre} {VDD 58.0 VSS 158.0} {
    add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 200.0 -nets $net \
        -offset [expr {$margin + $centre - $core_bottom}] -extend_to_core_ring
}
define_pdn_grid -name block -macro -instances u_block -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

foreach net {VDD VSS} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
            lappend centres [format %.2f [expr {[ord::dbu_to_microns [expr {[$sbox yMin] + [$sbox yMax]}]] / 2.0 - $margin}]]
        }
    }
    set centres [lsort -real -unique $centres]
    puts "supply $net: TopMetal2 straps centred at $centres um above the block's origin"
    set first [dict get {VDD 58.0 VSS 158.0} $net]
    foreach centre $centres {
        set steps [expr {($centre - $first) / 200.0}]
        if {abs($steps - round($steps)) > 0.0001} {
            fail "$net strap at $centre um is not on the integration notes' 200 um pitch from $first um"
        }
    }
}

# Every supply pin shape of the block must carry a TopVia2 of its own net and none of the other.
set vias {}
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "TopMetal1"} continue
            dict lappend vias $net [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set shapes 0
foreach mterm [$master getMTerms] {
    set net [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set x0 [expr {[$box xMin] + $offset}]
            set y0 [expr {[$box yMin] + $offset}]
            set x1 [expr {[$box xMax] + $offset}]
            set y1 [expr {[$box yMax] + $offset}]
            set at [format "%.2f %.2f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
            if {$layer ne "TopMetal1"} {
                fail "$net shape at $at is on $layer, not TopMetal1"
                continue
            }
            foreach other {VDD VSS} {
                set count 0
                foreach via [expr {[dict exists $vias $other] ? [dict get $vias $other] : {}}] {
                    lassign $via vx0 vy0 vx1 vy1
                    if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} { incr count }
                }
                if {$other eq $net && $count == 0} { fail "$net shape at $at gets no TopVia2 from the top's straps" }
                if {$other ne $net && $count > 0} { fail "$net shape at $at gets $count TopVia2 of $other" }
            }
        }
    }
}
puts "supply: $shapes TopMetal1 shapes of the block, [llength [dict get $vias VDD]] VDD and [llength [dict get $vias VSS]] VSS vias from TopMetal2"

# TopMetal2 crossing
# The top routes its own signals on TopMetal2 over the block. The router keeps its design
# from one run to the next within a session, so the crossing is routed in a session of its
# own, on a copy of this top with its straps, before the signal routes below.
write_db $reports/top_straps.odb
set crossing_log $reports/crossing.log
set crossing_status [catch {
    exec env VIEW_CROSSING_DB=$reports/top_straps.odb VIEW_REPORTS=$reports \
        openroad -no_splash -exit -threads 2 [file join [file dirname [info script]] view_top_crossing.tcl] \
        > $crossing_log 2>@1
}]
set file [open $crossing_log]
set crossing_lines [regexp -all -inline -line {^(?:crossing|FAIL  crossing).*$} [read $file]]
close $file
foreach line $crossing_lines {
    if {[string match "FAIL  *" $line]} {
        fail [string range $line 6 end]
    } else {
        puts $line
    }
}
if {$crossing_status && ![string match "*FAIL*" $crossing_lines]} {
    fail "crossing: the routing session stops ($crossing_log)"
}
if {[llength $crossing_lines] == 0} {
    fail "crossing: no result in $crossing_log"
}

# Signal routes
# A pin that the router cannot reach stops it or leaves a net without wires or with a DRC
# marker, and each of those fails the check.
set_routing_layers -signal Metal2-Metal3
global_route -allow_congestion
file delete -force $reports/route_drc.rpt
set stopped [catch {detailed_route -output_drc $reports/route_drc.rpt} message]
if {$stopped} {
    fail "the router stops: $message"
}
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
if {$markers} { fail "the routes to the block's pins leave $markers DRC markers ($reports/route_drc.rpt)" }
set routed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {!$stopped} {
        fail "[$net getName] has no route from the die edge"
    }
}
puts "routes: $routed nets routed from the die edge to the block, $markers DRC markers"

# Arcs of the Liberty view
# Each data input needs a setup and a hold arc and each output a clock-to-output arc, from
# the clock that the hand-off SDC gives it. Two inputs go without: paddr[1:0] is read by no
# register, since APB's byte offset is ignored. scan_en and test_mode are held at 0 in
# functional mode, so the view has no arcs for them. The resets are asynchronous and
# synchronized inside the block, so they must have no arc at all, only their capacitance.
set clock_of {}
set file [open $::env(VIEW_SDC)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(input|output)_delay -clock (\w+) .*\[get_ports (?:\{([^\}]*)\}|(\S+))\]$} $line -> direction clock listed single]} {
        foreach pattern [concat $listed $single] {
            dict set clock_of [string map {[ \\[ ] \\]} $pattern] $clock
        }
    }
}
close $file
set untimed {paddr[0] paddr[1] scan_en test_mode}
set resets {rst_core_n presetn}
set roles {setup setup hold hold "Reg Clk to Q" output}

foreach cell [get_lib_cells */vaa_top] {
    set library [get_name [$cell liberty_library]]
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        foreach end [list [$arc_set from] [$arc_set to]] {
            if {$end ne "NULL" && [get_name $end] in $resets} {
                fail "[get_name $end] has a [$arc_set role] arc in $library, and the resets carry none"
            }
        }
        if {[$arc_set from] eq "NULL" || ![dict exists $roles [$arc_set role]]} continue
        set kind [dict get $roles [$arc_set role]]
        dict set arcs [get_name [$arc_set to]] $kind [get_name [$arc_set from]] 1
    }
    set found 0
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in {clk_core pclk} || $name in $untimed} continue
        set clock ""
        dict for {pattern owner} $clock_of {
            if {[string match $pattern $name]} { set clock $owner }
        }
        if {$name in $resets} {
            if {[get_property [get_lib_pins $library/vaa_top/$name] capacitance] <= 0} {
                fail "$name has no capacitance in $library"
            }
            continue
        } elseif {[get_property $port direction] eq "input"} {
            set needed {setup hold}
        } else {
            set needed {output}
        }
        if {$clock eq ""} {
            fail "$name has no port delay in the hand-off SDC"
            continue
        }
        foreach kind $needed {
            if {[dict exists $arcs $name $kind $clock]} {
                incr found
            } else {
                fail "$name has no $kind arc from $clock in $library"
            }
        }
    }
    puts "arcs: $found port arcs present in $library"
}

if {$failures} {
    puts "VIEW TOP FAIL: $failures faults"
    exit 1
}
puts "VIEW TOP PASS"
