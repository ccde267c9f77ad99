# Timing of the final block with and without the metal fill, on parasitics extracted from
# the routed DEF and from its copy with the fill added as VSS wiring

set ::clock_tree_built 1
set input $::env(FLOW_BUILD)/final.odb
source flow/setup.tcl

set work $::env(FILL_TIMING_DIR)
set output $::env(FILL_TIMING_OUTPUT)
# Recovery and removal checks of the resets form the asynchronous group
set groups {clk_core pclk asynchronous}
set checks {max slow max fast min slow min fast}

# Slack of every endpoint, keyed by path group and pin
proc endpoint_slacks {check corner} {
    set slacks {}
    foreach group $::groups {
        with_output_to_variable ends {
            report_checks -path_delay $check -corner $corner -path_group $group \
                -group_path_count 100000 -format end -digits 3
        }
        foreach line [split $ends "\n"] {
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
                dict set slacks [list $group $pin] $slack
            }
        }
    }
    if {[dict size $slacks] == 0} { error "no $check endpoints at the $corner corner" }
    return $slacks
}

proc all_slacks {} {
    set result {}
    foreach {check corner} $::checks {
        dict set result "$check $corner" [endpoint_slacks $check $corner]
    }
    return $result
}

proc worst {slacks group} {
    set found ""
    dict for {key slack} $slacks {
        if {[lindex $key 0] ne $group} continue
        if {$found eq "" || $slack < $found} { set found $slack }
    }
    if {$found eq ""} { error "no endpoint in $group" }
    return $found
}

# Net capacitance of a SPEF in pF, keyed by net name
proc net_capacitance {spef} {
    set unit [exec grep -m 1 {^\*C_UNIT } $spef]
    if {![regexp {^\*C_UNIT ([0-9.]+) PF$} $unit -> scale]} { error "$spef: C_UNIT line '$unit'" }
    set names {}
    foreach line [split [exec grep -E {^\*[0-9]+ } $spef] "\n"] {
        if {![regexp {^(\S+) (\S+)$} $line -> index name]} { error "$spef: name line '$line'" }
        dict set names $index $name
    }
    set result {}
    foreach line [split [exec grep {^\*D_NET } $spef] "\n"] {
        if {![regexp {^\*D_NET (\S+) ([0-9.eE+-]+)$} $line -> net total]} {
            error "$spef: D_NET line '$line'"
        }
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        dict set result $net [expr {$total * $scale}]
    }
    if {[dict size $result] == 0} { error "$spef: no nets" }
    return $result
}

# Wire capacitance of the signal nets at the slow corner, ground and coupling
set routed_cap [net_capacitance $work/routed.spef]
set filled_cap [net_capacitance $work/filled.spef]
if {[lsort [dict keys $routed_cap]] ne [lsort [dict keys $filled_cap]]} {
    error "the two extractions hold other nets"
}
set routed_total 0.0
set filled_total 0.0
set ratios {}
dict for {net cap} $routed_cap {
    set filled [dict get $filled_cap $net]
    set routed_total [expr {$routed_total + $cap}]
    set filled_total [expr {$filled_total + $filled}]
    if {$cap > 0} { lappend ratios [expr {$filled / $cap - 1}] }
}
if {$filled_total <= $routed_total} {
    error [format "the extraction does not see the fill: %.3f pF without, %.3f pF with" \
        $routed_total $filled_total]
}
set ratios [lsort -real $ratios]
set median [lindex $ratios [expr {[llength $ratios] / 2}]]
set high [lindex $ratios [expr {int([llength $ratios] * 0.95)}]]

# Both ways
read_spef -corner slow $work/routed.spef
read_spef -corner fast $work/routed_fast.spef
set before [all_slacks]

read_spef -corner slow $work/filled.spef
read_spef -corner fast $work/filled_fast.spef
set after [all_slacks]
report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 10 -digits 3 \
    -fields {slew capacitance fanout} > $work/filled_setup_paths.rpt
report_checks -path_delay min -corner fast -path_group clk_core -group_path_count 10 -digits 3 \
    -fields {slew capacitance fanout} > $work/filled_hold_paths.rpt

# A second read_spef must replace the parasitics of the first, or the comparison is void
read_spef -corner slow $work/routed.spef
read_spef -corner fast $work/routed_fast.spef
if {[endpoint_slacks max slow] ne [dict get $before "max slow"]} {
    error "reading the routed parasitics again does not restore the routed timing"
}
foreach {check corner} $checks {
    if {[lsort [dict keys [dict get $before "$check $corner"]]] ne [lsort [dict keys [dict get $after "$check $corner"]]]} {
        error "the $check endpoints at the $corner corner differ with fill"
    }
}

set lines {}
lappend lines "Metal fill (Metal1 to Metal5, TopMetal1) taken as grounded metal, which is pessimistic\
    because the real fill floats. Level $::env(FILL_TIMING_LEVEL), final database, slack in ns"
lappend lines ""
lappend lines [format "%-12s %-8s %-4s %9s %9s %8s" group check corner "no fill" "fill" change]
set misses {}
foreach group $groups {
    set names [expr {$group eq "asynchronous" ? {recovery removal} : {setup hold}}]
    foreach {check corner} $checks {
        set without [worst [dict get $before "$check $corner"] $group]
        set with [worst [dict get $after "$check $corner"] $group]
        set name [lindex $names [expr {$check eq "max" ? 0 : 1}]]
        if {$with < 0} { lappend misses [format "%s %s %s %.3f ns" $group $name $corner $with] }
        lappend lines [format "%-12s %-8s %-4s %9.3f %9.3f %+8.3f" $group $name $corner \
            $without $with [expr {$with - $without}]]
    }
}

lappend lines ""
lappend lines [format "Wire capacitance at the slow corner, summed over %d nets: %.2f pF without fill, %.2f pF with (%+.1f%%)" \
    [dict size $routed_cap] $routed_total $filled_total [expr {100 * ($filled_total / $routed_total - 1)}]]
lappend lines [format "Wire capacitance change per net: median %+.1f%%, 95th percentile %+.1f%%, largest %+.1f%%" \
    [expr {100 * $median}] [expr {100 * $high}] [expr {100 * [lindex $ratios end]}]]

# Worst setup endpoints with fill
set ends {}
dict for {key slack} [dict get $after "max slow"] {
    if {[lindex $key 0] eq "asynchronous"} continue
    lappend ends [list $slack $key]
}
lappend lines ""
lappend lines "The 20 worst setup endpoints with fill, slow corner"
lappend lines [format "%-8s %-60s %9s %9s %8s" clock endpoint "no fill" "fill" change]
foreach item [lrange [lsort -real -index 0 $ends] 0 19] {
    lassign $item slack key
    lassign $key clock pin
    set without [dict get $before "max slow" $key]
    lappend lines [format "%-8s %-60s %9.3f %9.3f %+8.3f" $clock $pin $without $slack [expr {$slack - $without}]]
}

# Largest setup loss of any endpoint
set loss ""
dict for {key slack} [dict get $after "max slow"] {
    if {[lindex $key 0] eq "asynchronous"} continue
    set change [expr {$slack - [dict get $before "max slow" $key]}]
    if {$loss eq "" || $change < [lindex $loss 0]} { set loss [list $change $key $slack] }
}
lassign $loss change key slack
lappend lines ""
lappend lines [format "Largest setup loss, slow corner: %+.3f ns at %s %s (%.3f ns with fill)" \
    $change {*}$key $slack]

# Verdict: every slack must stay positive with the fill
lappend lines ""
if {[llength $misses]} {
    lappend lines "FILL TIMING FAIL: [join $misses {, }]"
} else {
    lappend lines "FILL TIMING PASS: every group keeps a positive slack with the fill"
}

set file [open $output w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
