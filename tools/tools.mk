# Tools of the flow and their command lines, included by the top-level Makefile
# Synthesis is gatesyn, layout is laypnr and equivalence is eqcheck. Every step runs
# on eight threads at most.

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Versions go into the content keys, so that a new tool reruns its stages
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis: output folder, constraints, RTL sources
SYNTHESIS = gatesyn tools/synth.tcl

# Layout stages: one OpenROAD Tcl script each, with the settings that only laypnr knows
# The thread count is fixed for a run, so that a stage repeats exactly.
FLOW_THREADS ?= 8
LAYOUT_SETTINGS := tools/layout_settings.tcl
LAYOUT = FLOW_THREADS=$(FLOW_THREADS) FLOW_LEVEL_SETTINGS=$(LEVEL_SETTINGS) FLOW_TOOL_SETTINGS=$(LAYOUT_SETTINGS) laypnr -exit -no_splash -threads $(FLOW_THREADS)

# Equivalence of the placed netlist with the RTL, or of an ECO level's routed netlist with
# its patched RTL
# The reference is the RTL without scan_out, whose chains the RTL lacks, and the
# checker wants its inputs in real folders one level below where it runs.
EQUIVALENCE_DIR = $(FLOW_DIR)/equivalence
EQUIVALENCE_STAGE ?= $(FLOW_DIR)/placed.odb
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/placed.v

$(SYNTH_DIR)/reference.v: $(SYNTH_DIR)/vaa_top.v
	gatesyn ref --top vaa_top --lib $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --lib $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --remove-port scan_out --findings $(SYNTH_DIR)/reference.findings --threads 8 \
	    -o $@ $(RTL)

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_STAGE) $(SYNTH_DIR)/reference.v tools/eqcheck/vaa.yaml
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIVALENCE_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	python3 tools/eqcheck/drop_scan_out.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/placed.v
	sed 's|@PLATFORM@|$(PLATFORM)|g' tools/eqcheck/vaa.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))" && eqcheck --config job.yaml
	touch $@

# Self-test of an ECO level's equivalence: the routed netlist of a level without its
# change (EQUIVALENCE_SELFTEST_NETLIST) must differ from the patched RTL
EQUIVALENCE_SELFTEST_DIR = $(FLOW_DIR)/equivalence_selftest

.PHONY: selftest-equivalence
selftest-equivalence: $(SYNTH_DIR)/reference.v
	rm -rf $(EQUIVALENCE_SELFTEST_DIR) && mkdir -p $(EQUIVALENCE_SELFTEST_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIVALENCE_SELFTEST_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_SELFTEST_DIR)/in/stages
	python3 tools/eqcheck/drop_scan_out.py $(EQUIVALENCE_SELFTEST_NETLIST) $(EQUIVALENCE_SELFTEST_DIR)/in/placed.v
	sed 's|@PLATFORM@|$(PLATFORM)|g' tools/eqcheck/vaa.yaml > $(EQUIVALENCE_SELFTEST_DIR)/job.yaml
	$(call expect_failure,equivalence,(cd "$$(realpath $(EQUIVALENCE_SELFTEST_DIR))" && eqcheck --config job.yaml),Verdict: NOT-EQUIVALENT)
