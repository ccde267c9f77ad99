# ECO 4 on an ECO 3 level's routed database: the core-ready synchronizer as a plain two-flop
# synchronizer of the core's reset, in metal alone
#
# ECO 3 clears both flops with the core's reset and ties the first one's data high. Here the
# same nets trade places: the core's reset net moves to the first flop's data pin, and the
# tie-high net to both reset pins. No cell is added, moved or resized, and the inverter of
# ECO 3 still turns the output into the "core in reset" level that the APB slave reads.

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

# The nets of ECO 3
set stage1 [register u_core_ready_sync.stage1]
set stage2 [register u_core_ready_sync.stage2]
set core_reset [pin_net $stage1 RESET_B]
if {[pin_net $stage2 RESET_B] ne $core_reset} { error "ECO: the synchronizer's flops have different resets" }
set tie_high [pin_net $stage1 D]
set tie_driver [$tie_high getFirstOutput]
if {$tie_driver eq "NULL" || ![string match sg13g2_tiehi [[[$tie_driver getInst] getMaster] getName]]} {
    error "ECO: the first flop's data is not tied high"
}
if {[sinks $tie_high] + 1 > $max_fanout} { error "ECO: [$tie_high getName] has no room for two more sinks" }
puts "ECO: core reset [$core_reset getName], tie-high [$tie_high getName] of [[$tie_driver getInst] getName]"

# The edit
connect $stage1 D $core_reset
connect $stage1 RESET_B $tie_high
connect $stage2 RESET_B $tie_high

# Chains after the ECO, traced from each scan input through buffers, inverters and hold
# delay cells
proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    error "ECO: [$inst getName] drives no net"
}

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
puts $record "added 0"
puts $record "removed_fill 0"
puts $record "changed_pins [llength $changed_pins]"
foreach item $changed_pins { puts $record "changed_pin [join $item]" }
puts $record "changed_nets [llength $changed_nets]"
close $record

# The spare list is that of the start, since the tie cell still ties its cluster's inputs
file copy -force [file dirname $input]/spares.txt $build/spares.txt

set listing [open $build/eco_nets.txt w]
foreach name $changed_nets { puts $listing $name }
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
puts "ECO: [llength $changed_pins] pins moved to other nets, [llength $changed_nets] nets to route"

write_db $build/eco_edit.odb
write_def $build/eco_edit.def
