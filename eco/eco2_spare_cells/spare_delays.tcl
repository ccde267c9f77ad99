# Clock insertion delay of each spare flop at one corner, with only that corner loaded

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_LEVEL_SETTINGS)

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
          RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
          RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(FLOW_BUILD)/[dict get {slow final.spef fast final_fast.spef} $corner]
set ::clock_tree_built 1
read_sdc $::func_sdc

# Late rising arrival of the clock at each spare flop
set output [open $::env(SPARE_DELAYS) w]
set count 0
foreach pin [get_pins -quiet spare_*/CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { error "no clock arrives at [get_full_name $pin]" }
    puts $output [format "%s %.3f" [file dirname [get_full_name $pin]] $arrival]
    incr count
}
close $output
if {!$count} { error "no spare flop found" }
puts "Spare: clock insertion delay of $count spare flops at the $corner corner"
