# Timing summary of a stage, one line per clock, check and corner

# Worst slack, total negative slack and failing count of one clock's endpoints
proc clock_slacks {check corner clock} {
    with_output_to_variable ends {
        report_checks -path_delay $check -corner $corner -path_group $clock \
            -group_path_count 100000 -format end
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $ends "\n"] {
        if {![regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

proc write_stage_summary {stage} {
    set summary {}
    foreach clock {clk_core pclk} {
        foreach {check corner} {max slow min slow min fast} {
            lassign [clock_slacks $check $corner $clock] worst total failing
            set name [expr {$check eq "max" ? "setup" : "hold"}]
            lappend summary [format "%-8s %-5s %-4s worst %8.3f ns  total %9.3f ns  failing %5d" \
                $clock $name $corner $worst $total $failing]
        }
    }
    with_output_to_variable area { report_design_area }
    lappend summary [string trim $area]
    set file [open $::build/${stage}_timing.txt w]
    puts $file [join $summary "\n"]
    close $file
    puts [join $summary "\n"]

    report_checks -path_delay max -corner slow -group_path_count 20 \
        -fields {slew capacitance fanout} > $::build/${stage}_setup_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 \
        -fields {slew capacitance fanout} > $::build/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::build/${stage}_limits.rpt
}
