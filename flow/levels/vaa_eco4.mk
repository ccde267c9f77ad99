# vaa_eco4, ECO 4 on the routed database of vaa_eco3: the core-ready synchronizer as a plain
# two-flop synchronizer of the core's reset, in metal alone
include flow/levels/vaa.mk
ECO := eco4_core_ready_sync
ECO_PATCH_DIR := eco/eco1_overrun_flag
ECO_PATCH_DIRS := eco/eco1_overrun_flag eco/eco3_core_ready eco/eco4_core_ready_sync
ECO_GRADE := vaa
ECO_BASE := vaa_eco3
ECO_START := build/vaa_eco3/flow/final.odb
ECO_REPAIR := no
ECO_SYNTH_EDIT := eco/eco4_core_ready_sync/synth_edit.tcl
ECO_EDIT_FILES := build/vaa_eco3/flow/spares.txt
LEVEL_BUILD := build/vaa_eco4
VIEW_TEXT_DIR := views/vaa_eco4
LEVEL_VIEW_TEXT := spares.txt
LEVEL_CHECKS := check-spare selftest-spare check-reset-domain selftest-reset-domain \
                check-reset-sweep selftest-reset-sweep
SPARE_USED = --used $$(awk '$$1 == "changed_pin" { print $$2 }' build/vaa_eco3/flow/eco_edit.txt \
                 $(FLOW_DIR)/eco_edit.txt | sort -u)

# The sign-off's bench is that of ECO 3. Its self-test runs the test of ECO 3 on the RTL
# without the patches of ECO 3 and 4. The reset checks fail on the form of ECO 3.
ECO_BENCH_RUNS := backpressure:1 backpressure:2 backpressure_flag:2 backpressure_flag:3 \
                  backpressure_flag:4 backpressure_flag:5 backpressure_flag:6
ECO_SELFTEST_REVERSE := eco/eco4_core_ready_sync/rtl.patch eco/eco3_core_ready/rtl.patch
ECO_SELFTEST_RUN := apb_reset_in_core_reset:1
ECO_SELFTEST_SAYS := apb_reset_in_core_reset seed 1 *plain *FAIL
RESET_DOMAIN_SELFTEST_NETLIST = build/vaa_eco3/flow/final.v
SWEEP_SELFTEST_RTL_DIR = build/vaa_eco3/source/rtl

# Own checks and equivalence read the routed netlist and layout of the ECO, and its patched
# RTL. The chain counts are those that the edit traced.
CHECK_LAYOUT = $(FLOW_DIR)/final.def
CLOCK_SELFTEST_LAYOUT = build/flow/placed.def
CHECK_NETLISTS = $(SYNTH_DIR)/vaa_top.v $(FLOW_DIR)/final.v
FLOORPLAN_RTL = $(ECO_SOURCE)/rtl/vaa_top.sv
SCAN_NETLIST = $(FLOW_DIR)/final.v
SCAN_LAYOUT = $(FLOW_DIR)/final.def
SCAN_LOG = $(FLOW_DIR)/eco_edit.log
XPROP_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
XPROP_RTL = $(FLOW_DIR)/final.v
XPROP_PARAMETERS = -GCHECK_SCAN_OUT=0
EQUIVALENCE_STAGE = $(FLOW_DIR)/final.def
EQUIVALENCE_NETLIST = $(FLOW_DIR)/final.v
EQUIVALENCE_SELFTEST_NETLIST = build/vaa_eco3/flow/final.v
