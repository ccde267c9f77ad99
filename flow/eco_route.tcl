# ECO route of the changed nets, in a scratch design that holds every other net

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $::env(ECO_ROUTE_REPORTS)
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Scratch design
# The router moves regular wires of other nets, fixed or not, but leaves special wiring where it
# stands, so every net but the changed ones is special in this DEF. Making them special in a
# session read from the routed .odb crashes the router.
read_def $::env(ECO_ROUTE_INPUT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Layer capacity, as in the main flow
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global and detailed route
global_route -congestion_report_file $reports/eco_route_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_route_antennas.rpt
write_def $::env(ECO_ROUTE_OUTPUT)

# Violations on the routed nets
# Held wires of non-default-rule nets lie under blockages that keep the rule's spacing, and the
# router reports each of them as a short with its blockage. Those name no regular net, and the
# router cannot move either shape, so only violations that name a regular net count.
set block [ord::get_db_block]
set stream [open $reports/eco_route_drc.rpt]
set entries [regexp -all -inline {violation type:[^\n]*\n[^\n]*} [read $stream]]
close $stream
set violations [detailed_route_num_drvs]
if {[llength $entries] != $violations} {
    error "$reports/eco_route_drc.rpt lists [llength $entries] violations, the router $violations"
}

# A branch of a held net (NET__stub) reaches the driver's pin, on which the held net's own
# via stands too. The router takes them for two nets, but the splice makes them one, so a
# violation between a net and its branch alone is counted apart, and the sign-off's DRC
# judges the result.
set routed 0
set branches 0
foreach entry $entries {
    set regular [expr {![string match "*srcs:*" $entry]}]
    set names [lmap name [regexp -all -inline {net:\S+} $entry] { string range $name 4 end }]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} { set regular 1 }
    }
    set own [lsort -unique [lmap name $names { regsub {__stub$} $name "" }]]
    if {$regular && [llength $names] > 1 && [llength $own] == 1 && [$block findNet [lindex $own 0]] ne "NULL"} {
        incr branches
        continue
    }
    incr routed $regular
}
set held [expr {$violations - $routed - $branches}]
puts "ECO route: $routed violations on routed nets, $held between held wires and their blockages,\
    $branches between a held net and its own branch"
if {$routed > 0} {
    error "ECO route left $routed violations on routed nets, listed in $reports/eco_route_drc.rpt"
}
