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

# Capacitance scale
# The sign-off's extraction reads every capacitance 12% above the rule file's (its SPEF
# has a C_UNIT of 1.12 PF), so ours does the same, and the flow's slack bounds the sign-off's.
set spef $::env(EXTRACT_SPEF)
exec sed -i {0,/^\*C_UNIT 1 PF$/s//*C_UNIT 1.12 PF/} $spef
if {[catch {exec grep -m 1 -x {\*C_UNIT 1.12 PF} $spef}]} {
    error "$spef: no C_UNIT line to scale"
}
