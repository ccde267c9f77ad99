# Layout settings of vaa140, clk_core at 140 MHz

set func_sdc constraints/vaa140_func.sdc
set shift_sdc constraints/vaa140_shift.sdc

# Slew and wire length plan
# 7% of the period, and the wire that a sg13g2_buf_1 drives within that transition
# (the 140 MHz grade, Slews and long wires)
set max_transition 0.5
set max_wire_length 400

# Designed early clock of the cube banks, in ns before their read registers' mean
# arrival. The staging and matrix SRAMs keep the common tree.
set macro_clock_offsets {
    RM_IHPSG13_1P_512x64_c2_bm_bist 0.6
}
