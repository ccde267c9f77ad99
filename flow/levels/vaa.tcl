# Layout settings of vaa, clk_core at 117.5 MHz

set func_sdc constraints/vaa_func.sdc
set shift_sdc constraints/vaa_shift.sdc

# Slew and wire length plan
# Signal transitions stay within 0.6 ns and no wire runs more than 500 um unbuffered,
# as derived in the floorplan document. Repair reads both.
set max_transition 0.6
set max_wire_length 500

# Every SRAM is clocked with its read registers
set macro_clock_offsets {}
