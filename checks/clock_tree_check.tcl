# Clock tree insertion delay and skew at the slow corner, as doc/floorplan.rst defines them
# Run by openroad with CLOCK_DEF, CLOCK_SPEF (empty for none) and FLOW_HOME set.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
foreach lib {sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $platform/lib/${lib}_slow_1p08V_125C.lib
}
read_def $::env(CLOCK_DEF)
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
}

# Functional clocks, propagated through the tree
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Bars: clock, longest insertion delay, largest skew (ns)
set bars {
    clk_core 2.55 0.43
    pclk     6.00 1.00
}

set failures 0
foreach {clock insertion_bar skew_bar} $bars {
    set report [file join [pwd] [pid].$clock.latency]
    report_clock_latency -clock $clock > $report
    set file [open $report]
    set text [read $file]
    close $file
    file delete $report
    set latency_lines [regexp -all -inline -line {^\s+([0-9.]+)\s+([0-9.]+) latency$} $text]
    set skew_lines [regexp -all -inline -line {^\s+([0-9.]+) skew$} $text]
    if {[llength $latency_lines] < 3 || [llength $skew_lines] < 2} {
        puts "clock $clock: FAIL, no latency report to read"
        incr failures
        continue
    }
    set insertion [lindex $latency_lines 2]
    set skew [lindex $skew_lines 1]
    set verdict pass
    if {$insertion > $insertion_bar || $skew > $skew_bar} {
        set verdict FAIL
        incr failures
    }
    puts [format "clock %s: %s, insertion %.3f ns (at most %.2f), skew %.3f ns (at most %.2f)" \
        $clock $verdict $insertion $insertion_bar $skew $skew_bar]
}

if {$failures} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
