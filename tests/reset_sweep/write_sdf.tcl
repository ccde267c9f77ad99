# Cell delays of the APB side at the slow corner, for the reset sweep

# The arcs from a flop's reset pin to its output are left untimed by default, and the SDF
# would give them no delay. The sweep turns on exactly such an arc, core_ready falling
# through the reset pins of its synchronizer, so they are timed here.
set sta_preset_clear_arcs_enabled 1

read_lef -tech $::env(SWEEP_TECH_LEF)
read_lef $::env(SWEEP_CELL_LEF)
read_liberty $::env(SWEEP_LIBERTY)
read_verilog $::env(SWEEP_NETLIST)
link_design vaa_apb_side

# No parasitics are read, so wires have no delay and the clocks are ideal
write_sdf -divider . -digits 4 -no_timestamp $::env(SWEEP_SDF)
