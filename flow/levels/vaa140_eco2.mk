# vaa140_eco2, ECO 2 on the routed database of vaa140_eco1: spare cells, with ECO 1's patched RTL
include flow/levels/vaa140.mk
ECO := eco2_spare_cells
ECO_PATCH_DIR := eco/eco1_overrun_flag
ECO_GRADE := vaa140
ECO_BASE := vaa140_eco1
ECO_START := build/vaa140_eco1/flow/final.odb
ECO_FINISH := eco/eco2_spare_cells/finish.tcl
ECO_REPAIR := no
ECO_EDIT_FILES := eco/eco2_spare_cells/kept_wiring.py flow/eco_route.py
ECO_STUBS = $(FLOW_DIR)/eco_stubs.txt
LEVEL_BUILD := build/vaa140_eco2
VIEW_TEXT_DIR := views/vaa140_eco2
LEVEL_VIEW_TEXT := spares.txt
LEVEL_CHECKS := check-spare selftest-spare

# Own checks and equivalence read the routed netlist and layout of the ECO, and ECO 1's
# patched RTL. The chain counts are those that the edit traced.
CHECK_LAYOUT = $(FLOW_DIR)/final.def
CLOCK_SELFTEST_LAYOUT = build/vaa140/flow/placed.def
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
EQUIVALENCE_SELFTEST_NETLIST = build/vaa140/flow/final.v
