# Parasitics of a routed layout, in a session of its own
# The layout is read afresh from its DEF, so that every layer and cut keeps the technology
# LEF's resistance, whatever the wire model of the earlier stages set in the database.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(EXTRACT_DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Capacitance scale per corner
# The sign-off's extraction reads every capacitance 12% above the rule file's at the slow
# corner and 12% below it at the fast one (C_UNIT of 1.12 and 0.88 PF in its SPEF), so
# ours does the same, and the flow's slack bounds the sign-off's at both corners.
proc scale_capacitance {spef scale} {
    exec sed -i "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef
    if {[catch {exec grep -m 1 -x "\\*C_UNIT $scale PF" $spef}]} {
        error "$spef: no C_UNIT line to scale"
    }
}
file copy -force $::env(EXTRACT_SPEF) $::env(EXTRACT_FAST_SPEF)
scale_capacitance $::env(EXTRACT_SPEF) 1.12
scale_capacitance $::env(EXTRACT_FAST_SPEF) 0.88
