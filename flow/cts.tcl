# Clock trees, timing repair at both corners and legal placement

set input $::env(FLOW_BUILD)/placed.odb
source flow/setup.tcl
source flow/report.tcl

# Trees
# The cells' fanout limit of 8 holds for clock nets too, so a leaf cluster takes eight
# sinks at most. The skew bound keeps the port registers near the mean arrival that the
# port budgets count from.
set_max_fanout 8 [current_design]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::func_sdc

# Designed early clock of the macros
# Each macro of a master in the level's list leaves the branch that the tree builder gave it
# and hangs on the tree net whose arrival lies the listed offset or more before the mean
# arrival at its read registers. The lowest such net is taken, so that the macro's own
# delay below the split is its wire alone. Arrivals are late ones at the slow corner.
proc clock_pin {inst} {
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        if {[get_property $pin is_register_clock]} { return [get_full_name $pin] }
    }
    error "$inst has no clock pin"
}

proc read_register_arrival {inst} {
    set ends [get_fanout -from [get_pins -quiet $inst/A_DOUT*] -endpoints_only]
    set total 0.0
    set count 0
    foreach end $ends {
        set register [get_property $end full_name]
        set clock [clock_pin [file dirname $register]]
        set total [expr {$total + [get_property [get_pins $clock] arrival_max_rise]}]
        incr count
    }
    if {!$count} { error "$inst reaches no read register" }
    list [expr {$total / $count}] $count
}

# Nets from the macro's clock pin up to the root, each with the arrival at its driver
proc tree_nets {pin} {
    set block [ord::get_db_block]
    set net [[$block findITerm $pin] getNet]
    set nets {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set output [get_pins [$driver getName]]
        lappend nets [list $net [get_property $output arrival_max_rise] [$driver getInst]]
        set input [lindex [lmap pin_term [[$driver getInst] getITerms] {
            expr {[$pin_term isInputSignal] ? $pin_term : [continue]}
        }] 0]
        set net [$input getNet]
    }
    return $nets
}

if {[llength $::macro_clock_offsets]} { estimate_parasitics -placement }
set macro_report [list [format "%-42s %8s %8s %8s %8s %8s" macro target registers before after offset]]
foreach {master offset} $::macro_clock_offsets {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
        set name [get_full_name $inst]
        set pin [clock_pin $name]
        lassign [read_register_arrival $name] registers count
        set before [get_property [get_pins $pin] arrival_max_rise]
        set target [expr {$registers - $offset}]
        # Move the pin up the tree until the offset holds with the macro's own wire and load,
        # then take out the buffers that drove only the macro
        set term [[ord::get_db_block] findITerm $pin]
        set after $before
        foreach entry [tree_nets $pin] {
            lassign $entry net arrival
            if {$arrival > $target} continue
            set old [$term getNet]
            $term disconnect
            $term connect $net
            while {$old ne $net && [llength [$old getITerms]] == 1} {
                set driver [[$old getFirstOutput] getInst]
                set input [lindex [lmap pin_term [$driver getITerms] { expr {[$pin_term isInputSignal] ? $pin_term : [continue]} }] 0]
                set upper [$input getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
                set old $upper
            }
            estimate_parasitics -placement
            set after [get_property [get_pins $pin] arrival_max_rise]
            if {$registers - $after >= $offset} break
        }
        if {$registers - $after < $offset} { error "no tree net of $name arrives $offset ns before its $count read registers" }
        lappend macro_report [format "%-42s %8.3f %8.3f %8.3f %8.3f %8.3f" $name $offset $registers $before $after \
            [expr {$registers - $after}]]
    }
}
set file [open $build/cts_macro_clocks.rpt w]
puts $file [join $macro_report "\n"]
close $file
puts [join $macro_report "\n"]

# The scan enable is left free so that hold is repaired on the shift paths too. It has no
# input delay in this mode, so no path starts from it.
unset_case_analysis [get_ports scan_en]

# Repair at both corners
# Hold into the SRAMs needs a margin, because their slow-corner hold on address and data
# is larger than at the fast corner.
estimate_parasitics -placement
repair_design -max_wire_length $::max_wire_length
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $build/cts_skew.rpt
write_stage_summary cts

write_db $build/cts.odb
