# Clock tree insertion delay and skew at the slow corner, as the specification defines them
# (Clocks, resets and modes)
# Run by openroad with CLOCK_DEF, CLOCK_SPEF (empty for none), CLOCK_PERIOD (clk_core, ns),
# CLOCK_SETTINGS (the level's layout settings) and FLOW_HOME set.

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

# Designed early clocks of the level, by macro master
source $::env(CLOCK_SETTINGS)

# Functional clocks, propagated through the tree
set periods [list clk_core $::env(CLOCK_PERIOD) pclk 20.0]
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Bars as shares of the period: insertion 30%, skew 5%
set insertion_share 0.30
set skew_share 0.05

# A macro with a designed early clock must lead its read registers by the level's offset or
# by up to 0.5 ns more. The offset is a minimum, because the read path out of the macro is
# planned on it. The tree stage feeds the macro from the lowest tree net that arrives early
# enough, so up to two tree stages (about 0.2 ns each) can come on top, and the routed
# wires move it by a few tenths more. What the offset gains beyond its design comes off the
# setup of the macro's inputs and the hold of its read registers, about 1.05 times over. At
# the sign-off of vaa140 in release 1.2 the least of these were +3.888 ns (input setup,
# slow) and +1.657 ns (read hold, fast), so 0.5 ns more leaves over 1.1 ns on both. The
# inputs' hold gains with the offset. It is sized by hold repair on the built tree
# (+0.074 ns at the fast corner at least) and judged by the sign-off's timing.
set offset_margin 0.5

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

# Mean late clock arrival at the registers that the macro's outputs reach
proc read_registers {inst} {
    set total 0.0
    set count 0
    foreach end [get_fanout -from [get_pins -quiet [get_full_name $inst]/A_DOUT*] -endpoints_only] {
        set register [get_cells -quiet [file dirname [get_full_name $end]]]
        if {![llength $register] || [set pin [clock_pin $register]] eq ""} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} { return {} }
    list [expr {$total / $count}] $count
}

# Macros with a designed early clock, by clock pin
set failures 0
set early_macros {}
foreach {pattern offset} $::macro_clock_offsets {
    set insts [get_cells -quiet $pattern]
    if {![llength $insts]} {
        puts "clock macros: FAIL, no instance matches $pattern, which the level gives an early clock"
        incr failures
    }
    foreach inst $insts {
        set pin [clock_pin $inst]
        if {$pin eq ""} {
            puts "clock macros: FAIL, [get_full_name $inst] has no clock pin"
            incr failures
            continue
        }
        dict set early_macros [get_full_name $pin] [list $inst $offset]
    }
}

dict for {clock period} $periods {
    set insertion_bar [expr {$insertion_share * $period}]
    set skew_bar [expr {$skew_share * $period}]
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

    # Sinks of the clock, and the designed macros among them
    set sinks [all_registers -clock $clock -clock_pins]
    set designed {}
    if {[dict size $early_macros]} {
        foreach sink $sinks {
            set name [get_full_name $sink]
            if {[dict exists $early_macros $name]} {
                dict set designed $name [dict get $early_macros $name]
                dict unset early_macros $name
            }
        }
    }

    # Spare flops of a spare-cell ECO, which no path reaches and whose insertion delays the
    # spare list states for the fix that will use one
    set spares {}
    foreach sink $sinks {
        if {[string match spare_* [get_full_name $sink]]} { lappend spares [get_full_name $sink] }
    }

    # The skew leaves out the designed macros and the spare flops, and the insertion the spare
    # flops. A macro's offset is no skew, and a spare flop is timed by the fix that uses it,
    # with the insertion delay that the spare list gives. The read of the latencies by query
    # must agree with the report over every sink first.
    set skew_note ""
    set insertion_note ""
    if {[dict size $designed] || [llength $spares]} {
        set late -1e9
        set early 1e9
        set kept_late -1e9
        set kept_early 1e9
        set spare_late -1e9
        set spare_early 1e9
        set functional_late -1e9
        foreach sink $sinks {
            set max [get_property $sink arrival_max_rise]
            set min [get_property $sink arrival_min_rise]
            set late [expr {max($late, $max)}]
            set early [expr {min($early, $min)}]
            if {[get_full_name $sink] in $spares} {
                set spare_late [expr {max($spare_late, $max)}]
                set spare_early [expr {min($spare_early, $min)}]
                continue
            }
            set functional_late [expr {max($functional_late, $max)}]
            if {![dict exists $designed [get_full_name $sink]]} {
                set kept_late [expr {max($kept_late, $max)}]
                set kept_early [expr {min($kept_early, $min)}]
            }
        }
        if {abs($late - $insertion) > 0.006 || abs(($late - $early) - $skew) > 0.006} {
            puts [format "clock %s: FAIL, the sinks' latencies (%.3f ns, skew %.3f ns) disagree with the report" \
                $clock $late [expr {$late - $early}]]
            incr failures
            continue
        }
        set skew [expr {$kept_late - $kept_early}]
        if {[llength $spares]} { set insertion $functional_late }
        set left_out {}
        if {[dict size $designed]} { lappend left_out "[dict size $designed] macros of designed offset" }
        if {[llength $spares]} { lappend left_out "[llength $spares] spare flops" }
        set skew_note " without [join $left_out { and }]"
        if {[llength $spares]} { set insertion_note " without spare flops" }
        if {[llength $spares]} {
            puts [format "clock %s: %d spare flops arrive from %.3f to %.3f ns" $clock [llength $spares] $spare_early $spare_late]
        }
    }

    set verdict pass
    if {$insertion > $insertion_bar || $skew > $skew_bar} {
        set verdict FAIL
        incr failures
    }
    puts [format "clock %s: %s, insertion%s %.3f ns (at most %.3f), skew%s %.3f ns (at most %.3f)" \
        $clock $verdict $insertion_note $insertion $insertion_bar $skew_note $skew $skew_bar]

    # Offset of each designed macro against its read registers
    dict for {name entry} $designed {
        lassign $entry inst offset
        set macro [get_full_name $inst]
        set registers [read_registers $inst]
        if {![llength $registers]} {
            puts "clock $clock macro $macro: FAIL, its outputs reach no register"
            incr failures
            continue
        }
        lassign $registers mean count
        set measured [expr {$mean - [get_property [get_pins $name] arrival_max_rise]}]
        set high [expr {$offset + $offset_margin}]
        set verdict pass
        if {$measured < $offset - 0.0005 || $measured > $high + 0.0005} {
            set verdict FAIL
            incr failures
        }
        puts [format "clock %s macro %s: %s, offset %.3f ns before its %d read registers (designed %.3f, at most %.3f)" \
            $clock $macro $verdict $measured $count $offset $high]
    }
}

dict for {name entry} $early_macros {
    puts "clock macros: FAIL, $name is a sink of no clock"
    incr failures
}

if {$failures} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
