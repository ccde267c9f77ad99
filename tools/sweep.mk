# Reset sweep of the APB side with slow-corner delays, included beside checks/checks.mk

SWEEP_RTL_DIR ?= $(if $(ECO_SOURCE),$(ECO_SOURCE)/rtl,rtl)
SWEEP_BUILD ?= $(or $(BUILD),build)/reset_sweep
SWEEP_SELFTEST_RTL_DIR ?=
SWEEP_SELFTEST_BUILD ?= $(SWEEP_BUILD)/selftest
SWEEP_PYTHON ?= python3

# E - t from a little before 0 to beyond three pclk periods, in four slices side by side
SWEEP_FROM_PS ?= -2000
SWEEP_TO_PS ?= 62000
SWEEP_STEP_PS ?= 10
SWEEP_SLICES ?= 4
SWEEP_CORE_PERIOD_NS ?= $(or $(CORE_PERIOD_NS),8.51)

SWEEP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SWEEP_LIBERTY := $(SWEEP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SWEEP_TECH_LEF := $(SWEEP_PLATFORM)/lef/sg13g2_tech.lef
SWEEP_CELL_LEF := $(SWEEP_PLATFORM)/lef/sg13g2_stdcell.lef
SWEEP_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SWEEP_MODULES := vaa_reset_sync.sv vaa_sync.sv vaa_apb_regs.sv vaa_cdc_handshake.sv vaa_clock_gate.sv

# The first flop of each synchronizer of an asynchronous signal loses its timing checks,
# because a real flop there settles to 0 or 1 and the second flop takes that. Every other
# check of the SDF stays.
SWEEP_FIRST_FLOPS := u_core_reset.stage1 u_apb_reset.stage1 u_core_ready_sync.stage1 \
                     u_cdc.u_acknowledge_sync.stage1 u_cdc.u_request_sync.stage1

# Synthesis as in synth.tcl: the same cells, registers kept under their own names and polarity
# Arguments: wrapper, RTL folder, netlist.
define sweep_synthesis
gatesyn -e "read_liberty $(SWEEP_LIBERTY)" \
    "read_lef -tech $(SWEEP_TECH_LEF)" \
    "read_lef $(SWEEP_CELL_LEF)" \
    "set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp}" \
    "set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}" \
    "read_slang -top vaa_apb_side $(1) $(addprefix $(2)/,$(SWEEP_MODULES))" \
    "set_design_rules -same_polarity" \
    "set_register_policy keep" \
    "set_keep_registers" \
    "synthesize" \
    "write_netlist -flat -paths $(3)"
endef

# poppy only reports a violated timing check unless -tchk_xgen is given, which makes the
# flop unknown as other simulators do. -neg_tchk keeps the SDF's negative hold and removal
# limits, and max: is needed because the SDF holds no typical values.
# Arguments: netlist, SDF.
SWEEP_SIM = timeout 600 poppy sim -sdf max:reset_sweep_tb.dut=$(2) -neg_tchk -tchk_xgen --threads 1 \
    -GCORE_PERIOD_NS=$(SWEEP_CORE_PERIOD_NS) $(SWEEP_CELL_MODELS) $(1) tests/reset_sweep/reset_sweep_tb.sv \
    --top reset_sweep_tb

# Arguments: build folder.
SWEEP_RUN = $(SWEEP_PYTHON) tests/reset_sweep/run_slices.py --from-ps $(SWEEP_FROM_PS) --to-ps $(SWEEP_TO_PS) \
    --step-ps $(SWEEP_STEP_PS) --slices $(SWEEP_SLICES) --jobs 4 --logs $(1)/logs \
    -- $(call SWEEP_SIM,$(1)/vaa_apb_side.v,$(1)/vaa_apb_side_sync.sdf)

# Wrapper, netlist and SDF of one RTL folder
# Arguments: build folder, RTL folder.
define sweep_rules
$(1)/vaa_apb_side.sv: $(2)/vaa_top.sv tests/reset_sweep/make_wrapper.py
	@mkdir -p $(1)
	$(SWEEP_PYTHON) tests/reset_sweep/make_wrapper.py $(2)/vaa_top.sv $$@

$(addprefix $(2)/,$(SWEEP_MODULES)): | $(2)/vaa_top.sv

$(1)/vaa_apb_side.v: $(1)/vaa_apb_side.sv $(addprefix $(2)/,$(SWEEP_MODULES))
	$(call sweep_synthesis,$(1)/vaa_apb_side.sv,$(2),$$@) > $(1)/synthesis.log 2>&1 \
	  || { tail -n 20 $(1)/synthesis.log; exit 1; }

$(1)/vaa_apb_side.sdf: $(1)/vaa_apb_side.v tests/reset_sweep/write_sdf.tcl
	SWEEP_TECH_LEF=$(SWEEP_TECH_LEF) SWEEP_CELL_LEF=$(SWEEP_CELL_LEF) SWEEP_LIBERTY=$(SWEEP_LIBERTY) \
	  SWEEP_NETLIST=$(1)/vaa_apb_side.v SWEEP_SDF=$$@ laypnr -exit -no_splash -threads 1 tests/reset_sweep/write_sdf.tcl > $(1)/sdf.log 2>&1 \
	  || { tail -n 20 $(1)/sdf.log; exit 1; }
	test -s $$@

$(1)/vaa_apb_side_sync.sdf: $(1)/vaa_apb_side.sdf tests/reset_sweep/drop_checks.py
	$(SWEEP_PYTHON) tests/reset_sweep/drop_checks.py $$< $$@ $(SWEEP_FIRST_FLOPS)
endef

$(eval $(call sweep_rules,$(SWEEP_BUILD),$(SWEEP_RTL_DIR)))
ifneq ($(SWEEP_SELFTEST_RTL_DIR),)
$(eval $(call sweep_rules,$(SWEEP_SELFTEST_BUILD),$(SWEEP_SELFTEST_RTL_DIR)))
endif

# An ECO level's patched RTL, brought up to date where another level's sweep asks for it
build/%/source/rtl/vaa_top.sv: sweep-force
	$(MAKE) LEVEL=$* eco-source

.PHONY: check-reset-sweep selftest-reset-sweep sweep-force

# Also without the Makefile: make -f checks/checks.mk -f tools/sweep.mk check-reset-sweep
# SWEEP_RTL_DIR=DIR SWEEP_BUILD=DIR
check-reset-sweep: $(SWEEP_BUILD)/vaa_apb_side_sync.sdf
	$(call SWEEP_RUN,$(SWEEP_BUILD)) > $(SWEEP_BUILD)/sweep.log 2>&1; status=$$?; \
	cat $(SWEEP_BUILD)/sweep.log; \
	test $$status -eq 0 && grep -q '^RESET SWEEP PASS' $(SWEEP_BUILD)/sweep.log

# The release RTL of ECO 3, whose core-ready synchronizer is cleared by the core's reset
selftest-reset-sweep: $(if $(SWEEP_SELFTEST_RTL_DIR),$(SWEEP_SELFTEST_BUILD)/vaa_apb_side_sync.sdf)
	@test -n "$(SWEEP_SELFTEST_RTL_DIR)" || \
	  { echo "selftest: SWEEP_SELFTEST_RTL_DIR names no RTL"; exit 1; }
	$(call expect_failure,reset_sweep,$(call SWEEP_RUN,$(SWEEP_SELFTEST_BUILD)),^FAIL  E-t -*[0-9]* ps: write)
