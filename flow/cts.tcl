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
# Each macro that the level's list names leaves the branch that the tree builder gave it.
# A buffer of its own, placed at the driver of a higher tree net, feeds it from there, so
# that the macro's long wire loads only that buffer and the tree's other sinks keep their
# arrivals. The lowest net of the common tree (one with other loads) that gives the listed
# offset before the mean arrival at the macro's read registers is taken, to keep the branch
# below the split short. Arrivals are
# late ones at the slow corner.
set macro_branch_buffer sg13g2_buf_16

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

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
    error "[$inst getName] has no input"
}

# Nets from the macro's clock pin up to the root, each with the arrival at its driver
proc tree_nets {pin} {
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    set nets {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        lappend nets [list $net [get_property [get_pins [$driver getName]] arrival_max_rise] [$driver getInst]]
        set net [[input_term [$driver getInst]] getNet]
    }
    return $nets
}

# Buffers that drive nothing any more go, up to the net that still has loads
proc remove_dead_branch {net} {
    while {[llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set upper [[input_term $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upper
    }
}

if {[llength $::macro_clock_offsets]} { estimate_parasitics -placement }
set macro_report [list [format "%-46s %7s %9s %7s %7s %7s  %s" macro target registers before after offset split]]
set branches 0
foreach {pattern offset} $::macro_clock_offsets {
    set macros [get_cells -quiet $pattern]
    if {![llength $macros]} { error "no macro matches $pattern" }
    foreach inst $macros {
        set name [get_full_name $inst]
        set pin [clock_pin $name]
        lassign [read_register_arrival $name] registers count
        set before [get_property [get_pins $pin] arrival_max_rise]
        set target [expr {$registers - $offset}]
        set term [[ord::get_db_block] findITerm $pin]
        set after $before
        set split ""
        foreach entry [tree_nets $pin] {
            lassign $entry net arrival driver
            if {$arrival > $target || [llength [$net getITerms]] < 3} continue
            set old [$term getNet]
            $term disconnect
            $term connect $net
            remove_dead_branch $old
            set box [$driver getBBox]
            set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            incr branches
            insert_buffer -buffer_cell $macro_branch_buffer -load_pins [get_pins $pin] -location $location \
                -buffer_name macro_clock_$branches -net_name macro_clock_$branches
            estimate_parasitics -placement
            set after [get_property [get_pins $pin] arrival_max_rise]
            set split [$net getName]
            puts [format "macro clock: %s from %s (%.3f ns) arrives at %.3f ns" $name $split $arrival $after]
            if {$registers - $after >= $offset} break
        }
        if {$registers - $after < $offset} { error "no tree net of $name arrives $offset ns before its $count read registers" }
        lappend macro_report [format "%-46s %7.3f %9.3f %7.3f %7.3f %7.3f  %s" $name $offset $registers $before $after \
            [expr {$registers - $after}] $split]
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
