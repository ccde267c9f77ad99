# Placement: port buffers, scan chains, global and detailed placement, and the checks
# that stop the flow

set input $::env(FLOW_BUILD)/floorplan.odb
source flow/setup.tcl
source flow/scan.tcl

# First placement, to order the scan chains by location
set density 0.55
global_placement -density $density
stitch_scan_chains

# Port buffers, once the chains reach their ports
buffer_ports

# Case analysis keeps repair off the nets of scan_en and test_mode, which reach every
# flop, clock gate and SRAM. Both are freed until the buffer trees are in, and the
# constraints are read again before any report.
unset_case_analysis [get_ports {scan_en test_mode}]

# Timing-driven placement with the chains in place
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
repair_design -max_wire_length $::max_wire_length
detailed_placement
check_placement -verbose
read_sdc $::func_sdc
estimate_parasitics -placement

write_def $build/placed.def
write_verilog $build/placed.v

# Checks
# Each one stops make, so that a broken constraint, macro or supply never reaches the
# later stages. The constraints file itself cannot name a missing object (setup.tcl).
set faults {}

# The timer lists endpoints that only a set_max_delay bounds, such as the first stage of
# a reset synchronizer, so each one listed is looked up before it counts.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set unchecked {}
foreach line [split $setup_report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} continue
    set endpoint [get_pins -quiet $line]
    if {![llength $endpoint]} { set endpoint [get_ports -quiet $line] }
    if {[llength $endpoint]} {
        with_output_to_variable path { report_checks -path_delay max -to $endpoint -format end }
        if {[regexp {\(MET\)|\(VIOLATED\)} $path]} continue
    }
    lappend unchecked $line
}
if {[llength $unchecked]} {
    puts $setup_report
    lappend faults "constraints leave [llength $unchecked] endpoints, clocks or loops unchecked, such as [lrange $unchecked 0 4]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend faults "macro $name is off the 5 nm grid" }
    if {[$macro getOrient] ni {R0 MX}} { lappend faults "macro $name is turned to [$macro getOrient]" }
    foreach other [$block getInsts] {
        if {$other eq $macro || ![$other isBlock]} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
            && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

set unplaced 0
set floating {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {$unplaced} { lappend faults "$unplaced cells are not placed" }
if {[llength $floating]} {
    lappend faults "[llength $floating] supply pins are on no net, such as [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/placed_$net.grid.rpt} message]} {
        lappend faults "supply $net is not connected throughout: $message"
    }
}

# Reports
with_output_to_variable area_report { report_design_area }
report_checks -path_delay max -group_path_count 5 -format end > $build/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/placed_paths.rpt

# Worst slack and total negative slack of each clock at the slow corner, and the worst
# endpoint of each unit
set summary {}
foreach clock {clk_core pclk} {
    with_output_to_variable ends {
        report_checks -path_delay max -corner slow -path_group $clock -group_path_count 100000 -format end
    }
    set worst ""
    set total 0.0
    array unset unit_worst
    foreach line [split $ends "\n"] {
        if {![regexp {^(\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
        set unit vaa_top
        set path {}
        foreach part [lrange [split [lindex [split $endpoint /] 0] .] 0 end-1] {
            lappend path $part
            set unit [join $path .]
            if {[string match u_* $part] && $part ne "u_pipe"} break
        }
        if {![info exists unit_worst($unit)] || $slack < [lindex $unit_worst($unit) 0]} {
            set unit_worst($unit) [list $slack $endpoint]
        }
    }
    lappend summary [format "%-8s worst %8.3f ns  total negative %10.3f ns" $clock $worst $total]
    foreach unit [lsort [array names unit_worst]] {
        lappend summary [format "    %-24s %8.3f  %s" $unit {*}$unit_worst($unit)]
    }
}
lappend summary [string trim $area_report]
set report [open $build/placed_timing.txt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

if {[llength $faults]} {
    foreach fault $faults { puts "Placement check failed: $fault" }
    error "[llength $faults] placement checks failed"
}
puts "Placement checks passed"

write_db $build/placed.odb
