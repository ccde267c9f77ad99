# vaa140_eco1, ECO 1 on the routed database of vaa140
include flow/levels/vaa140.mk
ECO := eco1_overrun_flag
ECO_GRADE := vaa140
ECO_START := $(LEVEL_BUILD)/flow/final.odb
LEVEL_BUILD := build/vaa140_eco1
VIEW_TEXT_DIR := views/vaa140_eco1

# Own checks and equivalence read the routed netlist and layout of the ECO, and its patched RTL.
# The chain counts are those that the edit traced.
CHECK_LAYOUT = $(FLOW_DIR)/final.def
CLOCK_SELFTEST_LAYOUT = $(dir $(ECO_START))placed.def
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
EQUIVALENCE_SELFTEST_NETLIST = $(dir $(ECO_START))final.v
