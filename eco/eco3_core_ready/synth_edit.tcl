# ECO 3 on an ECO 2 level's synthesized netlist: the change of edit.tcl, made on the netlist
# that the sign-off's equivalence compares with the routed one
#
# A new synthesis of the patched RTL rebuilds parts of the pipeline's multipliers, which
# the routed netlist keeps as the release's synthesis made them, and their equivalence
# stays undecided. So the ECO's netlist is the ECO 2 level's synthesis with the same
# change: the synchronizer's flops reset by the core's reset, the first one's data tied
# high, and their readers behind an inverter.

set ::clock_tree_built 1
set input $::env(ECO_START)
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Registers by their RTL name
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "ECO: no register $name in the netlist" }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
    return $net
}

proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return buf }
    if {[string match sg13g2_inv_* $master]} { return inv }
    return ""
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} { $term disconnect }
    $term connect $net
    puts [format "ECO: %s/%s from %s to %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc add_cell {name master} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "ECO: $name could not be made" }
    return $cell
}

# The core's reset, where it leaves its buffers and inverters toward a register's reset pin
set core_reset [pin_net [register u_regs.run] RESET_B]
set inverted 0
while {1} {
    set driver [$core_reset getFirstOutput]
    if {$driver eq "NULL" || [repeater [$driver getInst]] eq ""} break
    if {[repeater [$driver getInst]] eq "inv"} { set inverted [expr {!$inverted}] }
    set core_reset [pin_net [$driver getInst] A]
}
if {$inverted} { error "ECO: the core's reset reaches u_regs.run inverted" }
puts "ECO: core reset [$core_reset getName]"

set stage1 [register u_core_ready_sync.stage1]
set stage2 [register u_core_ready_sync.stage2]

# Readers of the synchronizer's output
set output [pin_net $stage2 Q]
set readers {}
foreach pin [$output getITerms] {
    if {![$pin isInputSignal]} continue
    if {[repeater [$pin getInst]] ne ""} { error "ECO: [[$pin getInst] getName] buffers the synchronizer's output" }
    lappend readers $pin
}

# The edit
set tie_high [add_cell eco3_tie_high sg13g2_tiehi]
set high [odb::dbNet_create $block eco3_tie_high_out]
connect $tie_high L_HI $high
connect $stage1 D $high
connect $stage1 RESET_B $core_reset
connect $stage2 RESET_B $core_reset
set inverter [add_cell eco3_core_ready_inverter sg13g2_inv_2]
connect $inverter A $output
set not_ready [odb::dbNet_create $block eco3_core_not_ready]
connect $inverter Y $not_ready
foreach pin $readers {
    connect [$pin getInst] [[$pin getMTerm] getName] $not_ready
}

write_verilog $::env(ECO_SYNTH_OUTPUT)
