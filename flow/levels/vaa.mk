# vaa, clk_core at 117.5 MHz
LEVEL_BUILD := build
FUNC_SDC := constraints/vaa_func.sdc constraints/vaa_common.sdc
SHIFT_SDC := constraints/vaa_shift.sdc constraints/vaa_common.sdc
LEVEL_SETTINGS := flow/levels/vaa.tcl
VIEW_TEXT_DIR := views
CORE_PERIOD_NS := 8.51
FLOW_THREADS := 8
# The flow's extraction puts a few input setup paths up to 39 ps ahead of the sign-off's
MODEL_GUARD_BAND := 0.05
