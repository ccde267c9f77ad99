# ECO 2 on an ECO 1 level's routed database: clusters of spare cells for later metal-only fixes
#
# Clusters stand on a staggered grid over the core. Their cells take the sites of fill cells,
# and of decap cells only where a cluster has no room otherwise. Every input is tied through
# tie cells of the cluster, every output stays open, and the flops get a clock leaf of their
# own on the free-running tree. No cell of the start moves and no function changes.

set ::clock_tree_built 1
set input $::env(ECO_START)
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set max_fanout 8
set changed_nets {}
set removed_fill {}
set added_cells {}

proc um {value} { expr {int(round($value * 1000))} }
proc microns {value} { expr {$value / 1000.0} }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mark_changed {net} {
    if {[$net getName] ni $::changed_nets} { lappend ::changed_nets [$net getName] }
}

# Spare set of one cluster
# Kind, cell and count. The flops are the design's scan flop with reset, and the delay
# cells are those that hold repair uses. Tie cells are added for the inputs below.
set spare_kinds {
    flop  sg13g2_sdfrbpq_1     2
    inv   sg13g2_inv_2         4
    nand2 sg13g2_nand2_1       4
    nor2  sg13g2_nor2_1        4
    aoi21 sg13g2_a21oi_1       2
    oai21 sg13g2_o21ai_1       2
    mux2  sg13g2_mux2_1        2
    xor2  sg13g2_xor2_1        2
    buf   sg13g2_buf_4         2
    delay sg13g2_dlygate4sd3_1 2
    diode sg13g2_antennanp     1
}

# Grid
# Rows 150 um apart and points 300 um apart along a row, each row offset by half a step,
# starting half a row and a quarter step in from the core's lower left corner.
set row_step [um 150]
set point_step [um 300]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

set points {}
for {set row 0} {$core_bottom + $row_step / 2 + $row * $row_step < $core_top} {incr row} {
    set y [expr {$core_bottom + $row_step / 2 + $row * $row_step}]
    set x [expr {$core_left + $point_step / 4 + ($row % 2) * $point_step / 2}]
    for {} {$x < $core_right} {incr x $point_step} {
        lappend points [list $x $y]
    }
}

# Places a cluster may not stand on: the macros, their keep-outs, and the mouth of each bank
# channel, where the banks' nets leave for the spine. A mouth is the channel's height, from
# 50 um inside the channel to 50 um out into the spine.
set keep_clear {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set mouth_depth [um 50]
set core_middle [expr {($core_left + $core_right) / 2}]
foreach lower $banks {
    foreach upper $banks {
        lassign $lower left - right top
        lassign $upper upper_left bottom
        if {$upper_left != $left || $bottom <= $top || $bottom - $top > [um 150]} continue
        set edge [expr {$right < $core_middle ? $right : $left}]
        lappend keep_clear [list [expr {$edge - $mouth_depth}] $top [expr {$edge + $mouth_depth}] $bottom]
        puts [format "Spare: bank channel from %.2f to %.2f um, mouth at x = %.2f um" \
            [microns $top] [microns $bottom] [microns $edge]]
    }
}

proc clear {x y} {
    if {$x < $::core_left || $x > $::core_right || $y < $::core_bottom || $y > $::core_top} { return 0 }
    foreach box $::keep_clear {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 0 }
    }
    return 1
}

# Rows with the cells that stand in them
# A row is cut where a macro stands, so one height may hold several row segments, each as
# {left right orient}. The cells of a height are kept together, sorted by x.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {![dict exists $rows $y]} { dict set rows $y [list {} {} {} {}] }
    set entry [dict get $rows $y]
    lset entry 0 [linsert [lindex $entry 0] end [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]]
    dict set rows $y $entry
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    set row [dict get $rows $y]
    lset row 3 [linsert [lindex $row 3] end [list [$box xMin] [$box xMax] $inst]]
    dict set rows $y $row
}
dict for {y row} $rows {
    lset row 3 [lsort -integer -index 0 [lindex $row 3]]
    dict set rows $y $row
}

# Wiring that must stay
# A new cell whose pins lie under a net's Metal1 or Metal2 would have the router take that
# net up again. A clock net routed again moves every arrival below it, and a port's net
# routed again changes the antenna figures of the abstract. The sites under the wiring of
# those nets, with a micron to spare, are not used. The boxes come from the start's DEF, one
# per line as x1 y1 x2 y2 in database units.
set kept_wiring {}
exec python3 eco/eco2_spare_cells/kept_wiring.py [file rootname $input].def $build/kept_wiring.txt >@ stdout
set stream [open $build/kept_wiring.txt]
while {[gets $stream line] >= 0} {
    lassign $line x1 y1 x2 y2
    set margin 1000
    set first [expr {max(0, ($y1 - $margin - $core_bottom) / $row_height)}]
    for {set y [expr {$core_bottom + $first * $row_height}]} {$y < $y2 + $margin} {incr y $row_height} {
        if {$y + $row_height <= $y1 - $margin || ![dict exists $rows $y]} continue
        dict lappend kept_wiring $y [list [expr {$x1 - $margin}] [expr {$x2 + $margin}]]
    }
}
close $stream
puts "Spare: wiring to keep covers parts of [dict size $kept_wiring] rows"

proc kind_of {inst} {
    if {$inst eq "FREE"} { return F }
    if {$inst eq "TAKEN"} { return L }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} { return D }
    if {[string match sg13g2_fill_* $master]} { return F }
    return L
}

# Sites of a row segment
# One character a site: F plain fill or a site freed here, D decap, L any other cell or no
# cell. The instance of every site is kept too, so that a whole decap cell can be taken out,
# and a third string marks the sites under wiring that must stay with 1.
proc segment {y left right} {
    set cells [lindex [dict get $::rows $y] 3]
    set count [expr {($right - $left) / $::site_width}]
    set kinds [string repeat L $count]
    set owners [lrepeat $count ""]
    foreach cell $cells {
        lassign $cell cell_left cell_right inst
        if {$cell_right <= $left} continue
        if {$cell_left >= $right} break
        set kind [kind_of $inst]
        set first [expr {max(0, ($cell_left - $left) / $::site_width)}]
        set last [expr {min($count, ($cell_right - $left) / $::site_width) - 1}]
        for {set site $first} {$site <= $last} {incr site} {
            set kinds [string replace $kinds $site $site $kind]
            lset owners $site $inst
        }
    }
    set clocked [string repeat 0 $count]
    if {[dict exists $::kept_wiring $y]} {
        foreach span [dict get $::kept_wiring $y] {
            lassign $span x1 x2
            if {$x2 <= $left || $x1 >= $right} continue
            set first [expr {max(0, ($x1 - $left) / $::site_width)}]
            set last [expr {min($count - 1, ($x2 - $left) / $::site_width)}]
            set clocked [string replace $clocked $first $last [string repeat 1 [expr {$last - $first + 1}]]]
        }
    }
    list $kinds $owners $clocked
}

# Best place for one cell inside a cluster's span
# A cell covers fill and decap sites only. It never abuts a decap cell that stays, since a
# decap against logic breaks the kit's Metal1 spacing: such a decap goes too. Each decap
# taken out costs as much as 100 um of distance, so plain fill anywhere in the span comes
# first. Returns {cost x y orient decaps} or an empty list.
set span [um 40]
set decap_cost [um 100]

proc best_site {master middle} {
    lassign $middle mx my
    set width [$master getWidth]
    set sites [expr {$width / $::site_width}]
    set half [expr {$::span / 2}]
    set best {}
    dict for {y row} $::rows {
        if {$y < $my - $half || $y + $::row_height > $my + $half} continue
        foreach piece [lindex $row 0] {
            lassign $piece row_left row_right orient
            set window_left [expr {$mx - $half}]
            set left [expr {$row_left + max(0, ($window_left - $row_left + $::site_width - 1) / $::site_width) * $::site_width}]
            set right [expr {min($row_right, $mx + $half)}]
            if {$right - $left < $width} continue
            # one site more on each side for the neighbours
            set outer_left [expr {max($row_left, $left - $::site_width)}]
            set outer_right [expr {min($row_right, $right + $::site_width)}]
            lassign [segment $y $outer_left $outer_right] kinds owners clocked
            set offset [expr {($left - $outer_left) / $::site_width}]
            set count [expr {($right - $left) / $::site_width}]
            for {set first 0} {$first + $sites <= $count} {incr first} {
                set start [expr {$offset + $first}]
                set footprint [string range $kinds $start [expr {$start + $sites - 1}]]
                if {[string first L $footprint] >= 0} continue
                if {[string first 1 [string range $clocked $start [expr {$start + $sites - 1}]]] >= 0} continue
                set decaps {}
                for {set site $start} {$site < $start + $sites} {incr site} {
                    if {[string index $kinds $site] eq "D" && [lindex $owners $site] ni $decaps} {
                        lappend decaps [lindex $owners $site]
                    }
                }
                foreach site [list [expr {$start - 1}] [expr {$start + $sites}]] {
                    if {$site < 0 || $site >= [string length $kinds]} continue
                    if {[string index $kinds $site] eq "D" && [lindex $owners $site] ni $decaps} {
                        lappend decaps [lindex $owners $site]
                    }
                }
                set x [expr {$left + $first * $::site_width}]
                set cost [expr {abs($x + $width / 2 - $mx) + abs($y + $::row_height / 2 - $my) + [llength $decaps] * $::decap_cost}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orient $decaps]
                }
            }
        }
    }
    return $best
}

# Takes the sites of a new cell: the fill and decap cells under it go, and so do the decap
# cells that it would abut. Their sites beside the new cell stay free. A trial marks the
# sites as taken and changes nothing else.
proc take_sites {x y width decaps {trial 0}} {
    set row [dict get $::rows $y]
    set kept {}
    foreach cell [lindex $row 3] {
        lassign $cell left right other
        set under [expr {$right > $x && $left < $x + $width}]
        if {!$under && $other ni $decaps} {
            lappend kept $cell
            continue
        }
        if {[kind_of $other] eq "L"} { error "Spare: a cell stands under a new cell at [microns $x] um" }
        if {$left < $x} { lappend kept [list $left [expr {min($right, $x)}] FREE] }
        if {$right > $x + $width} { lappend kept [list [expr {max($left, $x + $width)}] $right FREE] }
        if {$trial || $other eq "FREE"} continue
        lappend ::removed_fill [list [$other getName] [[$other getMaster] getName] $left $y]
        odb::dbInst_destroy $other
    }
    lappend kept [list $x [expr {$x + $width}] [expr {$trial ? "TAKEN" : ""}]]
    lset row 3 [lsort -integer -index 0 $kept]
    dict set ::rows $y $row
}

proc put_cell {inst x y orient} {
    set width [[$inst getMaster] getWidth]
    set row [dict get $::rows $y]
    set cells [lindex $row 3]
    set index [lsearch -exact -index 0 $cells $x]
    lset cells $index [list $x [expr {$x + $width}] $inst]
    lset row 3 $cells
    dict set ::rows $y $row
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Cells of a cluster, largest first, with the tie cells that its inputs need
proc cluster_cells {} {
    set cells {}
    set low 0
    set high 0
    foreach {kind master count} $::spare_kinds {
        for {set index 1} {$index <= $count} {incr index} {
            lappend cells [list $kind $index $master]
            foreach term [[$::db findMaster $master] getMTerms] {
                if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
                if {[$term getName] eq "CLK"} continue
                if {[$term getName] eq "RESET_B"} { incr high } else { incr low }
            }
        }
    }
    for {set index 1} {$index <= ($low + $::max_fanout - 1) / $::max_fanout} {incr index} {
        lappend cells [list tielo $index sg13g2_tielo]
    }
    for {set index 1} {$index <= ($high + $::max_fanout - 1) / $::max_fanout} {incr index} {
        lappend cells [list tiehi $index sg13g2_tiehi]
    }
    lappend cells [list clock 2 $::clock_buffer]
    lsort -decreasing -integer -command {apply {{a b} {
        expr {[[$::db findMaster [lindex $a 2]] getWidth] - [[$::db findMaster [lindex $b 2]] getWidth]}
    }}} $cells
}
set clock_buffer sg13g2_buf_4
set cluster_cells [cluster_cells]

# A trial of a whole cluster at one place, without changing anything: each cell takes its
# best site in turn, with the sites of the cells before it taken. Returns the sites or an
# empty list.
proc try_cluster {middle} {
    set saved $::rows
    set placed {}
    foreach cell $::cluster_cells {
        set master [$::db findMaster [lindex $cell 2]]
        set site [best_site $master $middle]
        if {$site eq ""} {
            set ::rows $saved
            return {}
        }
        lassign $site cost x y orient decaps
        take_sites $x $y [$master getWidth] $decaps 1
        lappend placed [list $cell $x $y $orient $decaps]
    }
    set ::rows $saved
    return $placed
}

# Clusters
# A grid point on a macro, a keep-out or a channel mouth, or one whose span lacks room,
# moves to the nearest place that is clear and has room, searched in rings of 5 um.
set clusters {}
set cluster_index 0
foreach point $points {
    set found {}
    set moved 0
    for {set ring 0} {$ring <= [um 400] && $found eq ""} {incr ring [um 5]} {
        set candidates {}
        if {$ring == 0} {
            set candidates [list $point]
        } else {
            for {set step 0} {$step < $ring} {incr step [um 5]} {
                lassign $point px py
                lappend candidates [list [expr {$px + $step}] [expr {$py + $ring - $step}]] \
                    [list [expr {$px + $ring - $step}] [expr {$py - $step}]] \
                    [list [expr {$px - $step}] [expr {$py - $ring + $step}]] \
                    [list [expr {$px - $ring + $step}] [expr {$py + $step}]]
            }
        }
        foreach candidate $candidates {
            if {![clear {*}$candidate]} continue
            set placed [try_cluster $candidate]
            if {$placed eq ""} continue
            set found $placed
            set middle $candidate
            set moved $ring
            break
        }
    }
    if {$found eq ""} { error "Spare: no room within 400 um of grid point [lmap v $point {microns $v}]" }

    incr cluster_index
    set cluster [format c%02d $cluster_index]
    set decaps_taken 0
    foreach item $found {
        lassign $item cell x y orient decaps
        lassign $cell kind index master
        set name spare_${cluster}_${kind}_$index
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} { error "Spare: $name could not be made" }
        incr decaps_taken [llength $decaps]
        take_sites $x $y [[$inst getMaster] getWidth] $decaps
        put_cell $inst $x $y $orient
        lappend added_cells $name
    }
    dict set clusters $cluster [list $point $middle $moved]
    puts [format "Spare: %s at (%.1f, %.1f) um, grid point (%.1f, %.1f) um, moved %.0f um, %d decap cells taken" \
        $cluster [microns [lindex $middle 0]] [microns [lindex $middle 1]] \
        [microns [lindex $point 0]] [microns [lindex $point 1]] [microns $moved] $decaps_taken]
}

# Ties
# Each input takes the nearest tie cell of its cluster that has fewer than eight sinks:
# the reset pins a tie-high cell, so that a flop loads its tied data at the first edge,
# and every other input a tie-low cell.
proc tie_nets {cluster kind} {
    set nets {}
    for {set index 1} {[set tie [$::block findInst spare_${cluster}_${kind}_$index]] ne "NULL"} {incr index} {
        set name spare_${cluster}_${kind}_${index}_out
        set net [odb::dbNet_create $::block $name]
        foreach term [$tie getITerms] {
            if {[$term isOutputSignal]} { $term connect $net }
        }
        lappend nets $net
    }
    return $nets
}

proc sinks {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { incr count }
    }
    expr {$count + [llength [$net getBTerms]]}
}

dict for {cluster item} $clusters {
    set ties [dict create RESET_B [tie_nets $cluster tiehi] other [tie_nets $cluster tielo]]
    foreach name $added_cells {
        if {![string match spare_${cluster}_* $name]} continue
        set inst [$block findInst $name]
        if {[regexp {_(tielo|tiehi|clock)_\d+$} [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getSigType] ne "SIGNAL"} continue
            set pin [[$term getMTerm] getName]
            if {$pin eq "CLK"} continue
            set group [expr {$pin eq "RESET_B" ? "RESET_B" : "other"}]
            set best ""
            foreach net [dict get $ties $group] {
                if {[sinks $net] >= $max_fanout} continue
                set tie [[$net getFirstOutput] getInst]
                set d [distance [center $tie] [center $inst]]
                if {$best eq "" || $d < $best_distance} {
                    set best $net
                    set best_distance $d
                }
            }
            if {$best eq ""} { error "Spare: $cluster has too few tie cells for [$inst getName]/$pin" }
            $term connect $best
        }
    }
    foreach net [concat {*}[dict values $ties]] { mark_changed $net }
}

# Clocks of the spare flops
# Most flops sit below clock gates, and the free-running tree's leaves that drive flops
# alone are few, far apart and nearly all full. Each cluster therefore gets a leaf of its
# own, through two clock buffers: the first joins the nearest net of the tree above the
# leaves (its sinks clock buffers and clock gates) that stays within the fanout limit of 8
# with it, and the second stands in the cluster and drives its two flops. The long wire
# between them keeps a transition that a flop's clock pin would not take. The net must
# reach the clock port through clock buffers alone, so no gate stands above the spare
# flops. A net that feeds an early SRAM branch is passed over, because the branch's
# designed offset leaves too little for a few femtofarads more. The cluster nearest the
# APB logic takes pclk.

# The port that clocks a net through clock buffers alone, and the number of buffers between
proc clock_root {net} {
    set depth 0
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $depth] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set cell [$driver getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return {} }
        if {[string match macro_clock_* [$cell getName]]} { return {} }
        set net [[$cell findITerm A] getNet]
        incr depth
    }
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return NULL
}

# A net of the tree above the leaves: every sink is a clock buffer or a clock gate
proc tree_net {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set cell [$pin getInst]
        set master [[$cell getMaster] getName]
        if {[string match macro_clock_* [$cell getName]]} { return 0 }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_*lgcp_* $master]} { return 0 }
        incr count
    }
    expr {$count > 0}
}

# The top three levels of each tree carry every sink's clock, and load there moves every
# arrival, so they are left alone.
set trunk_depth 4
set parents {clk_core {} pclk {}}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    if {[$net getFirstOutput] eq "NULL" || ![tree_net $net]} continue
    lassign [clock_root $net] root depth
    if {$root ni {clk_core pclk} || $depth < $trunk_depth} continue
    dict lappend parents $root $net
}
puts "Spare: [llength [dict get $parents clk_core]] clk_core nets and [llength [dict get $parents pclk]] pclk nets above the leaves"

set apb {0 0}
set apb_count 0
foreach inst [$block getInsts] {
    if {![string match u_apb.* [$inst getName]]} continue
    lassign [center $inst] x y
    set apb [list [expr {[lindex $apb 0] + $x}] [expr {[lindex $apb 1] + $y}]]
    incr apb_count
}
if {!$apb_count} { error "Spare: no APB logic found" }
set apb [list [expr {[lindex $apb 0] / $apb_count}] [expr {[lindex $apb 1] / $apb_count}]]
set apb_cluster ""
dict for {cluster item} $clusters {
    set d [distance [lindex $item 1] $apb]
    if {$apb_cluster eq "" || $d < $apb_distance} {
        set apb_cluster $cluster
        set apb_distance $d
    }
}
puts [format "Spare: %s is nearest the APB logic, %.0f um from its middle, and takes pclk" $apb_cluster [microns $apb_distance]]

# The first clock buffer stands next to the driver of the net that it joins. That net keeps
# its wiring and gains only a short branch from its driver's output to the buffer, routed
# by itself, so that no arrival of the tree moves. The branch reaches the driver's output
# at an access point of its own, so the driver is a buffer of strength 4 or more, whose
# output pin has several; a sg13g2_buf_2 had none left. The net is the one whose driver is
# nearest the cluster.
set wide_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set spare_clocks {}
set stubs {}
dict for {cluster item} $clusters {
    set root [expr {$cluster eq $apb_cluster ? "pclk" : "clk_core"}]
    set here [lindex $item 1]
    set best ""
    foreach net [dict get $parents $root] {
        if {[sinks $net] + 1 > $max_fanout} continue
        if {[[[[$net getFirstOutput] getInst] getMaster] getName] ni $wide_drivers} continue
        set at [center [[$net getFirstOutput] getInst]]
        set d [distance $at $here]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
            set best_place $at
        }
    }
    if {$best eq ""} { error "Spare: no $root net with room for the clock of $cluster" }

    set name spare_${cluster}_clock_1
    set master [$db findMaster $clock_buffer]
    set site [best_site $master $best_place]
    if {$site eq ""} { error "Spare: no room for $name next to the driver of [$best getName]" }
    lassign $site cost x y orient decaps
    set buffer [odb::dbInst_create $block $master $name]
    take_sites $x $y [$master getWidth] $decaps
    put_cell $buffer $x $y $orient
    lappend added_cells $name

    set driver [$best getFirstOutput]
    [$buffer findITerm A] connect $best
    set box [$driver getBBox]
    set pin_box [[$buffer findITerm A] getBBox]
    lappend stubs [list [$best getName] [[$driver getInst] getName] [[$driver getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name A \
        [expr {[$pin_box xMin] - 500}] [expr {[$pin_box yMin] - 500}] [expr {[$pin_box xMax] + 500}] [expr {[$pin_box yMax] + 500}]]
    set trunk [odb::dbNet_create $block ${name}_out]
    $trunk setSigType CLOCK
    [$buffer findITerm X] connect $trunk
    mark_changed $trunk

    set second [$block findInst spare_${cluster}_clock_2]
    [$second findITerm A] connect $trunk
    set leaf [odb::dbNet_create $block spare_${cluster}_clock_2_out]
    $leaf setSigType CLOCK
    [$second findITerm X] connect $leaf
    mark_changed $leaf
    for {set index 1} {[set flop [$block findInst spare_${cluster}_flop_$index]] ne "NULL"} {incr index} {
        [$flop findITerm CLK] connect $leaf
        dict set spare_clocks [$flop getName] [$leaf getName]
    }
    puts [format "Spare: %s joins %s beside its driver at (%.1f, %.1f) um, %d sinks with it, %.0f um from the cluster" \
        $name [$best getName] [microns [lindex $best_place 0]] [microns [lindex $best_place 1]] [sinks $best] \
        [microns $best_distance]]
}

# Reach: the largest distance from a logic cell to the middle of its nearest cluster
set reach 0
set farthest ""
set middles [lmap item [dict values $clusters] { lindex $item 1 }]
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "L" || [[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} continue
    set here [center $inst]
    set nearest ""
    foreach middle $middles {
        set d [distance $middle $here]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest [$inst getName]
    }
}
puts [format "Spare: every logic cell within %.1f um of a cluster, the farthest %s" [microns $reach] $farthest]

# Chains, traced from each scan input through buffers, inverters and hold delay cells
proc next_in_chain {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            if {![$pin isInputSignal]} continue
            set cell [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SCD"} { return $cell }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$cell getMaster] getName]]} {
                set out [output_net $cell]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return ""
}

set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set count 0
    set flop [next_in_chain [$port getNet]]
    while {$flop ne ""} {
        incr count
        set flop [next_in_chain [[$flop findITerm Q] getNet]]
    }
    puts "Scan: chain $index holds $count flops"
    incr index
}

# The changed nets lose their wiring
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
check_placement -verbose

# Record of the edit
set record [open $build/eco_edit.txt w]
puts $record "added [llength $added_cells]"
foreach name $added_cells {
    set cell [$block findInst $name]
    lassign [$cell getLocation] x y
    puts $record [format "added %s %s %.2f %.2f" $name [[$cell getMaster] getName] [microns $x] [microns $y]]
}
puts $record "removed_fill [llength $removed_fill]"
foreach item $removed_fill {
    lassign $item name master x y
    puts $record [format "removed_fill %s %s %.2f %.2f" $name $master [microns $x] [microns $y]]
}
puts $record "changed_nets [llength $changed_nets]"
puts $record [format "reach %.1f %s" [microns $reach] $farthest]
close $record

# Spare list: instance, cell, cluster, place, and the clock net of a flop or of the clock
# buffer's input
set listing [open $build/spares.txt w]
puts $listing "# instance cell cluster x_um y_um clock_net"
foreach name $added_cells {
    set cell [$block findInst $name]
    lassign [$cell getLocation] x y
    regexp {^spare_(c\d+)_} $name - cluster
    set clock -
    if {[dict exists $spare_clocks $name]} { set clock [dict get $spare_clocks $name] }
    if {[string match *_clock_* $name]} { set clock [[[$cell findITerm A] getNet] getName] }
    puts $listing [format "%s %s %s %.2f %.2f %s" $name [[$cell getMaster] getName] $cluster [microns $x] [microns $y] $clock]
}
close $listing

set listing [open $build/eco_nets.txt w]
foreach name $changed_nets { puts $listing $name }
close $listing

# Nets that keep their wiring and gain a branch: net, driver, its pin and the pin's box,
# new cell, its pin and the pin's box with half a micron around it
set listing [open $build/eco_stubs.txt w]
foreach stub $stubs { puts $listing [join $stub] }
close $listing

# Pins of the new cells, which the router must reach through held wiring, each with half
# a micron around it for the access via
set listing [open $build/eco_cells.txt w]
foreach name $added_cells {
    foreach pin [[$block findInst $name] getITerms] {
        if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} continue
        set box [$pin getBBox]
        puts $listing "$name/[[$pin getMTerm] getName] [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] \
            [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]"
    }
}
close $listing
puts "Spare: [dict size $clusters] clusters, [llength $added_cells] cells added, [llength $removed_fill] fill and decap cells taken out, [llength $changed_nets] nets to route"

write_db $build/eco_edit.odb
write_def $build/eco_edit.def
