# Wire model of the placement and global-route estimates
# The values follow the sign-off's extraction of the routed block (run 010 in runs/): the
# kit's rule file with the technology LEF's resistances, and capacitance read 12% high at
# the slow corner and 12% low at the fast one. Wires are 0.44 ohm/um on Metal2 to Metal5
# and a cut is 20 ohm. A placement estimate has no vias, so its resistance carries the
# routed block's 0.09 cuts per um.
foreach {wire_corner wire_scale} {slow 1.0 fast 0.786} {
    if {[sta::find_corner $wire_corner] eq "NULL"} continue
    foreach {wire_layer wire_capacitance} {Metal2 0.155e-3 Metal3 0.165e-3 Metal4 0.160e-3 Metal5 0.165e-3} {
        set_layer_rc -corner $wire_corner -layer $wire_layer -resistance 0.44e-3 \
            -capacitance [expr {$wire_capacitance * $wire_scale}]
    }
    foreach {wire_via wire_resistance} {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3} {
        set_layer_rc -corner $wire_corner -via $wire_via -resistance $wire_resistance
    }
    set_wire_rc -corner $wire_corner -signal -resistance 2.2e-3 -capacitance [expr {0.162e-3 * $wire_scale}]
    set_wire_rc -corner $wire_corner -clock -resistance 2.2e-3 -capacitance [expr {0.162e-3 * $wire_scale}]
}
