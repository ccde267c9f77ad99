# Build of the vaa block, from synthesis to the routed GDS, its views and sign-off
#
# The block is built in two speed grades from the same RTL and scripts, vaa at 117.5 MHz and
# vaa140 at 140 MHz. LEVEL picks one, and flow/levels/ holds what differs between them.
# vaa_eco1 and vaa140_eco1 are ECO 1 on each grade's routed database: its RTL, model and
# testbench changes are patches in eco/, applied to a copy in the level's build folder.
# vaa_eco2 and vaa140_eco2 are ECO 2, spare cells added to the routed database of each ECO 1
# level, with ECO 1's patches and no change of function. vaa_eco3 and vaa140_eco3 are ECO 3,
# a metal-only change of each ECO 2 level's routed database, with the patches of ECO 1 and 3.
# vaa_eco4 and vaa140_eco4 are ECO 4, a metal-only change of each ECO 3 level's routed
# database, with the patches of ECO 1, 3 and 4.
#
# A stage reruns only when the content of its inputs changes. Each stage has a key file
# that holds a checksum of its inputs and of the tool versions, and the key is rewritten
# only when that checksum changes, so a rebuilt netlist that comes out the same leaves
# the later stages alone.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

GRADES := vaa vaa140
ECO1_LEVELS := vaa_eco1 vaa140_eco1
ECO2_LEVELS := vaa_eco2 vaa140_eco2
ECO3_LEVELS := vaa_eco3 vaa140_eco3
ECO4_LEVELS := vaa_eco4 vaa140_eco4
ECO_LEVELS := $(ECO1_LEVELS) $(ECO2_LEVELS) $(ECO3_LEVELS) $(ECO4_LEVELS)
LEVELS := $(GRADES) $(ECO_LEVELS)
LEVEL ?= vaa
include flow/levels/$(LEVEL).mk

BUILD := $(LEVEL_BUILD)
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
VIEW_DIR := $(BUILD)/views
CHECK_DIR := $(BUILD)/checks
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_DIR := build/signoff/$(LEVEL)
RTL := $(sort $(wildcard rtl/*.sv))
ifdef ECO
ECO_DIR := eco/$(ECO)
ECO_PATCH_DIR ?= $(ECO_DIR)
ECO_PATCH_DIRS ?= $(ECO_PATCH_DIR)
ECO_BASE ?= $(ECO_GRADE)
ECO_FINISH ?= flow/eco_finish.tcl
ECO_SOURCE := $(BUILD)/source
RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
endif
LAYOUT_SETUP = flow/setup.tcl flow/wire_model.tcl $(LEVEL_SETTINGS) $(LAYOUT_SETTINGS)
PYTHON_EXE ?= python3

include tools/tools.mk

.PHONY: synth floorplan place cts global_route route eco final views signoff equivalence pictures force

synth: $(SYNTH_DIR)/vaa_top.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final_filled.gds $(FLOW_DIR)/final.spef $(FLOW_DIR)/final_timing.txt
equivalence: $(EQUIVALENCE_DIR)/passed
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/placed.png $(FLOW_DIR)/final.png

# Content keys
define content_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A metal-only ECO's netlist for the equivalence is the synthesis of the level it starts
# from, with the same change made by a script (ECO_SYNTH_EDIT) and that synthesis's stages
ifdef ECO_SYNTH_EDIT
ECO_SYNTH_BASE := build/$(ECO_BASE)/synth

$(SYNTH_DIR)/inputs.key: $(ECO_SYNTH_BASE)/vaa_top.v $(RTL) force
	$(call content_key,$(ECO_SYNTH_BASE)/vaa_top.v $(RTL) $(FUNC_SDC) $(LAYOUT_SETUP) $(ECO_SYNTH_EDIT))

$(ECO_SYNTH_BASE)/vaa_top.v:
	$(MAKE) LEVEL=$(ECO_BASE) synth
else
$(SYNTH_DIR)/inputs.key: $(RTL) force
	$(call content_key,$(RTL) $(FUNC_SDC) tools/synth.tcl)
endif

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/vaa_top.v force
	$(call content_key,$(SYNTH_DIR)/vaa_top.v $(FUNC_SDC) $(LAYOUT_SETUP) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/vaa.pins)

$(FLOW_DIR)/place.key: $(FLOW_DIR)/floorplan.odb force
	$(call content_key,$(FLOW_DIR)/floorplan.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/place.tcl flow/scan.tcl)

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/placed.odb force
	$(call content_key,$(FLOW_DIR)/placed.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/cts.tcl flow/report.tcl)

$(FLOW_DIR)/global_route.key: $(FLOW_DIR)/cts.odb force
	$(call content_key,$(FLOW_DIR)/cts.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/global_route.tcl flow/report.tcl)

ifndef ECO
$(FLOW_DIR)/route.key: $(FLOW_DIR)/global_route.odb force
	$(call content_key,$(FLOW_DIR)/global_route.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/route.tcl flow/fill_cells.tcl)
endif

$(FLOW_DIR)/route_extract.key: $(FLOW_DIR)/route.odb force
	$(call content_key,$(FLOW_DIR)/route.def flow/extract.tcl)

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/route.spef force
	$(call content_key,$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef $(FLOW_DIR)/route_fast.spef $(FUNC_SDC) $(LAYOUT_SETUP) flow/eco.tcl flow/fill_cells.tcl flow/report.tcl)

$(FLOW_DIR)/final.key: $(FLOW_DIR)/eco.odb force
	$(call content_key,$(FLOW_DIR)/eco.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/final.tcl)

$(FLOW_DIR)/final_extract.key: $(FLOW_DIR)/final.def force
	$(call content_key,$(FLOW_DIR)/final.def flow/extract.tcl)

$(FLOW_DIR)/final_timing.key: $(FLOW_DIR)/final.spef force
	$(call content_key,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_DIR)/final_fast.spef $(FUNC_SDC) $(LAYOUT_SETUP) flow/final_timing.tcl flow/report.tcl)

$(FLOW_DIR)/gds.key: $(FLOW_DIR)/final.def force
	$(call content_key,$(FLOW_DIR)/final.def flow/stream.py)

$(FLOW_DIR)/fill.key: $(FLOW_DIR)/final.gds force
	$(call content_key,$(FLOW_DIR)/final.gds flow/fill.py)

# Stages
ifdef ECO_SYNTH_EDIT
$(SYNTH_DIR)/vaa_top.v: $(SYNTH_DIR)/inputs.key
	rm -rf $(SYNTH_DIR)/stages
	cp -r $(ECO_SYNTH_BASE)/stages $(SYNTH_DIR)/stages
	ECO_START=$(ECO_SYNTH_BASE)/vaa_top.v ECO_SYNTH_OUTPUT=$@ FLOW_BUILD=$(SYNTH_DIR) \
	    $(LAYOUT) $(ECO_SYNTH_EDIT) 2>&1 | tee $(SYNTH_DIR)/synth.log
else
$(SYNTH_DIR)/vaa_top.v: $(SYNTH_DIR)/inputs.key
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIS) $(SYNTH_DIR) $(firstword $(FUNC_SDC)) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
endif

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_DIR)/vaa_top.v \
	    $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/global_route.log

ifndef ECO
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log
endif

# The bench at LANES = 2
# The block is built with four calibration lanes, and the sign-off bench can't set a
# parameter, so the code that only two lanes build (the half select of the coefficient
# store and the one-beat packing of the output stage) runs here: the release RTL and the
# same bench runs, with the bench's vaa_top instance given LANES = 2 in a copy made in the
# build folder. What the cases expect at the ports doesn't depend on the lane count; only
# the printed figures do (128 cycles a snapshot). The selftest runs it on RTL with a fault
# in the half select and expects the coef run to fail.
LANES2_DIR := build/lanes2
LANES2_INSTANCE := vaa_top \#(.LANES(2)) dut (
LANES2_FAULT := tests/faults/lanes2_read_half_when_idle.patch

.PHONY: check-lanes2 selftest-lanes2
$(LANES2_DIR)/vaa_tb.sv: tb/vaa_tb.sv force
	@mkdir -p $(@D)
	sed 's/^  vaa_top dut ($$/  $(LANES2_INSTANCE)/' $< > $@.new
	@count=$$(grep -c -F '  $(LANES2_INSTANCE)' $@.new); if [ "$$count" != 1 ]; then \
	  echo "LANES2 FAIL the bench copy has $$count instances with LANES = 2, not one"; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

check-lanes2: $(LANES2_DIR)/vaa_tb.sv
	$(MAKE) tb-run SIM_BUILD=$(LANES2_DIR) RTL_FILES="$(sort $(wildcard rtl/*.sv))" TB_FILES=$<

selftest-lanes2: $(LANES2_DIR)/vaa_tb.sv
	rm -rf $(SELFTEST_DIR)/lanes2 && mkdir -p $(SELFTEST_DIR)/lanes2
	cp -r rtl $(SELFTEST_DIR)/lanes2/
	patch -d $(SELFTEST_DIR)/lanes2 -p1 --no-backup-if-mismatch < $(LANES2_FAULT)
	$(call expect_failure,lanes2,$(MAKE) tb-run SIM_BUILD=$(SELFTEST_DIR)/lanes2/tb \
	    RTL_FILES="$(sort $(patsubst rtl/%,$(SELFTEST_DIR)/lanes2/rtl/%,$(wildcard rtl/*.sv)))" \
	    TB_FILES=$< BENCH_RUNS=coef:1,coef seed 1 *plain *FAIL)

# ECO levels
# The patches go into a copy of the RTL, model, testbench and cases, and the cases are made
# again from the patched model. The edit starts from the grade's routed database, which is
# built first if it is missing, and the changed nets are routed with every other net's
# wiring held. From route.odb on, the stages are those of a grade.
ifdef ECO
ECO_PATCHES := $(foreach dir,$(ECO_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))

$(ECO_SOURCE)/inputs.key: force
	$(call content_key,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv)) tb/vaa_tb.sv $(sort $(wildcard model/*.py)))

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.key
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/cases
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The ECO's testbench reads its cases from the patches' folder, as committed. The check
# makes them again from the patched model and compares.
.PHONY: check-eco-cases
check-eco-cases: $(ECO_SOURCE)/applied
	$(PYTHON_EXE) $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_SOURCE)/cases > $(ECO_SOURCE)/gen_cases.log
	diff -r $(ECO_SOURCE)/cases $(ECO_PATCH_DIR)/cases
	@echo "ECO cases: the committed cases are those that the patched model makes"

# The committed cases with one expected beat changed
.PHONY: selftest-eco-cases
selftest-eco-cases: check-eco-cases
	rm -rf $(SELFTEST_DIR)/eco_cases && mkdir -p $(SELFTEST_DIR)
	cp -r $(ECO_PATCH_DIR)/cases $(SELFTEST_DIR)/eco_cases
	sed -i '$$s/^\(.\)/f/' $(SELFTEST_DIR)/eco_cases/overrun_flag.hex
	$(call expect_failure,eco_cases,diff -r $(ECO_SOURCE)/cases $(SELFTEST_DIR)/eco_cases,^> f)

$(RTL): $(ECO_SOURCE)/applied ;

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# Bench runs beyond the sign-off's limit of twelve: the grade's second backpressure seed,
# which the ECO bench dropped, and more seeds of the flagged random backpressure. The seed
# changes only the timing of the write stream, the detections and TREADY, so every run
# checks against the same cases.
ECO_BENCH_RUNS ?= backpressure:2 backpressure_flag:2 backpressure_flag:3 backpressure_flag:4 \
                  backpressure_flag:5 backpressure_flag:6
ECO_BENCH_FILES = SIM_BUILD=$(1) RTL_FILES="$(2)" TB_FILES=$(ECO_SOURCE)/tb/vaa_tb.sv

.PHONY: check-eco-bench selftest-eco-bench
check-eco-bench: $(ECO_SOURCE)/applied
	$(MAKE) tb-run $(call ECO_BENCH_FILES,$(BUILD)/tb,$(RTL)) BENCH_RUNS="$(ECO_BENCH_RUNS)"

# The patched testbench on the RTL without the level's own change: the unpatched RTL, or
# the patched copy with the patches of ECO_SELFTEST_REVERSE taken out again, in that order
ECO_SELFTEST_RUN ?= backpressure_flag:2
ECO_SELFTEST_SAYS ?= backpressure_flag seed 2 *plain *FAIL
ECO_SELFTEST_RTL = $(if $(ECO_SELFTEST_REVERSE),$(patsubst rtl/%,$(SELFTEST_DIR)/eco_source/rtl/%,$(sort $(wildcard rtl/*.sv))),$(sort $(wildcard rtl/*.sv)))

selftest-eco-bench: $(ECO_SOURCE)/applied
ifdef ECO_SELFTEST_REVERSE
	rm -rf $(SELFTEST_DIR)/eco_source && mkdir -p $(SELFTEST_DIR)/eco_source
	cp -r $(ECO_SOURCE)/rtl $(SELFTEST_DIR)/eco_source/
	for patch in $(ECO_SELFTEST_REVERSE); do \
	  patch -R -d $(SELFTEST_DIR)/eco_source -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
endif
	$(call expect_failure,eco_bench,$(MAKE) tb-run $(call ECO_BENCH_FILES,$(SELFTEST_DIR)/eco_bench,$(ECO_SELFTEST_RTL)) BENCH_RUNS=$(ECO_SELFTEST_RUN),$(ECO_SELFTEST_SAYS))

$(ECO_START):
	$(MAKE) LEVEL=$(ECO_BASE) final

$(FLOW_DIR)/eco_edit.key: $(ECO_START) force
	$(call content_key,$(ECO_START) $(FUNC_SDC) $(LAYOUT_SETUP) $(ECO_DIR)/edit.tcl $(ECO_EDIT_FILES))

$(FLOW_DIR)/eco_edit.odb: $(FLOW_DIR)/eco_edit.key
	ECO_START=$(ECO_START) FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) $(ECO_DIR)/edit.tcl 2>&1 | tee $(FLOW_DIR)/eco_edit.log

$(FLOW_DIR)/route.key: $(FLOW_DIR)/eco_edit.odb force
	$(call content_key,$(FLOW_DIR)/eco_edit.def $(FLOW_DIR)/eco_nets.txt $(FLOW_DIR)/eco_cells.txt $(ECO_STUBS) \
	    flow/eco_route.py flow/eco_route.tcl \
	    $(ECO_FINISH) flow/fill_cells.tcl $(LAYOUT_SETUP))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key
	$(PYTHON_EXE) flow/eco_route.py hold $(FLOW_DIR)/eco_edit.def $(FLOW_DIR)/eco_nets.txt \
	    $(FLOW_DIR)/eco_scratch.def $(FLOW_DIR)/eco_cells.txt $(FLOW_DIR)/eco_routed_nets.txt $(ECO_STUBS) 2>&1 | tee $(FLOW_DIR)/eco_route.log
	ECO_ROUTE_INPUT=$(FLOW_DIR)/eco_scratch.def ECO_ROUTE_OUTPUT=$(FLOW_DIR)/eco_scratch_routed.def \
	    ECO_ROUTE_REPORTS=$(FLOW_DIR) $(LAYOUT) flow/eco_route.tcl 2>&1 | tee -a $(FLOW_DIR)/eco_route.log
	$(PYTHON_EXE) flow/eco_route.py splice $(FLOW_DIR)/eco_edit.def $(FLOW_DIR)/eco_scratch_routed.def \
	    $(FLOW_DIR)/eco_routed_nets.txt $(FLOW_DIR)/eco_routed.def 2>&1 | tee -a $(FLOW_DIR)/eco_route.log
ifdef ECO_STUBS
	$(call eco_branches,$(FLOW_DIR)/eco_routed.def,$(FLOW_DIR)/eco_branched.def)
	mv $(FLOW_DIR)/eco_branched.def $(FLOW_DIR)/eco_routed.def
endif
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) $(ECO_FINISH) 2>&1 | tee $(FLOW_DIR)/route.log

# Branches of held nets, routed in a round of their own with every other net held
define eco_branches
	mkdir -p $(FLOW_DIR)/branches && : > $(FLOW_DIR)/eco_no_nets.txt
	$(PYTHON_EXE) flow/eco_route.py hold $(1) $(FLOW_DIR)/eco_no_nets.txt $(FLOW_DIR)/eco_branch_scratch.def - \
	    $(FLOW_DIR)/eco_branch_nets.txt $(ECO_STUBS) 2>&1 | tee -a $(FLOW_DIR)/eco_route.log
	ECO_ROUTE_INPUT=$(FLOW_DIR)/eco_branch_scratch.def ECO_ROUTE_OUTPUT=$(FLOW_DIR)/eco_branch_routed.def \
	    ECO_ROUTE_REPORTS=$(FLOW_DIR)/branches $(LAYOUT) flow/eco_route.tcl 2>&1 | tee -a $(FLOW_DIR)/eco_route.log
	$(PYTHON_EXE) flow/eco_route.py splice $(1) $(FLOW_DIR)/eco_branch_routed.def \
	    $(FLOW_DIR)/eco_no_nets.txt $(2) $(ECO_STUBS) 2>&1 | tee -a $(FLOW_DIR)/eco_route.log
endef
endif

# Parasitics are extracted from the DEF in a session of their own
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route_extract.key
	EXTRACT_DEF=$(FLOW_DIR)/route.def EXTRACT_SPEF=$@ EXTRACT_FAST_SPEF=$(FLOW_DIR)/route_fast.spef $(LAYOUT) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/route_extract.log

# A level that must change no cell (ECO_REPAIR = no) takes its routed database to the final
# stage as it is. Its timing with the fill is judged by fill-timing.
ifeq ($(ECO_REPAIR),no)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.key
	cp $(FLOW_DIR)/route.odb $@
	echo "ECO: no repair at this level, the routed database passes through unchanged" | tee $(FLOW_DIR)/eco.log
else
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log
endif

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def &: $(FLOW_DIR)/final.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final_extract.key
	EXTRACT_DEF=$(FLOW_DIR)/final.def EXTRACT_SPEF=$@ EXTRACT_FAST_SPEF=$(FLOW_DIR)/final_fast.spef $(LAYOUT) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/final_extract.log

$(FLOW_DIR)/final_timing.txt: $(FLOW_DIR)/final_timing.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/final_timing.tcl 2>&1 | tee $(FLOW_DIR)/final_timing.log

# The GDS is streamed from the DEF's folder, so that the DEF's vias resolve
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.key
	cd $(FLOW_DIR) && $(PYTHON_EXE) $(CURDIR)/flow/stream.py final.def final.gds 2>&1 | tee stream.log

# Metal and Activ fill go into the GDS alone, so that the database stays as routed
$(FLOW_DIR)/final_filled.gds: $(FLOW_DIR)/fill.key
	FILL_THREADS=$(FLOW_THREADS) $(PYTHON_EXE) flow/fill.py $(FLOW_DIR)/final.gds $@ 2>&1 | tee $(FLOW_DIR)/fill.log

# Timing with and without the metal fill, which is taken as grounded VSS wiring in a copy of the DEF
.PHONY: fill-timing
FILL_TIMING_DIR := $(FLOW_DIR)/fill_timing
fill-timing: $(FLOW_DIR)/fill_timing.txt

$(FLOW_DIR)/fill_timing.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds \
    $(FLOW_DIR)/final_filled.gds $(LAYOUT_SETUP) $(FUNC_SDC) flow/fill_def.py flow/extract.tcl flow/fill_timing.tcl
	rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)
	$(PYTHON_EXE) flow/fill_def.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_filled.gds $(FLOW_DIR)/final.def \
	    $(FILL_TIMING_DIR)/filled.def 2>&1 | tee $(FILL_TIMING_DIR)/fill_def.log
	EXTRACT_DEF=$(FLOW_DIR)/final.def EXTRACT_SPEF=$(FILL_TIMING_DIR)/routed.spef \
	    EXTRACT_FAST_SPEF=$(FILL_TIMING_DIR)/routed_fast.spef $(LAYOUT) flow/extract.tcl 2>&1 | tee $(FILL_TIMING_DIR)/routed_extract.log
	EXTRACT_DEF=$(FILL_TIMING_DIR)/filled.def EXTRACT_SPEF=$(FILL_TIMING_DIR)/filled.spef \
	    EXTRACT_FAST_SPEF=$(FILL_TIMING_DIR)/filled_fast.spef $(LAYOUT) flow/extract.tcl 2>&1 | tee $(FILL_TIMING_DIR)/filled_extract.log
	FLOW_BUILD=$(FLOW_DIR) FILL_TIMING_DIR=$(FILL_TIMING_DIR) FILL_TIMING_LEVEL=$(LEVEL) FILL_TIMING_OUTPUT=$@ \
	    $(LAYOUT) flow/fill_timing.tcl 2>&1 | tee $(FILL_TIMING_DIR)/timing.log
	test -s $@

# The own check: no slack may fall under zero with the fill
.PHONY: check-fill-timing
check-fill-timing: $(FLOW_DIR)/fill_timing.txt
	grep -e '^FILL TIMING' $<
	grep -q '^FILL TIMING PASS' $<

# Bad inputs: the filled GDS given as the routed one, the routed parasitics given as the filled
# ones, and filled parasitics with every capacitance five times as large
.PHONY: selftest-fill-timing
selftest-fill-timing: $(FLOW_DIR)/fill_timing.txt
	rm -rf $(SELFTEST_DIR)/fill_timing && mkdir -p $(SELFTEST_DIR)/fill_timing
	$(call expect_failure,fill-def,$(PYTHON_EXE) flow/fill_def.py $(FLOW_DIR)/final_filled.gds $(FLOW_DIR)/final_filled.gds \
	    $(FLOW_DIR)/final.def $(SELFTEST_DIR)/fill_timing/filled.def,already has shapes on fill layer)
	for name in routed routed_fast; do ln -s $(abspath $(FILL_TIMING_DIR))/$$name.spef $(SELFTEST_DIR)/fill_timing/$$name.spef; done
	ln -s routed.spef $(SELFTEST_DIR)/fill_timing/filled.spef
	ln -s routed_fast.spef $(SELFTEST_DIR)/fill_timing/filled_fast.spef
	$(call expect_failure,fill-timing,FLOW_BUILD=$(FLOW_DIR) FILL_TIMING_DIR=$(SELFTEST_DIR)/fill_timing FILL_TIMING_LEVEL=$(LEVEL) \
	    FILL_TIMING_OUTPUT=$(SELFTEST_DIR)/fill_timing/fill_timing.txt $(LAYOUT) flow/fill_timing.tcl,does not see the fill)
	rm -f $(SELFTEST_DIR)/fill_timing/filled*.spef
	sed '0,/^\*C_UNIT .* PF$$/s//*C_UNIT 5.6 PF/' $(FILL_TIMING_DIR)/filled.spef > $(SELFTEST_DIR)/fill_timing/filled.spef
	sed '0,/^\*C_UNIT .* PF$$/s//*C_UNIT 4.4 PF/' $(FILL_TIMING_DIR)/filled_fast.spef > $(SELFTEST_DIR)/fill_timing/filled_fast.spef
	$(call expect_failure,fill-timing-verdict,(FLOW_BUILD=$(FLOW_DIR) FILL_TIMING_DIR=$(SELFTEST_DIR)/fill_timing \
	    FILL_TIMING_LEVEL=$(LEVEL) FILL_TIMING_OUTPUT=$(SELFTEST_DIR)/fill_timing/fill_timing.txt $(LAYOUT) flow/fill_timing.tcl && \
	    grep -q '^FILL TIMING PASS' $(SELFTEST_DIR)/fill_timing/fill_timing.txt),FILL TIMING FAIL)

# Hand-off views
include flow/views.mk

# Sign-off of the routed block, from a clean build
# The grades are rebuilt first, since each ECO 1 level starts from its grade's database.
# Then the levels run two at a time, each with its whole sign-off and then the project's own
# checks, the ECO 2, 3 and 4 levels last, since each starts from the database of the level
# before it. Four sign-offs side by side need more than the machine's 47 GB, and the kernel
# stopped all four. Every part runs even when an earlier one fails, and the target fails
# if any did. Power and drop run again at the typical and fast corners for the supply
# checks. SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan check-reset-fanin check-ready-fanout check-scan check-xprop check-clock-tree \
              check-grid-current check-supply check-top-metal check-views check-drop-in check-fill-timing \
              check-selftest selftest-views selftest-fill-timing
# An ECO level also proves its routed netlist equal to the patched RTL, shows that its
# grade's netlist is not, holds its committed cases to those of the patched model, and
# runs the bench runs that the sign-off leaves out. A level may add checks of its own
# (LEVEL_CHECKS), such as the spare check of ECO 2.
ECO_CHECKS := equivalence selftest-equivalence check-eco-cases selftest-eco-cases check-eco-bench \
              selftest-eco-bench

.PHONY: signoff-level $(addprefix signoff-,$(LEVELS))

signoff:
	status=0; \
	$(MAKE) -k -j2 $(addprefix rebuild-,$(GRADES)) || status=1; \
	$(MAKE) -k -j2 $(addprefix signoff-,$(GRADES) $(ECO1_LEVELS)) || status=1; \
	$(MAKE) -k -j2 $(addprefix signoff-,$(ECO2_LEVELS)) || status=1; \
	$(MAKE) -k -j2 $(addprefix signoff-,$(ECO3_LEVELS)) || status=1; \
	$(MAKE) -k -j2 $(addprefix signoff-,$(ECO4_LEVELS)) || status=1; \
	exit $$status

$(addprefix rebuild-,$(LEVELS)):
	$(MAKE) LEVEL=$(@:rebuild-%=%) rebuild-level

$(addprefix signoff-,$(LEVELS)):
	$(MAKE) LEVEL=$(@:signoff-%=%) signoff-level

# An ECO level's layout does not start from its synthesis, which the sign-off reads,
# so it is made beside the layout.
rebuild-level:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEW_DIR) $(ECO_SOURCE)
	$(MAKE) final views $(if $(ECO),synth)

# An ECO level is rebuilt here, and a grade is only brought up to date.
signoff-level:
	$(if $(ECO),$(MAKE) rebuild-level,$(MAKE) final views)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -j2 supply-corners || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(if $(ECO),$(ECO_CHECKS)) $(LEVEL_CHECKS) || status=1; \
	exit $$status

# Pictures of the stages
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1
	test -s $@

# The README's picture of the routed block, 800 pixels wide in 64 colours
.PHONY: readme-picture
readme-picture: $(FLOW_DIR)/final.def
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/final_small.png PICTURE_WIDTH=800 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/final_small.log 2>&1
	convert $(FLOW_DIR)/final_small.png -colors 64 PNG8:runs/$(LEVEL)_routed.png

# The integration notes' picture of the spare clusters of an ECO 2 level, in 64 colours
.PHONY: spare-picture
spare-picture: $(FLOW_DIR)/final.gds $(VIEW_DIR)/spares.txt
	$(PYTHON_EXE) $(ECO_DIR)/picture.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def $(VIEW_DIR)/spares.txt \
	    $(FLOW_DIR)/spares.png 1200
	convert $(FLOW_DIR)/spares.png -colors 64 PNG8:runs/$(LEVEL)_spares.png

# Project checks, protocol models and the CI entry point
include checks/checks.mk
include tools/checks.mk
include tools/sim.mk
include tools/sweep.mk

.PHONY: model ci

model:
	model/murphi/check.sh

ci:
	tests/ci.sh
