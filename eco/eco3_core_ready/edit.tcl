# ECO 3 on an ECO 2 level's routed database: the core-ready synchronizer cleared by the
# core's reset, in metal alone
#
# The synchronizer's two flops stay where they are and keep their clock and scan pins. The
# core's reset takes over their reset pins from the APB reset, the first one's data is tied
# high, and a spare inverter turns their output back into the "core in reset" level that
# the APB slave's gates read. No cell is added, moved or resized.

set ::clock_tree_built 1
set input $::env(ECO_START)
source flow/setup.tcl

set block [ord::get_db_block]
set max_fanout 8
set changed_nets {}
set changed_pins {}

# Registers by their RTL name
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

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc middle {insts} {
    set xs [lmap inst $insts { lindex [center $inst] 0 }]
    set ys [lmap inst $insts { lindex [center $inst] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc mark_changed {net} {
    if {[$net getName] ni $::changed_nets} { lappend ::changed_nets [$net getName] }
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        mark_changed $old
        $term disconnect
    }
    $term connect $net
    mark_changed $net
    lappend ::changed_pins [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    puts [format "ECO: %s/%s from %s to %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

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

# The core's reset
# The flops join the net of the core's reset tree, in the polarity of a register's reset
# pin, whose driver is nearest for its strength and that has room for both of them.
set reset_pin [pin_net [register u_regs.run] RESET_B]
set root $reset_pin
set inverted 0
while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} break
    set kind [repeater [$driver getInst]]
    if {$kind eq ""} break
    if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
    set root [pin_net [$driver getInst] A]
}

set stage1 [register u_core_ready_sync.stage1]
set stage2 [register u_core_ready_sync.stage2]
set flops_at [middle [list $stage1 $stage2]]
set core_reset ""
foreach item [repeater_tree $root] {
    lassign $item candidate polarity
    if {$polarity != $inverted || [sinks $candidate] > $max_fanout - 2} continue
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    set strength 1
    regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] - strength
    set d [expr {[distance [center [$driver getInst]] $flops_at] / $strength}]
    if {$core_reset eq "" || $d < $reset_distance} {
        set core_reset $candidate
        set reset_distance $d
    }
}
if {$core_reset eq ""} { error "ECO: no net of the core's reset tree has room for two more sinks" }
puts [format "ECO: core reset from %s, its driver %.0f um away for its strength" [$core_reset getName] \
    [expr {$reset_distance / 1000.0}]]

# The old output's readers
# The flops now hold "core ready", where they held its inverse. Every reader of their output
# tree but the scan chain takes the inverse from a spare inverter, fed from the net that
# holds most of them.
set readers {}
set reader_nets {}
foreach item [repeater_tree [pin_net $stage2 Q]] {
    lassign $item net polarity
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set cell [$pin getInst]
        if {[repeater $cell] ne "" || [[$pin getMTerm] getName] in {SCD SCE}} continue
        if {$polarity} { error "ECO: [$cell getName] reads the synchronizer through an inverter" }
        lappend readers $pin
        dict incr reader_nets [$net getName]
    }
}
if {[llength $readers] == 0} { error "ECO: nothing reads the core-ready synchronizer" }
set feed ""
dict for {name count} $reader_nets {
    if {$feed eq "" || $count > [dict get $reader_nets $feed]} { set feed $name }
}
set feed [$block findNet $feed]

# Spare cells
# The nearest free spare inverter and the nearest tie-high cell with room for one more sink.
proc nearest_spare {pattern place check} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![{*}$check $inst]} continue
        set d [distance [center $inst] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "ECO: no spare cell $pattern is free" }
    puts [format "ECO: %s (%s), %.0f um away" [$best getName] [[$best getMaster] getName] [expr {$best_distance / 1000.0}]]
    return $best
}

proc tied_input {inst} {
    set net [[$inst findITerm A] getNet]
    expr {$net ne "NULL" && [string match spare_*_tielo_*_out [$net getName]]}
}

proc tie_room {inst} {
    set net [output_net $inst]
    expr {[sinks $net] < $::max_fanout}
}

set inverter [nearest_spare spare_c*_inv_* [middle [lmap pin $readers { $pin getInst }]] tied_input]
set tie_high [nearest_spare spare_c*_tiehi_* [center $stage1] tie_room]

# The edit
connect $stage1 D [output_net $tie_high]
connect $stage1 RESET_B $core_reset
connect $stage2 RESET_B $core_reset
connect $inverter A $feed
set not_ready [odb::dbNet_create $block eco3_core_not_ready]
connect $inverter Y $not_ready
foreach pin $readers {
    connect [$pin getInst] [[$pin getMTerm] getName] $not_ready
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

# The changed nets lose their wiring. A net that now has no sink, such as the old data
# net of the first flop, keeps its driver but gets no new wiring.
set unloaded {}
foreach name $changed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[sinks $net] == 0} { lappend unloaded $name }
}
set routed_nets [lmap name $changed_nets { expr {$name in $unloaded ? [continue] : $name} }]
global_connect
check_placement -verbose

# Record of the edit
set record [open $build/eco_edit.txt w]
puts $record "added 0"
puts $record "removed_fill 0"
puts $record "changed_pins [llength $changed_pins]"
foreach item $changed_pins { puts $record "changed_pin [join $item]" }
puts $record "changed_nets [llength $changed_nets]"
foreach name $unloaded { puts $record "unloaded_net $name" }
close $record

# Spare list: that of the start, less the cells that the edit used. A tie cell stays, since
# it still ties the spare inputs of its cluster.
set used [list [$inverter getName]]
set source [open [file dirname $input]/spares.txt]
set listing [open $build/spares.txt w]
while {[gets $source line] >= 0} {
    if {[lindex $line 0] ni $used} { puts $listing $line }
}
close $source
close $listing

set listing [open $build/eco_nets.txt w]
foreach name $routed_nets { puts $listing $name }
close $listing

# Pins that changed nets, which the router must reach through held wiring, each with half a
# micron around it for the access via
set listing [open $build/eco_cells.txt w]
foreach item $changed_pins {
    lassign $item name pin
    set box [[[$block findInst $name] findITerm $pin] getBBox]
    puts $listing "$name/$pin [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] \
        [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]"
}
close $listing
puts "ECO: [llength $changed_pins] pins moved to other nets, [llength $routed_nets] nets to route, [llength $unloaded] left without sinks"

write_db $build/eco_edit.odb
write_def $build/eco_edit.def
