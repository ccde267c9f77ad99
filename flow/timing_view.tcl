# Liberty view of the routed block at one corner
# Each corner gets a session of its own, because with both loaded the fast view takes
# the slow corner's clock-to-output times.

set corner $::env(VIEW_CORNER)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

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
read_db $build/final.odb
read_spef $build/[dict get {slow final.spef fast final_fast.spef} $corner]

# The corner's hand-off SDC without its driving cells, which would count into every arc
read_sdc $::env(VIEW_SDC)

# Both resets are asynchronous and reach the logic through the synchronizers inside the
# block, so no clock relates to them outside. A false path takes their arcs out of the
# model, over the 4 ns bound of the inner wires, and the pins keep their capacitance. The
# tool ignores set_disable_timing on ports here.
set_false_path -from [get_ports {rst_core_n presetn}]

write_timing_model -library_name vaa_top_$corner $::env(VIEW_OUTPUT)
