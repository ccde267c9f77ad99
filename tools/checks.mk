# Scan shift and four-state reset simulations in poppy, with their self-tests
# Included beside checks/checks.mk, which gives the paths and expect_failure.

CHECK_THREADS ?= 3
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# Scan shift on the stitched netlist with the kit's cell models, checked against the
# chains that the layout and the placement log give
SCAN_NETLIST ?= $(FLOW_DIR)/placed.v
SCAN_LAYOUT ?= $(FLOW_DIR)/placed.def
SCAN_LOG ?= $(FLOW_DIR)/place.log
SCAN_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_SRAM_MODELS)
SCAN_SIM = timeout 900 poppy sim -nospecify -DFUNCTIONAL --threads $(CHECK_THREADS) $(SCAN_MODELS) \
    tests/scan/vaa_scan_tb.sv +incdir+$(CHECK_DIR)/scan --top vaa_scan_tb --seed 1

# Four-state reset on the RTL, or on an ECO level's routed netlist with the kit's cell models
XPROP_MODELS ?= tests/models/sg13g2_slgcp_1.v
XPROP_RTL ?= $(sort $(wildcard rtl/*.sv))
XPROP_PARAMETERS ?=
XPROP_SIM = timeout 600 poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads $(CHECK_THREADS) --top vaa_xprop_tb --seed 1 \
    -GCORE_PERIOD=$(CORE_PERIOD_NS) $(XPROP_PARAMETERS)

.PHONY: check-scan check-xprop scan-chain-list selftest-scan selftest-xprop

scan-chain-list:
	@mkdir -p $(CHECK_DIR)/scan
	timeout 600 $(CHECK_PYTHON) checks/scan_chain_list.py --def $(SCAN_LAYOUT) --log $(SCAN_LOG) \
	  --liberty $(CHECK_LIBERTY) --lef $(CHECK_LEF) --include $(CHECK_DIR)/scan/scan_chains.svh \
	  --list $(CHECK_DIR)/scan/chains.txt

# A run passes only with exit status 0, the pass line and no fail line.
check-scan: scan-chain-list
	$(SCAN_SIM) $(SCAN_NETLIST) > $(CHECK_DIR)/scan/scan.log 2>&1; status=$$?; \
	grep -e '^chain' -e 'SCAN' -e 'rror' $(CHECK_DIR)/scan/scan.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(CHECK_DIR)/scan/scan.log \
	  && ! grep -q 'SCAN FAIL' $(CHECK_DIR)/scan/scan.log

check-xprop:
	@mkdir -p $(CHECK_DIR)/xprop
	printf '%s\n' $(CHECK_SRAM_MODELS) $(XPROP_MODELS) $(XPROP_RTL) \
	  tests/xprop/vaa_xprop_tb.sv > $(CHECK_DIR)/xprop/files.f
	$(XPROP_SIM) -f $(CHECK_DIR)/xprop/files.f > $(CHECK_DIR)/xprop/xprop.log 2>&1; status=$$?; \
	grep -e 'known' -e 'XPROP' -e 'rror' $(CHECK_DIR)/xprop/xprop.log; \
	test $$status -eq 0 && grep -q '^XPROP PASS' $(CHECK_DIR)/xprop/xprop.log \
	  && ! grep -q 'XPROP FAIL' $(CHECK_DIR)/xprop/xprop.log

# Self-tests: a netlist with two scan inputs swapped, and RTL with a beat counter left
# without its reset (the release RTL at every level)
selftest-scan: scan-chain-list
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/make_bad_inputs.py scan $(SCAN_NETLIST) $(SELFTEST_DIR)/placed_swapped.v
	$(call expect_failure,scan,$(SCAN_SIM) $(SELFTEST_DIR)/placed_swapped.v,SCAN FAIL chain)

selftest-xprop:
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) checks/make_bad_inputs.py rtl rtl $(SELFTEST_DIR)/rtl
	printf '%s\n' $(CHECK_SRAM_MODELS) tests/models/sg13g2_slgcp_1.v \
	  $(patsubst rtl/%,$(SELFTEST_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv))) tests/xprop/vaa_xprop_tb.sv \
	  > $(SELFTEST_DIR)/xprop_files.f
	$(call expect_failure,xprop,$(XPROP_SIM) -f $(SELFTEST_DIR)/xprop_files.f,XPROP FAIL snap_tvalid is unknown)
