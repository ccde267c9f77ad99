# Layout settings of vaa140, clk_core at 140 MHz

set func_sdc constraints/vaa140_func.sdc
set shift_sdc constraints/vaa140_shift.sdc

# Slew and wire length plan
# 7% of the period, and the wire that a sg13g2_buf_1 drives within that transition
# (the 140 MHz grade, Slews and long wires)
set max_transition 0.5
set max_wire_length 400

# Area that timing repair may spend for each percent of the period. The block has room,
# and the ECO stage must reach its setup margin for the fill on the long staging wires.
set repair_area_per_period 20

# Designed early clock of SRAMs, by instance, in ns before their read registers' mean
# arrival. Each offset is sized from the slacks of the macro's read and of its inputs
# (the 140 MHz grade, Bank clock offset). The staging SRAM keeps the common tree.
set macro_clock_offsets {
    g_bank*.u_bank.u_sram.u_macro 0.6
    u_pipe.u_coef_store.*.u_macro 0.4
}
