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
CHECK_LAYOUT ?= build/flow/placed.def
CHECK_NETLISTS ?= build/synth/vaa_top.v build/flow/placed.v
GRID_LAYOUT ?= build/flow/final.def
GRID_CURRENTS ?= build/signoff/vaa/ir/VDD.current.csv build/signoff/vaa/ir/VSS.current.csv

FLOORPLAN_CHECK = timeout 600 $(CHECK_PYTHON) checks/floorplan_check.py --rtl rtl/vaa_top.sv \
    --settings $(wildcard flow/*.tcl) --liberty $(CHECK_LIBERTY) --lef $(CHECK_LEF)
RESET_FANIN_CHECK = timeout 600 $(CHECK_PYTHON) checks/reset_fanin_check.py \
    --liberty $(CHECK_LIBERTY) --lef $(CHECK_SRAM_LEF)
READY_FANOUT_CHECK = timeout 600 $(CHECK_PYTHON) checks/ready_fanout_check.py \
    --liberty $(CHECK_LIBERTY) --lef $(CHECK_SRAM_LEF)
GRID_CURRENT_CHECK = timeout 600 $(CHECK_PYTHON) checks/grid_current_check.py \
    --lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef

.PHONY: check-floorplan check-reset-fanin check-ready-fanout check-grid-current check-clock-tree \
        check-selftest selftest-floorplan selftest-reset-fanin selftest-ready-fanout \
        selftest-grid-current selftest-clock-tree

check-floorplan:
	$(FLOORPLAN_CHECK) --def $(CHECK_LAYOUT) --pins flow/vaa.pins

check-reset-fanin:
	@failed=0; for netlist in $(CHECK_NETLISTS); do \
	  $(RESET_FANIN_CHECK) --netlist $$netlist || failed=1; \
	done; exit $$failed

check-ready-fanout:
	@failed=0; for netlist in $(CHECK_NETLISTS); do \
	  $(READY_FANOUT_CHECK) --netlist $$netlist || failed=1; \
	done; exit $$failed

check-grid-current:
	$(GRID_CURRENT_CHECK) --def $(GRID_LAYOUT) $(GRID_CURRENTS)

# Insertion delay and skew of the routed tree, from the flow's own extraction
CLOCK_LAYOUT ?= build/flow/final.def
CLOCK_PARASITICS ?= build/flow/final.spef
CLOCK_TREE_CHECK = timeout 600 openroad -no_splash -exit $(abspath checks/clock_tree_check.tcl)

check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock
	cd $(CHECK_DIR)/clock && CLOCK_DEF=$(abspath $(CLOCK_LAYOUT)) CLOCK_SPEF=$(abspath $(CLOCK_PARASITICS)) \
	  $(CLOCK_TREE_CHECK) > clock.log 2>&1; status=$$?; grep -e '^clock' -e 'CLOCK TREE' clock.log; \
	  test $$status -eq 0 && grep -q '^CLOCK TREE PASS' clock.log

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
                selftest-clock-tree \
                selftest-scan selftest-xprop
	@echo "selftest: every check failed on its bad input"

selftest-floorplan:
	$(call expect_failure,floorplan,$(FLOORPLAN_CHECK) --def $(CHECK_LAYOUT) --pins tests/cases/swapped_ports.pins,FAIL  south edge .*leaves the pin file)

selftest-reset-fanin:
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/make_bad_inputs.py reset build/synth/vaa_top.v \
	  $(SELFTEST_DIR)/vaa_top_port_reset.v $(CHECK_LIBERTY) $(CHECK_SRAM_LEF)
	$(call expect_failure,reset_fanin,$(RESET_FANIN_CHECK) --netlist $(SELFTEST_DIR)/vaa_top_port_reset.v,RESET_B from rst_core_n$$)

selftest-ready-fanout:
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/make_bad_inputs.py ready build/synth/vaa_top.v $(SELFTEST_DIR)/vaa_top_raw_stall.v
	$(call expect_failure,ready_fanout,$(READY_FANOUT_CHECK) --netlist $(SELFTEST_DIR)/vaa_top_raw_stall.v,snap_tready reaches [0-9]* other endpoints)

selftest-grid-current:
	$(call expect_failure,grid_current,$(GRID_CURRENT_CHECK) --def tests/cases/grid/grid.def tests/cases/grid/VDD.current.csv,FAIL  Metal1 .*1 over the limit)

# The placed layout has no tree yet, so its skew is far over the bar
selftest-clock-tree:
	@mkdir -p $(SELFTEST_DIR)/clock
	$(call expect_failure,clock_tree,(cd $(SELFTEST_DIR)/clock && CLOCK_DEF=$(abspath $(CHECK_LAYOUT)) CLOCK_SPEF= $(CLOCK_TREE_CHECK)),clock clk_core: FAIL)
