# Scan insertion: flops are swapped for their scan twins after the floorplan and
# stitched into eight chains by location after a first global placement.

set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        set twin [[ord::get_db] findMaster [dict get $::scan_twins $master]]
        set name [$inst getName]
        set nets {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getMTerm] getName] [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SCE] connect $scan_enable
        incr count
    }
    puts "Scan: $count flops swapped for scan flops"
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
    error "clock of [[$pin getInst] getName] reaches no port"
}

# Snake through bands of the given height, alternating direction from band to band
proc snake {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / ($band * 1000))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set core {}
    set apb {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        switch [clock_port [$inst findITerm CLK]] {
            clk_core { lappend core $inst }
            pclk { lappend apb $inst }
            default { error "scan flop [$inst getName] has no known clock" }
        }
    }

    # Chain 0 takes the pclk domain. The core's flops are cut into seven strips of equal
    # count from west to east, and each strip is walked in bands 40 um high.
    set chains [list [snake $apb 40]]
    set by_x [lmap item [lsort -integer -index 0 [lmap flop $core { list [lindex [$flop getLocation] 0] $flop }]] { lindex $item 1 }]
    for {set strip 0} {$strip < 7} {incr strip} {
        set first [expr {$strip * [llength $by_x] / 7}]
        set last [expr {($strip + 1) * [llength $by_x] / 7 - 1}]
        lappend chains [snake [lrange $by_x $first $last] 40]
    }

    set index 0
    foreach chain $chains {
        # A chain may not end on the first stage of a synchronizer, whose output must
        # feed its second stage alone.
        if {[string match *stage1* [[lindex $chain end] getName]]} {
            set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $previous
        }
        foreach flop $chain {
            [$flop findITerm SCD] connect $previous
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $previous
            }
        }

        # scan_out leaves its tie cell for the chain's last flop
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[$tied getFirstOutput] getInst]
            odb::dbNet_destroy $tied
        }
        $scan_out connect $previous

        puts "Scan: chain $index holds [llength $chain] flops"
        incr index
    }
}
