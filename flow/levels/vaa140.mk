# vaa140, clk_core at 140 MHz
LEVEL_BUILD := build/vaa140
FUNC_SDC := constraints/vaa140_func.sdc constraints/vaa140_common.sdc
SHIFT_SDC := constraints/vaa140_shift.sdc constraints/vaa140_common.sdc
LEVEL_SETTINGS := flow/levels/vaa140.tcl
VIEW_TEXT_DIR := views/vaa140
CORE_PERIOD_NS := 7.14
FLOW_THREADS := 8
# The flow's extraction puts a few input setup paths up to 51 ps ahead of the sign-off's
MODEL_GUARD_BAND := 0.06
