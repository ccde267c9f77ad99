# ECO 1 on a grade's routed database: USER_CTRL, its copy while idle, and the overrun flag
# on snap_tuser[7]
#
# The new logic is drawn from the registers that the RTL change reads, found by name, and
# from the nets that feed the two changed reply registers and the snap_tuser[7] port. No
# existing cell moves. New cells take the sites of fill and decap cells next to their
# fan-in and fan-out, and the changed nets lose their wiring, to be routed with every other
# net held.

set ::clock_tree_built 1
set input $::env(ECO_START)
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set max_fanout 8
set changed_nets {}
set removed_fill {}
set added_cells {}

# Registers by their RTL name
# Synthesis appends the flop type to a register's name, as in u_regs.run$_DFFE_PP0P_, and
# the database escapes the brackets of a bus bit.
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "ECO: no register $name in the database" }
    dict get $::registers $name
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    error "ECO: [$inst getName] drives no net"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
    return $net
}

proc sinks {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { incr count }
    }
    expr {$count + [llength [$net getBTerms]]}
}

proc mark_changed {net} {
    if {[$net getName] ni $::changed_nets} { lappend ::changed_nets [$net getName] }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Taps on existing nets
# A new sink joins one of the nets that carry the signal from its source through buffers
# and inverter pairs, never one that already has eight sinks. Of those it takes the one
# whose driver is nearest for its strength, so that a weak buffer far away does not take
# the new wire.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return buf }
    if {[string match sg13g2_inv_* $master]} { return inv }
    return ""
}

# Nets of a repeater tree with their polarity against its root
proc repeater_tree {root} {
    set nets [list [list $root 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net inverted
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set kind [repeater [$pin getInst]]
            if {$kind eq ""} continue
            lappend nets [list [output_net [$pin getInst]] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
    }
    return $nets
}

proc tap {net place} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set kind [repeater [$driver getInst]]
        if {$kind eq ""} break
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [pin_net [$driver getInst] A]
    }
    set best ""
    foreach item [repeater_tree $net] {
        lassign $item candidate polarity
        if {$polarity != $inverted || [sinks $candidate] >= $::max_fanout} continue
        set driver [$candidate getFirstOutput]
        set strength 1
        if {$driver eq "NULL"} {
            set box [[lindex [$candidate getBTerms] 0] getBBox]
            set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set at [center [$driver getInst]]
            regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] - strength
        }
        set d [expr {[distance $at $place] / $strength}]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    if {$best eq ""} { error "ECO: every net of [$net getName]'s repeater tree has $::max_fanout sinks" }
    puts [format "ECO: tap on %s, its driver %.0f um away for its strength" [$best getName] [expr {$best_distance / 1000.0}]]
    return $best
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        mark_changed [$term getNet]
        $term disconnect
    }
    $term connect $net
    mark_changed $net
}

# Sites
# Rows are listed once with the cells that stand in them. A new cell takes the sites of
# fill and decap cells only, so it lands where placement was legal. A decap cell next to
# logic breaks the kit's Metal1 spacing, so a decap cell that would touch the new cell
# goes too, and fill takes its place after the route.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient] {}]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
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

proc is_decap {inst} { string match sg13g2_decap_* [[$inst getMaster] getName] }
proc is_fill {inst} { expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [is_decap $inst]} }

# Runs of fill and decap cells in a row, as {left right} in database units
proc fill_runs {cells} {
    set runs {}
    set start ""
    set end ""
    set before ""
    foreach cell $cells {
        lassign $cell left right inst
        if {[is_fill $inst] && $start ne "" && $left == $end} {
            set end $right
            continue
        }
        if {$start ne ""} { lappend runs [list $start $end $before] }
        set start ""
        if {[is_fill $inst]} {
            set start $left
            set end $right
        } else {
            set before $inst
        }
    }
    if {$start ne ""} { lappend runs [list $start $end $before] }
    return $runs
}

proc place_cell {inst target} {
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    dict for {y row} $::rows {
        set dy [expr {abs($y + $height / 2 - $ty)}]
        if {$best ne "" && $dy >= $best_distance} continue
        lassign $row - - orient cells
        foreach run [fill_runs $cells] {
            lassign $run left right
            if {$right - $left < $width} continue
            set x [expr {$tx - $width / 2}]
            set x [expr {max($left, min($right - $width, $x))}]
            set x [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
            set d [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $d < $best_distance} {
                set best [list $x $y $orient]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { error "ECO: no free sites for [$inst getName]" }
    lassign $best x y orient

    # fill under the new cell goes, and a decap cell that would touch it
    set row [dict get $::rows $y]
    set kept {}
    foreach cell [lindex $row 3] {
        lassign $cell left right other
        set under [expr {$right > $x && $left < $x + $width}]
        set touching [expr {($right == $x || $left == $x + $width) && [is_decap $other]}]
        if {$under || $touching} {
            lappend ::removed_fill [list [$other getName] [[$other getMaster] getName] $left $y]
            odb::dbInst_destroy $other
            continue
        }
        lappend kept $cell
    }
    lappend kept [list $x [expr {$x + $width}] $inst]
    lset row 3 [lsort -integer -index 0 $kept]
    dict set ::rows $y $row

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: %-44s %-18s at (%.2f, %.2f) um, %.1f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_distance / 1000.0}]]
}

# A new cell with its pins, placed at the middle of what it connects
# Pins are given as {pin net} for inputs, and the output's net is made new. A netlist may
# not give a net and a cell one name, so the net's name ends in _out.
proc add_cell {name master inputs {output ""}} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "ECO: $name could not be made" }
    lappend ::added_cells $name
    set places {}
    foreach {pin net} $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend places [center [$driver getInst]] }
    }
    set xs [lmap p $places { lindex $p 0 }]
    set ys [lmap p $places { lindex $p 1 }]
    set target [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
    if {$output ne ""} { set target $output }
    place_cell $cell $target
    foreach {pin net} $inputs { connect $cell $pin [tap $net [center $cell]] }
    set out [odb::dbNet_create $::block ${name}_out]
    foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal]} { connect $cell [[$pin getMTerm] getName] $out }
    }
    return $out
}

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A new flop is clocked from the leaf of the ungated clk_core tree nearest to where it
# belongs that drives fewer than eight sinks, all of them flops, and is placed among
# those flops. A leaf that feeds clock gates stands higher in the tree and arrives about
# 0.3 ns early. The flop joins the scan chain in front of the nearest flop of a clk_core
# chain. Synchronizer stages are left alone, since their outputs must feed their next
# stage only. Scan enable and reset come from the nets nearby that carry them.
proc register_leaf {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getInst] findITerm SCD] eq "NULL"} { return 0 }
    }
    return 1
}

proc leaf_middle {net} {
    set places [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? [center [$pin getInst]] : [continue]} }]
    set xs [lmap p $places { lindex $p 0 }]
    set ys [lmap p $places { lindex $p 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc add_flop {name target reset_like} {
    set leaf ""
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_clk_core [$net getName]]} continue
        if {[sinks $net] >= $::max_fanout || ![register_leaf $net]} continue
        set d [distance [leaf_middle $net] $target]
        if {$leaf eq "" || $d < $leaf_distance} {
            set leaf $net
            set leaf_distance $d
        }
    }
    if {$leaf eq "" || $leaf_distance > 300000} { error "ECO: no free clk_core leaf within 300 um of $name's place" }

    # the flop stands among the leaf's flops
    set flop [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] $name]
    lappend ::added_cells $name
    place_cell $flop [leaf_middle $leaf]
    set here [center $flop]

    set next ""
    foreach other [dict values $::registers] {
        set d [distance [center $other] $here]
        if {$next ne "" && $d >= $next_distance} continue
        if {[string match *stage* [$other getName]]} continue
        if {[clock_port [$other findITerm CLK]] ne "clk_core"} continue
        set before [next_back [pin_net $other SCD]]
        if {$before eq "" || [string match *stage* [$before getName]]} continue
        if {[clock_port [$before findITerm CLK]] ne "clk_core"} continue
        set next $other
        set next_distance $d
    }
    if {$next eq ""} { error "ECO: no scan neighbour for $name" }
    set scan_in [pin_net $next SCD]
    puts [format "ECO: %s clocked by %s (its flops %.0f um away), scans in from %s, out to %s (%.0f um)" $name [$leaf getName] \
        [expr {$leaf_distance / 1000.0}] [[next_back $scan_in] getName] [$next getName] [expr {$next_distance / 1000.0}]]

    connect $flop CLK $leaf
    connect $flop SCE [tap [pin_net $next SCE] $here]
    connect $flop RESET_B [tap [pin_net $reset_like RESET_B] $here]
    connect $flop SCD $scan_in
    regsub {\$.*$} $name "" register
    set out [odb::dbNet_create $::block $register]
    connect $flop Q $out
    connect $next SCD $out
    return $flop
}

# The flop that feeds a scan input, through buffers, inverters and hold delay cells
proc next_back {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[$cell findITerm SCD] ne "NULL"} { return $cell }
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$cell getMaster] getName]]} { return "" }
        set net [pin_net $cell A]
    }
}

proc middle {args} {
    set xs [lmap net $args { lindex [center [[$net getFirstOutput] getInst]] 0 }]
    set ys [lmap net $args { lindex [center [[$net getFirstOutput] getInst]] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The start: register outputs and the nets into the changed pins
set access_addr {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend access_addr [output_net [register "u_cdc.access_addr\[$bit\]"]]
}
set access_write [output_net [register u_cdc.access_write]]
set access_wdata [output_net [register "u_cdc.access_wdata\[0\]"]]
set request_seen [output_net [register u_cdc.u_request_sync.stage2]]
set acknowledge [output_net [register u_cdc.acknowledge]]
set in_progress [output_net [register u_cdc.in_progress]]
set coef_ack [output_net [register "u_pipe.u_coef_store.access_ack\[2\]"]]
set outstanding [output_net [register u_staging.outstanding]]
set next_word [lmap bit {0 1 2} { output_net [register "u_staging.next_word\[$bit\]"] }]
set owned [lmap bit {0 1} { output_net [register "u_pipe.u_sample_buffer.owned\[$bit\]"] }]
set snap_tvalid [output_net [register u_pipe.u_out_stage.snap_tvalid]]
set taken [output_net [register u_pipe.u_out_stage.taken]]
set read_lag [output_net [register u_pipe.u_out_stage.read_lag]]
set slot_flag [lmap slot {0 1} { output_net [register "u_pipe.u_out_stage.g_slot\[$slot\].flag"] }]

set done_error [register u_cdc.done_error]
set done_rdata [register "u_cdc.done_rdata\[0\]"]
set reply_error [pin_net $done_error D]
set reply_rdata [pin_net $done_rdata D]

# Tag bit 7 on its way to the port
# Repair left buffers and an inverter pair between the slot multiplexer and the port, so
# the bit is taken at the net furthest back from the port that has the port's polarity.
set net [[$block findBTerm "snap_tuser\[7\]"] getNet]
set tag_bit $net
set inverted 0
while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
        break
    }
    set net [pin_net $driver A]
    if {!$inverted} { set tag_bit $net }
}
set tag_sinks [lmap pin [$tag_bit getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
puts "ECO: tag bit 7 leaves [[[$tag_bit getFirstOutput] getInst] getName] on [$tag_bit getName]"

# USER_CTRL decode
# The address decode alone clears the error of an access to 0x00C and lets a read return
# the register, since the reply registers load only on a reply. A write needs the access
# itself: the synchronized request, with no acknowledge up and no coefficient access open.
# A four-input NOR has a weak pull-up, so these are of double strength.
set high_zero [add_cell eco1_address_high sg13g2_nor4_2 [list A [lindex $access_addr 2] B [lindex $access_addr 3] C [lindex $access_addr 4] D [lindex $access_addr 5]]]
set top_zero [add_cell eco1_address_top sg13g2_nor4_2 [list A [lindex $access_addr 6] B [lindex $access_addr 7] C [lindex $access_addr 8] D [lindex $access_addr 9]]]
set address [add_cell eco1_address sg13g2_and4_1 [list A [lindex $access_addr 0] B [lindex $access_addr 1] C $high_zero D $top_zero]]
set free [add_cell eco1_access_free sg13g2_nor2_1 [list A $acknowledge B $in_progress]]
set write [add_cell eco1_write sg13g2_and4_1 [list A $address B $request_seen C $free D $access_write]]

# USER_CTRL
set user_flop [add_flop "u_regs.user_ctrl\$_DFFE_PP0P_" [center [[$write getFirstOutput] getInst]] [register u_regs.run]]
set user_ctrl [pin_net $user_flop Q]
set user_next [add_cell eco1_user_ctrl_next sg13g2_mux2_1 [list A0 $user_ctrl A1 $access_wdata S $write] [center $user_flop]]
connect $user_flop D $user_next

# Reply: no error at 0x00C, and the register on a read
set error [add_cell eco1_reply_error sg13g2_nor2b_1 [list A $address B_N $reply_error] [center $done_error]]
connect $done_error D $error
set not_read [add_cell eco1_not_read sg13g2_nor2_1 [list A $access_write B $coef_ack]]
set read [add_cell eco1_read sg13g2_and3_1 [list A $address B $not_read C $user_ctrl]]
set rdata [add_cell eco1_reply_rdata sg13g2_or2_1 [list A $reply_rdata B $read] [center $done_rdata]]
connect $done_rdata D $rdata

# Idle: no staging read outstanding or under way, both sample slots free, and no beat
# on the port. The inputs lie far apart, so the gates that join them drive long wires.
set staging_idle [add_cell eco1_staging_idle sg13g2_nor4_2 [list A $outstanding B [lindex $next_word 0] C [lindex $next_word 1] D [lindex $next_word 2]]]
set pipe_idle [add_cell eco1_pipe_idle sg13g2_nor3_2 [list A [lindex $owned 0] B [lindex $owned 1] C $snap_tvalid]]
set idle [add_cell eco1_idle sg13g2_and2_1 [list A $staging_idle B $pipe_idle]]

# The copy that the snapshots use, with the slot flops
set copy_flop [add_flop "u_regs.overrun_flag\$_DFFE_PP0P_" [middle {*}$slot_flag] [register u_regs.run]]
set copy [pin_net $copy_flop Q]
set copy_next [add_cell eco1_overrun_flag_next sg13g2_mux2_1 [list A0 $copy A1 $user_ctrl S $idle] [center $copy_flop]]
connect $copy_flop D $copy_next

# snap_tuser[7]: the presented slot's overrun flag in place of tag bit 7
set read_slot [add_cell eco1_read_slot sg13g2_xor2_1 [list A $read_lag B $taken]]
set flag [add_cell eco1_slot_flag sg13g2_mux2_1 [list A0 [lindex $slot_flag 0] A1 [lindex $slot_flag 1] S $read_slot]]
set tuser [add_cell eco1_tuser7 sg13g2_mux2_1 [list A0 $tag_bit A1 $flag S $copy] [center [[$tag_bit getFirstOutput] getInst]]]
foreach pin $tag_sinks {
    connect [$pin getInst] [[$pin getMTerm] getName] $tuser
}

# Long nets
# New pins that lie further from their driver than the plan's longest unbuffered wire are
# fed through buffers along the way, from the driver toward their middle. Existing pins
# keep their nets.
proc repeat_net {net} {
    set reach [expr {int(0.8 * $::max_wire_length * 1000)}]
    set driver [center [[$net getFirstOutput] getInst]]
    set far {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [[$pin getInst] getName] ni $::added_cells} continue
        if {[distance [center [$pin getInst]] $driver] > $reach} { lappend far $pin }
    }
    if {[llength $far] == 0} return
    set xs [lmap pin $far { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $far { lindex [center [$pin getInst]] 1 }]
    set goal [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set count [expr {int(ceil(double([distance $driver $goal]) / $reach)) - 1}]
    set from $net
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        set at [list [expr {int([lindex $driver 0] + $share * ([lindex $goal 0] - [lindex $driver 0]))}] \
                     [expr {int([lindex $driver 1] + $share * ([lindex $goal 1] - [lindex $driver 1]))}]]
        set from [add_cell "[$net getName]_repeater_$index" sg13g2_buf_4 [list A $from] $at]
    }
    foreach pin $far {
        connect [$pin getInst] [[$pin getMTerm] getName] $from
    }
}

foreach name $changed_nets {
    set net [$block findNet $name]
    if {[string match clknet_* $name] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    repeat_net $net
}

# Drive strength
# A new cell whose estimated output slew reaches 60% of the plan's limit takes the next
# size up, placed again near where it stood, or a buffer beside it if it is the largest of
# its kind. One cell changes at a time, and the estimate is made again after each. The
# routed slews came out up to 1.7 times the estimate on the first trials.
proc output_slew {cell} {
    set slew 0
    foreach pin [$cell getITerms] {
        if {![$pin isOutputSignal]} continue
        set name "[$cell getName]/[[$pin getMTerm] getName]"
        set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
    }
    return $slew
}

proc unplace {cell} {
    set y [[$cell getBBox] yMin]
    set row [dict get $::rows $y]
    lset row 3 [lsearch -all -inline -not -index 2 [lindex $row 3] $cell]
    dict set ::rows $y $row
}

set resized 1
while {$resized} {
    set resized 0
    estimate_parasitics -placement
    foreach name $added_cells {
        set cell [$block findInst $name]
        set master [[$cell getMaster] getName]
        set slew [output_slew $cell]
        if {$slew < 0.6 * $max_transition} continue
        if {![regexp {^(.*)_(\d+)$} $master - base size]} continue
        set bigger [$db findMaster ${base}_[expr {2 * $size}]]
        if {$bigger eq "NULL"} {
            # the largest of its kind gets a buffer beside it, which takes its sinks
            set out [output_net $cell]
            set loads [lmap pin [$out getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            set buffered [add_cell ${name}_buffer sg13g2_buf_4 [list A $out] [center $cell]]
            foreach pin $loads { connect [$pin getInst] [[$pin getMTerm] getName] $buffered }
            puts [format "ECO: %s (%s), the largest of its kind, is buffered at an estimated slew of %.3f ns" $name $master $slew]
            set resized 1
            break
        }
        set place [center $cell]
        unplace $cell
        $cell swapMaster $bigger
        puts [format "ECO: %s goes from %s to %s at an estimated slew of %.3f ns" $name $master [$bigger getName] $slew]
        place_cell $cell $place
        set resized 1
        break
    }
}

# Chains after the ECO, traced from each scan input through buffers, inverters and hold
# delay cells
proc next_in_chain {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            if {![$pin isInputSignal]} continue
            set cell [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SCD"} { return $cell }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$cell getMaster] getName]]} { lappend nets [output_net $cell] }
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
        set flop [next_in_chain [pin_net $flop Q]]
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
    puts $record [format "added %s %s %.2f %.2f" $name [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $record "removed_fill [llength $removed_fill]"
foreach item $removed_fill {
    lassign $item name master x y
    puts $record [format "removed_fill %s %s %.2f %.2f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $record "changed_nets [llength $changed_nets]"
close $record

set listing [open $build/eco_nets.txt w]
foreach name $changed_nets { puts $listing $name }
close $listing

# Pins of the new cells, which the router must reach through held wiring, each with half
# a micron around it for the access via
set listing [open $build/eco_cells.txt w]
foreach name $added_cells {
    foreach pin [[$block findInst $name] getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set box [$pin getBBox]
        puts $listing "$name/[[$pin getMTerm] getName] [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] \
            [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]"
    }
}
close $listing
puts "ECO: [llength $added_cells] cells added, [llength $removed_fill] fill and decap cells taken out, [llength $changed_nets] nets to route"

write_db $build/eco_edit.odb
write_def $build/eco_edit.def
