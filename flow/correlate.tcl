# Endpoint slacks of the routed block under several parasitics files, one corner a session
# Writes one line per endpoint: check, endpoint, then the slack under each file in turn.

set corner $::env(CORRELATE_CORNER)
set check $::env(CORRELATE_CHECK)
set count $::env(CORRELATE_COUNT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_LEVEL_SETTINGS)

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
define_corners $corner
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
read_db $::env(CORRELATE_DB)
set ::clock_tree_built 1
read_sdc $::func_sdc

# Each entry is a SPEF file, or "placement" or "global_routing" for the flow's estimates.
# Endpoints are the worst of the first entry; the others give their slacks at those pins.
# CORRELATE_WIRE_MODEL may name another wire model to compare with.
if {[info exists ::env(CORRELATE_WIRE_MODEL)]} {
    source $::env(CORRELATE_WIRE_MODEL)
} else {
    source flow/wire_model.tcl
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc load_parasitics {entry} {
    switch -- $entry {
        placement { estimate_parasitics -placement }
        global_routing {
            global_route
            estimate_parasitics -global_routing
        }
        default { read_spef $entry }
    }
}

set files $::env(CORRELATE_SPEF)
load_parasitics [lindex $files 0]
set order {}
foreach path [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend order [get_full_name [$path pin]]
}
set order [lrange $order 0 [expr {$count - 1}]]
set property [dict get {max slack_max min slack_min} $check]

proc endpoint_object {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return $port }
    return [get_pins $name]
}

foreach spef $files {
    if {$spef ne [lindex $files 0]} { load_parasitics $spef }
    foreach endpoint $order {
        dict set slack($endpoint) $spef [format %.3f [get_property [endpoint_object $endpoint] $property]]
    }
}

set output [open $::env(CORRELATE_OUT) w]
foreach endpoint [lrange $order 0 [expr {$count - 1}]] {
    set line [list $check $endpoint]
    foreach spef $files {
        if {[dict exists $slack($endpoint) $spef]} {
            lappend line [dict get $slack($endpoint) $spef]
        } else {
            lappend line -
        }
    }
    puts $output [join $line \t]
}
close $output

# Worst difference from the first entry, each way
foreach spef [lrange $files 1 end] {
    set optimistic 0.0
    set pessimistic 0.0
    foreach endpoint $order {
        set difference [expr {[dict get $slack($endpoint) $spef] - [dict get $slack($endpoint) [lindex $files 0]]}]
        set optimistic [expr {max($optimistic, $difference)}]
        set pessimistic [expr {min($pessimistic, $difference)}]
    }
    puts [format "correlation %s %s %s: %d endpoints, most optimistic %+.3f ns, most pessimistic %+.3f ns" \
        $corner $check [file tail $spef] [llength $order] $optimistic $pessimistic]
}
