# The project's own checks of the layout, the netlists and the grid currents
# The shift and reset simulations are in tools/checks.mk, and check-selftest needs both files.

CHECK_DIR ?= build/checks
CHECK_PYTHON ?= python3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LIBERTY := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_LEF := $(CHECK_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                  $(CHECK_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
CHECK_LEF := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAM_LEF)

# Inputs: the placed layout, both netlists, and the grid analysis of the sign-off run
CHECK_LAYOUT ?= $(FLOW_DIR)/placed.def
CHECK_NETLISTS ?= $(SYNTH_DIR)/vaa_top.v $(FLOW_DIR)/placed.v
GRID_LAYOUT ?= $(FLOW_DIR)/final.def
GRID_RUN ?= $(SIGNOFF_DIR)-fast
GRID_CURRENTS ?= $(GRID_RUN)/ir/VDD.current.csv $(GRID_RUN)/ir/VSS.current.csv
SUPPLY_RUNS ?= $(SIGNOFF_DIR) $(SIGNOFF_DIR)-typ $(SIGNOFF_DIR)-fast

FLOORPLAN_RTL ?= rtl/vaa_top.sv
FLOORPLAN_CHECK = timeout 600 $(CHECK_PYTHON) checks/floorplan_check.py --rtl $(FLOORPLAN_RTL) \
    --settings $(wildcard flow/*.tcl) $(LEVEL_SETTINGS) --liberty $(CHECK_LIBERTY) --lef $(CHECK_LEF)
RESET_FANIN_CHECK = timeout 600 $(CHECK_PYTHON) checks/reset_fanin_check.py \
    --liberty $(CHECK_LIBERTY) --lef $(CHECK_SRAM_LEF)
RESET_DOMAIN_CHECK = timeout 600 $(CHECK_PYTHON) checks/reset_domain_check.py \
    --liberty $(CHECK_LIBERTY) --lef $(CHECK_SRAM_LEF)
READY_FANOUT_CHECK = timeout 600 $(CHECK_PYTHON) checks/ready_fanout_check.py \
    --liberty $(CHECK_LIBERTY) --lef $(CHECK_SRAM_LEF)
GRID_CURRENT_CHECK = timeout 600 $(CHECK_PYTHON) checks/grid_current_check.py \
    --lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
SUPPLY_CHECK = timeout 600 $(CHECK_PYTHON) checks/supply_figures.py --def $(GRID_LAYOUT)

.PHONY: check-floorplan check-reset-fanin check-reset-domain check-ready-fanout check-grid-current \
        check-clock-tree check-supply supply-corners supply-typ supply-fast check-top-metal \
        check-selftest selftest-floorplan selftest-reset-fanin selftest-reset-domain selftest-ready-fanout \
        selftest-grid-current selftest-clock-tree selftest-clock-offset selftest-supply selftest-top-metal

check-floorplan:
	$(FLOORPLAN_CHECK) --def $(CHECK_LAYOUT) --pins flow/vaa.pins

check-reset-fanin:
	@failed=0; for netlist in $(CHECK_NETLISTS); do \
	  $(RESET_FANIN_CHECK) --netlist $$netlist || failed=1; \
	done; exit $$failed

# Every flop's asynchronous reset and set in functional mode comes from its own clock domain,
# through that domain's reset port or its synchronized reset
check-reset-domain:
	@failed=0; for netlist in $(CHECK_NETLISTS); do \
	  $(RESET_DOMAIN_CHECK) --netlist $$netlist || failed=1; \
	done; exit $$failed

check-ready-fanout:
	@failed=0; for netlist in $(CHECK_NETLISTS); do \
	  $(READY_FANOUT_CHECK) --netlist $$netlist || failed=1; \
	done; exit $$failed

# The grid's current density is judged at the corner with the highest current, which
# check-supply confirms.
check-grid-current:
	$(GRID_CURRENT_CHECK) --def $(GRID_LAYOUT) $(GRID_CURRENTS)

# Power and drop at the typical and fast corners
# The sign-off judges both at the slow corner, where the specification's targets stand.
# These runs give the chip's typical power budget and the highest current.
supply-corners: supply-typ supply-fast

supply-typ:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_corner=typ_1p20V_25C --out $(SIGNOFF_DIR)-typ

supply-fast:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_corner=fast_1p32V_m40C --out $(SIGNOFF_DIR)-fast

# Drop of each rail at each corner against the block's 1% share, and the current per strap
check-supply:
	$(SUPPLY_CHECK) --grid-run $(GRID_RUN) $(SUPPLY_RUNS)

# Insertion delay and skew of the routed tree, from the flow's own extraction
CLOCK_LAYOUT ?= $(FLOW_DIR)/final.def
CLOCK_PARASITICS ?= $(FLOW_DIR)/final.spef
CLOCK_SETTINGS ?= $(LEVEL_SETTINGS)
CLOCK_TREE_CHECK = CLOCK_PERIOD=$(CORE_PERIOD_NS) timeout 600 openroad -no_splash -exit $(abspath checks/clock_tree_check.tcl)

check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock
	cd $(CHECK_DIR)/clock && CLOCK_DEF=$(abspath $(CLOCK_LAYOUT)) CLOCK_SPEF=$(abspath $(CLOCK_PARASITICS)) \
	  CLOCK_SETTINGS=$(abspath $(CLOCK_SETTINGS)) $(CLOCK_TREE_CHECK) > clock.log 2>&1; status=$$?; \
	  grep -e '^clock' -e 'CLOCK TREE' clock.log; \
	  test $$status -eq 0 && grep -q '^CLOCK TREE PASS' clock.log

# Nothing on TopMetal2 or TopVia2 in the filled GDS, the routed DEF and the abstract, which
# is read as committed and, where it has been built, as built
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOP_METAL_GDS ?= $(FLOW_DIR)/final_filled.gds
TOP_METAL_DEF ?= $(FLOW_DIR)/final.def
TOP_METAL_CHECK = timeout 600 $(PYTHON_EXE) checks/top_metal_check.py --layer-map $(KIT_LAYER_MAP) \
    --tech-lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef

check-top-metal:
	$(TOP_METAL_CHECK) --gds $(TOP_METAL_GDS) --def $(TOP_METAL_DEF) --lef $(VIEW_TEXT_DIR)/vaa_top.lef \
	  --built-lef $(VIEW_DIR)/vaa_top.lef

# Density of the filled block
# The kit's density deck runs alone on the filled GDS, and the report gives each layer's
# global density, its lowest and highest window of the kit's grid, and each rule's verdict.
# The target reads the GDS as it stands and does not build it.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_GDS ?= $(FLOW_DIR)/final_filled.gds
DENSITY_DIR := $(BUILD)/density
DENSITY_THREADS := 4
DENSITY_RUN = timeout 3600 $(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --density_only --mp=1 \
    --density_thr=$(DENSITY_THREADS) --run_mode=deep --topcell=vaa_top
DENSITY_NAME = $(basename $(notdir $(DENSITY_GDS)))_vaa_top_density
DENSITY_RULES := $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
                 $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# TopMetal2 belongs to the top level, so the block's global TopMetal2 minimum must fail at 0%
DENSITY_EXPECTED_FAIL := TM2.c
DENSITY_REPORT = timeout 1800 $(PYTHON_EXE) checks/density_report.py --gds $(DENSITY_GDS) \
    --rules $(DENSITY_RULES) --expect-fail $(DENSITY_EXPECTED_FAIL) --log $(DENSITY_DIR)/$(DENSITY_NAME).log

.PHONY: density selftest-density

# The kit's runner exits with 1 whenever a rule has markers, and TM2.c always has, so its
# status is left to the report, which fails on a run that did not complete.
density:
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	$(DENSITY_RUN) --path=$(DENSITY_GDS) --run_dir=$(DENSITY_DIR) > $(DENSITY_DIR)/run.log 2>&1 || true
	$(DENSITY_REPORT) --report $(DENSITY_DIR)/$(DENSITY_NAME).lyrdb | tee $(DENSITY_DIR)/density.txt

# The report of the last density run with one M2Fil.h window marker added
selftest-density:
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/make_bad_inputs.py density $(DENSITY_DIR)/$(DENSITY_NAME).lyrdb $(SELFTEST_DIR)/density.lyrdb M2Fil.h
	$(call expect_failure,density,$(DENSITY_REPORT) --report $(SELFTEST_DIR)/density.lyrdb,FAIL  M2Fil.h fails)

# Self-test: each check must fail on a bad input of its own, with the expected message.
# Arguments: name, command, message.
SELFTEST_DIR = $(CHECK_DIR)/selftest

define expect_failure
	@mkdir -p $(SELFTEST_DIR); \
	if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest: the $(1) check passed on its bad input ($(SELFTEST_DIR)/$(1).log)"; exit 1; \
	elif found=$$(grep -m 1 -e '$(3)' $(SELFTEST_DIR)/$(1).log); then \
	  echo "selftest: the $(1) check failed as it should: $$found"; \
	else \
	  echo "selftest: the $(1) check failed without the message '$(3)'"; \
	  tail -n 5 $(SELFTEST_DIR)/$(1).log; exit 1; \
	fi
endef

check-selftest: selftest-floorplan selftest-reset-fanin selftest-ready-fanout selftest-grid-current \
                selftest-clock-tree selftest-supply selftest-drop-in \
                selftest-scan selftest-xprop selftest-lanes2
	@echo "selftest: every check failed on its bad input"

selftest-floorplan:
	$(call expect_failure,floorplan,$(FLOORPLAN_CHECK) --def $(CHECK_LAYOUT) --pins tests/cases/swapped_ports.pins,FAIL  south edge .*leaves the pin file)

selftest-reset-fanin:
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/make_bad_inputs.py reset $(SYNTH_DIR)/vaa_top.v \
	  $(SELFTEST_DIR)/vaa_top_port_reset.v $(CHECK_LIBERTY) $(CHECK_SRAM_LEF)
	$(call expect_failure,reset_fanin,$(RESET_FANIN_CHECK) --netlist $(SELFTEST_DIR)/vaa_top_port_reset.v,RESET_B from rst_core_n$$)

# A netlist whose core-ready synchronizer, clocked by pclk, is cleared by the core's reset
selftest-reset-domain:
	@test -n "$(RESET_DOMAIN_SELFTEST_NETLIST)" || \
	  { echo "selftest: RESET_DOMAIN_SELFTEST_NETLIST names no netlist"; exit 1; }
	$(call expect_failure,reset_domain,$(RESET_DOMAIN_CHECK) --netlist $(RESET_DOMAIN_SELFTEST_NETLIST),FAIL  u_core_ready_sync\.stage[12].* (pclk) RESET_B from clk_core)

selftest-ready-fanout:
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/make_bad_inputs.py ready $(SYNTH_DIR)/vaa_top.v $(SELFTEST_DIR)/vaa_top_raw_stall.v
	$(call expect_failure,ready_fanout,$(READY_FANOUT_CHECK) --netlist $(SELFTEST_DIR)/vaa_top_raw_stall.v,snap_tready reaches [0-9]* other endpoints)

selftest-grid-current:
	$(call expect_failure,grid_current,$(GRID_CURRENT_CHECK) --def tests/cases/grid/grid.def tests/cases/grid/VDD.current.csv,FAIL  Metal1 .*1 over the limit)

# A small run whose VDD drops 1.5%, with each pin's current as the power implies
selftest-supply:
	$(call expect_failure,supply,$(CHECK_PYTHON) checks/supply_figures.py --def tests/cases/supply/supply.def \
	  --grid-run tests/cases/supply tests/cases/supply,FAIL  VDD drops 1.500%)

# The placed layout has no tree yet, so its skew is far over the bar
CLOCK_SELFTEST_LAYOUT ?= $(CHECK_LAYOUT)
selftest-clock-tree:
	@mkdir -p $(SELFTEST_DIR)/clock
	$(call expect_failure,clock_tree,(cd $(SELFTEST_DIR)/clock && CLOCK_DEF=$(abspath $(CLOCK_SELFTEST_LAYOUT)) CLOCK_SPEF= \
	  CLOCK_SETTINGS=$(abspath $(CLOCK_SETTINGS)) $(CLOCK_TREE_CHECK)),clock clk_core: FAIL)

# The routed tree against settings that give the cube banks 1 ns more early clock than the
# level designs. It needs the routed block, so it runs with the views' self-test.
selftest-clock-offset:
	@mkdir -p $(SELFTEST_DIR)/clock_offset
	$(CHECK_PYTHON) checks/make_bad_inputs.py offset $(LEVEL_SETTINGS) $(SELFTEST_DIR)/clock_offset/settings.tcl \
	  'g_bank*.u_bank.u_sram.u_macro'
	$(call expect_failure,clock_offset,(cd $(SELFTEST_DIR)/clock_offset && CLOCK_DEF=$(abspath $(CLOCK_LAYOUT)) \
	  CLOCK_SPEF=$(abspath $(CLOCK_PARASITICS)) CLOCK_SETTINGS=settings.tcl $(CLOCK_TREE_CHECK)),macro g_bank.*: FAIL. offset)

# A filled GDS with one TopMetal2 rectangle in its top cell, and an abstract with one
# TopMetal2 obstruction. It needs the routed block, so it runs with the views' self-test.
selftest-top-metal:
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON_EXE) checks/view_bad_inputs.py gds $(TOP_METAL_GDS) $(SELFTEST_DIR)/top_metal.gds $(KIT_LAYER_MAP)
	$(PYTHON_EXE) checks/view_bad_inputs.py obstruction $(VIEW_TEXT_DIR)/vaa_top.lef $(SELFTEST_DIR)/top_metal.lef
	$(call expect_failure,top_metal_gds,$(TOP_METAL_CHECK) --gds $(SELFTEST_DIR)/top_metal.gds,FAIL  GDS .*: 1 TopMetal2 shape in cell vaa_top)
	$(call expect_failure,top_metal_lef,$(TOP_METAL_CHECK) --lef $(SELFTEST_DIR)/top_metal.lef,FAIL  LEF .*: 1 TopMetal2 or TopVia2 obstruction)

# Drop-in replacement
# The level's committed abstract and pin file must match those of vaa, which every grade
# replaces in the chip. For vaa itself they are read against themselves.
DROP_IN_LEF ?= $(VIEW_TEXT_DIR)/vaa_top.lef
DROP_IN_PINS ?= $(VIEW_TEXT_DIR)/vaa.pins
DROP_IN_CHECK = timeout 600 $(CHECK_PYTHON) checks/drop_in_check.py --reference-lef views/vaa_top.lef \
    --reference-pins views/vaa.pins

.PHONY: check-drop-in selftest-drop-in

check-drop-in:
	$(DROP_IN_CHECK) --lef $(DROP_IN_LEF) --pins $(DROP_IN_PINS)

# The abstract with cw_data[7] one Metal2 track along the south edge
selftest-drop-in:
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/view_bad_inputs.py track $(DROP_IN_LEF) $(SELFTEST_DIR)/drop_in.lef 'cw_data[7]' \
	  $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
	$(call expect_failure,drop_in,$(DROP_IN_CHECK) --lef $(SELFTEST_DIR)/drop_in.lef --pins $(DROP_IN_PINS),FAIL  pin cw_data\[7\]: Metal2 RECT)

# Spare cells
# The clusters of the spare-cell ECO against their plan, in the level's routed layout
SPARE_CHECK = timeout 600 $(CHECK_PYTHON) checks/spare_check.py --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
SPARE_BAD = $(SELFTEST_DIR)/spare

.PHONY: check-spare selftest-spare

# A level with a metal fix names the cells whose pins the fix moved, from its edit's record.
check-spare:
	$(SPARE_CHECK) --def $(CHECK_LAYOUT) $(SPARE_USED)

# Copies of the layout with one spare input open, one spare flop clocked from the net on an
# SRAM's clock pin, and one cluster short of an xor2
selftest-spare:
	@mkdir -p $(SPARE_BAD)
	$(CHECK_PYTHON) checks/make_bad_inputs.py untie $(CHECK_LAYOUT) $(SPARE_BAD)/open_input.def spare_c07_nand2_2 B
	$(CHECK_PYTHON) checks/make_bad_inputs.py sram-clock $(CHECK_LAYOUT) $(SPARE_BAD)/sram_clock.def spare_c07_flop_1
	$(CHECK_PYTHON) checks/make_bad_inputs.py remove $(CHECK_LAYOUT) $(SPARE_BAD)/short_kind.def spare_c07_xor2_2
	$(call expect_failure,spare_open_input,$(SPARE_CHECK) --def $(SPARE_BAD)/open_input.def,FAIL  ties: spare_c07_nand2_2 B is open)
	$(call expect_failure,spare_sram_clock,$(SPARE_CHECK) --def $(SPARE_BAD)/sram_clock.def,FAIL  clock: spare_c07_flop_1 CLK is on .*an SRAM branch)
	$(call expect_failure,spare_short_kind,$(SPARE_CHECK) --def $(SPARE_BAD)/short_kind.def,FAIL  names and counts: c07 has 1 xor2. not 2)
ifdef SPARE_USED
	$(call expect_failure,spare_used,$(SPARE_CHECK) --def $(CHECK_LAYOUT),FAIL  ties: )
endif

# Hand-off views
# The text views as committed, read back against the routed block and into an empty top.
# They need the netlist and SPEF of 'make views'. Every run times afresh, so that no table
# of an older layout or view is judged.
VIEW_TEXT_DIR ?= views
VIEW_NETLIST ?= $(VIEW_DIR)/vaa_top.v
VIEW_LAYOUT ?= $(FLOW_DIR)/final.def
VIEW_SIGNOFF ?= $(SIGNOFF_DIR)/timing/func
VIEW_CHECK_DIR = $(CHECK_DIR)/views
VIEW_OPENROAD = timeout 1200 openroad -no_splash -exit -threads 2

# Slacks of the flat block. Arguments: SDC, corner, table
VIEW_FLAT_SLACKS = VIEW_SDC=$(1) VIEW_CORNER=$(2) VIEW_DESIGN=$(VIEW_NETLIST) VIEW_SPEF=$(VIEW_DIR)/vaa_top_$(2).spef \
    VIEW_SLACKS=$(3).new $(VIEW_OPENROAD) checks/view_sdc_slacks.tcl > $(3).log 2>&1 && mv $(3).new $(3)

# Slacks of an empty top that holds the block as its Liberty view. Arguments: Liberty,
# corner, table
VIEW_WRAPPER = $(VIEW_CHECK_DIR)/vaa_chip.v
VIEW_MODEL_SLACKS = VIEW_SDC=$(VIEW_TEXT_DIR)/vaa_func_$(2).sdc VIEW_CORNER=$(2) VIEW_DESIGN=$(VIEW_WRAPPER) \
    VIEW_TOP=vaa_chip VIEW_MODEL=$(1) VIEW_LEF=$(VIEW_TEXT_DIR)/vaa_top.lef VIEW_SLACKS=$(3).new \
    $(VIEW_OPENROAD) checks/view_sdc_slacks.tcl > $(3).log 2>&1 && mv $(3).new $(3)
VIEW_MAKE_WRAPPER = mkdir -p $(VIEW_CHECK_DIR) && \
    $(CHECK_PYTHON) checks/view_wrapper.py $(VIEW_NETLIST) vaa_top vaa_chip $(VIEW_WRAPPER)

# Arguments: mode, project tables, hand-off tables
VIEW_SDC_COMPARE = $(CHECK_PYTHON) checks/view_sdc_compare.py --mode $(1) --project $(2) --hand-off $(3)

# The Liberty view against flat timing under the corner's hand-off SDC, and against the port
# timing of sign-off's own run, which must be at hand. The resets carry no arc, which
# view_top_check.tcl holds, and paddr[1:0] is read by no register. Setup and hold arcs are
# compared with the flat block less the model's guard band. No arc may be optimistic
# against sign-off. Sign-off credits an output with the clock path that its register shares
# with the reference register, which no register of the chip shares, so an output may read
# pessimistic, up to 0.226 ns on vaa and 0.251 ns on vaa140 so far. The bound of 0.3 ns
# only catches a view that went wrong. Arguments: corner, view table, flat table
VIEW_LIB_COMPARE = $(CHECK_PYTHON) checks/view_lib_compare.py --sdc $(VIEW_TEXT_DIR)/vaa_func_$(1).sdc \
    --skip rst_core_n presetn 'paddr[0]' 'paddr[1]' --corner $(1) --view $(2) --flat $(3) \
    --signoff $(VIEW_SIGNOFF_$(1)) --guard-band $(MODEL_GUARD_BAND) --tolerance 0.015 --signoff-bounds 0.0 0.3
VIEW_SIGNOFF_slow = $(VIEW_SIGNOFF)/slow_1p08V_125C
VIEW_SIGNOFF_fast = $(VIEW_SIGNOFF)/fast_1p32V_m40C

VIEW_LEF_CHECK = $(CHECK_PYTHON) checks/view_lef_check.py --pins $(VIEW_TEXT_DIR)/vaa.pins \
    --netlist $(VIEW_NETLIST) --def $(VIEW_LAYOUT)

# Arguments: LEF, slow Liberty, report folder
VIEW_TOP_CHECK = mkdir -p $(3) && VIEW_LEF=$(1) VIEW_SLOW_LIB=$(2) VIEW_FAST_LIB=$(VIEW_TEXT_DIR)/vaa_top_fast.lib \
    VIEW_SDC=$(VIEW_TEXT_DIR)/vaa_func_slow.sdc VIEW_WRAPPER=$(VIEW_WRAPPER) VIEW_REPORTS=$(3) \
    $(VIEW_OPENROAD) checks/view_top_check.tcl

.PHONY: check-views check-view-sdc check-view-lef check-view-liberty check-view-top selftest-views

check-views: check-view-sdc check-view-lef check-view-liberty check-view-top

check-view-sdc:
	@mkdir -p $(VIEW_CHECK_DIR)/sdc && rm -f $(VIEW_CHECK_DIR)/sdc/*.tsv
	@status=0; for mode in func shift; do \
	  for corner in slow fast; do \
	    for source in project hand-off; do \
	      project=$$(test $$mode = func && echo $(firstword $(FUNC_SDC)) || echo $(firstword $(SHIFT_SDC))); \
	      sdc=$$(test $$source = project && echo $$project || echo $(VIEW_TEXT_DIR)/vaa_$${mode}_$$corner.sdc); \
	      $(call VIEW_FLAT_SLACKS,$$sdc,$$corner,$(VIEW_CHECK_DIR)/sdc/$${source}_$${mode}_$$corner.tsv) \
	        || { echo "check-view-sdc: timing $$sdc at $$corner failed"; status=1; }; \
	    done; \
	  done; \
	  $(call VIEW_SDC_COMPARE,$$mode,$(foreach corner,slow fast,$(VIEW_CHECK_DIR)/sdc/project_$${mode}_$(corner).tsv),$(foreach corner,slow fast,$(VIEW_CHECK_DIR)/sdc/hand-off_$${mode}_$(corner).tsv)) \
	    || status=1; \
	done; exit $$status

check-view-lef:
	$(VIEW_LEF_CHECK) --lef $(VIEW_TEXT_DIR)/vaa_top.lef

check-view-liberty:
	@$(VIEW_MAKE_WRAPPER) && mkdir -p $(VIEW_CHECK_DIR)/liberty && rm -f $(VIEW_CHECK_DIR)/liberty/*.tsv
	@status=0; for corner in slow fast; do \
	  $(call VIEW_FLAT_SLACKS,$(VIEW_TEXT_DIR)/vaa_func_$$corner.sdc,$$corner,$(VIEW_CHECK_DIR)/liberty/flat_$$corner.tsv) \
	    || { echo "check-view-liberty: flat timing at $$corner failed"; status=1; }; \
	  $(call VIEW_MODEL_SLACKS,$(VIEW_TEXT_DIR)/vaa_top_$$corner.lib,$$corner,$(VIEW_CHECK_DIR)/liberty/view_$$corner.tsv) \
	    || { echo "check-view-liberty: timing of the view at $$corner failed"; status=1; }; \
	done; \
	$(call VIEW_LIB_COMPARE,slow,$(VIEW_CHECK_DIR)/liberty/view_slow.tsv,$(VIEW_CHECK_DIR)/liberty/flat_slow.tsv) || status=1; \
	$(call VIEW_LIB_COMPARE,fast,$(VIEW_CHECK_DIR)/liberty/view_fast.tsv,$(VIEW_CHECK_DIR)/liberty/flat_fast.tsv) || status=1; \
	exit $$status

check-view-top:
	@$(VIEW_MAKE_WRAPPER)
	$(call VIEW_TOP_CHECK,$(VIEW_TEXT_DIR)/vaa_top.lef,$(VIEW_TEXT_DIR)/vaa_top_slow.lib,$(VIEW_CHECK_DIR)/top) \
	  > $(VIEW_CHECK_DIR)/top/top.log 2>&1; status=$$?; \
	grep -e '^top pins' -e '^supply' -e '^crossing' -e '^routes' -e '^arcs' -e '^FAIL' -e 'VIEW TOP' $(VIEW_CHECK_DIR)/top/top.log; \
	test $$status -eq 0 && grep -q '^VIEW TOP PASS' $(VIEW_CHECK_DIR)/top/top.log

# Self-test: hand-off SDCs of both corners with the cube write stream's late input delay
# 0.2 ns short, a LEF with one pin 10 um inside the block, a LEF with a TopMetal2
# obstruction across the block between the first two bands of supply pins, and slow Liberty
# views without one setup arc, with a setup arc on a reset, and with clock-to-output arcs
# that lack their derates. Each check's good tables are timed again beside the bad ones.
VIEW_BAD = $(SELFTEST_DIR)/views

selftest-views: selftest-top-metal selftest-clock-offset
	@$(VIEW_MAKE_WRAPPER) && mkdir -p $(VIEW_BAD) && rm -f $(VIEW_BAD)/*.tsv
	for corner in slow fast; do \
	  $(CHECK_PYTHON) checks/view_bad_inputs.py sdc $(VIEW_TEXT_DIR)/vaa_func_$$corner.sdc $(VIEW_BAD)/vaa_func_$$corner.sdc \
	    || exit 1; \
	done
	$(CHECK_PYTHON) checks/view_bad_inputs.py lef $(VIEW_TEXT_DIR)/vaa_top.lef $(VIEW_BAD)/vaa_top.lef 'cw_data[7]'
	$(CHECK_PYTHON) checks/view_bad_inputs.py liberty $(VIEW_TEXT_DIR)/vaa_top_slow.lib $(VIEW_BAD)/vaa_top_slow.lib det_valid
	$(CHECK_PYTHON) checks/view_bad_inputs.py reset $(VIEW_TEXT_DIR)/vaa_top_slow.lib $(VIEW_BAD)/vaa_top_slow_reset.lib \
	  rst_core_n det_valid
	$(CHECK_PYTHON) checks/view_bad_inputs.py derates $(VIEW_TEXT_DIR)/vaa_top_slow.lib $(VIEW_BAD)/vaa_top_slow_derates.lib
	$(CHECK_PYTHON) checks/view_bad_inputs.py obstruction $(VIEW_TEXT_DIR)/vaa_top.lef $(VIEW_BAD)/vaa_top_obstructed.lef
	for corner in slow fast; do \
	  $(call VIEW_FLAT_SLACKS,$(firstword $(FUNC_SDC)),$$corner,$(VIEW_BAD)/project_$$corner.tsv) || exit 1; \
	  $(call VIEW_FLAT_SLACKS,$(VIEW_BAD)/vaa_func_$$corner.sdc,$$corner,$(VIEW_BAD)/bad_$$corner.tsv) || exit 1; \
	done
	$(call VIEW_FLAT_SLACKS,$(VIEW_TEXT_DIR)/vaa_func_slow.sdc,slow,$(VIEW_BAD)/flat_slow.tsv)
	$(call VIEW_MODEL_SLACKS,$(VIEW_BAD)/vaa_top_slow.lib,slow,$(VIEW_BAD)/view_slow.tsv)
	$(call VIEW_MODEL_SLACKS,$(VIEW_BAD)/vaa_top_slow_derates.lib,slow,$(VIEW_BAD)/view_derates_slow.tsv)
	$(call expect_failure,view_sdc_slow,$(call VIEW_SDC_COMPARE,func,$(VIEW_BAD)/project_slow.tsv $(VIEW_BAD)/project_fast.tsv,$(VIEW_BAD)/bad_slow.tsv $(VIEW_BAD)/bad_fast.tsv),FAIL  port cw_.* setup slow: )
	$(call expect_failure,view_sdc_fast,$(call VIEW_SDC_COMPARE,func,$(VIEW_BAD)/project_slow.tsv $(VIEW_BAD)/project_fast.tsv,$(VIEW_BAD)/bad_slow.tsv $(VIEW_BAD)/bad_fast.tsv),FAIL  port cw_.* setup fast: )
	$(call expect_failure,view_lef,$(VIEW_LEF_CHECK) --lef $(VIEW_BAD)/vaa_top.lef,FAIL  pin cw_data\[7\] lies 10 um inside)
	$(call expect_failure,view_lef_obstruction,$(VIEW_LEF_CHECK) --lef $(VIEW_BAD)/vaa_top_obstructed.lef,FAIL  1 obstruction on TopMetal2)
	$(call expect_failure,view_liberty,$(call VIEW_LIB_COMPARE,slow,$(VIEW_BAD)/view_slow.tsv,$(VIEW_BAD)/flat_slow.tsv),det_valid: no setup arc in the view)
	$(call expect_failure,view_liberty_signoff,$(call VIEW_LIB_COMPARE,slow,$(VIEW_BAD)/view_derates_slow.tsv,$(VIEW_BAD)/flat_slow.tsv),view against sign-off (ns): clock-to-output. early is [0-9.]* ns optimistic)
	$(call expect_failure,view_top_lef,$(call VIEW_TOP_CHECK,$(VIEW_BAD)/vaa_top.lef,$(VIEW_TEXT_DIR)/vaa_top_slow.lib,$(VIEW_BAD)/lef),No access point for u_block/cw_data\[7\])
	$(call expect_failure,view_top_obstruction,$(call VIEW_TOP_CHECK,$(VIEW_BAD)/vaa_top_obstructed.lef,$(VIEW_TEXT_DIR)/vaa_top_slow.lib,$(VIEW_BAD)/obstructed),FAIL  crossing: the global router finds no TopMetal2 route)
	$(call expect_failure,view_top_liberty,$(call VIEW_TOP_CHECK,$(VIEW_TEXT_DIR)/vaa_top.lef,$(VIEW_BAD)/vaa_top_slow.lib,$(VIEW_BAD)/lib),FAIL  det_valid has no setup arc from clk_core)
	$(call expect_failure,view_top_reset,$(call VIEW_TOP_CHECK,$(VIEW_TEXT_DIR)/vaa_top.lef,$(VIEW_BAD)/vaa_top_slow_reset.lib,$(VIEW_BAD)/reset),FAIL  rst_core_n has a setup arc in vaa_top_slow)
	@echo "selftest: every view check failed on its bad input"
