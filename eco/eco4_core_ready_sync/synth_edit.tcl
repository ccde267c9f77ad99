# ECO 4 on an ECO 3 level's synthesized netlist: the change of edit.tcl, made on the netlist
# that the sign-off's equivalence compares with the routed one
#
# The core's reset net moves from the synchronizer's reset pins to the first flop's data
# pin, and the tie-high net of ECO 3 from that data pin to both reset pins.

set ::clock_tree_built 1
set input $::env(ECO_START)
source flow/setup.tcl

set block [ord::get_db_block]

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

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} { $term disconnect }
    $term connect $net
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

# The edit
connect $stage1 D $core_reset
connect $stage1 RESET_B $tie_high
connect $stage2 RESET_B $tie_high

write_verilog $::env(ECO_SYNTH_OUTPUT)
