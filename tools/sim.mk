# Testbench builds and runs with poppy (include it, or make -f tools/sim.mk TARGET)

SIM_THREADS ?= 4
SIM_BUILD ?= $(or $(BUILD),build)/tb
PERIOD_NS ?= $(or $(CORE_PERIOD_NS),8.51)
PYTHON ?= python3
VERILATE ?= poppy verilate
RUN_TIMEOUT ?= 120

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              tests/models/sg13g2_slgcp_1.v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TB_FILES := tb/vaa_tb.sv
CASE_FILES = $(wildcard tests/cases/*.hex)

# bench runs as TEST:SEED, the same set as the plusargs of the design description
BENCH_RUNS ?= workload:1 backpressure:1 backpressure:2 backpressure_bursts:3 core_reset:1 \
              apb_reset:1 coef:1 overrun:1 phases:1 registers:1

VERILATE_FLAGS := --binary --timing -Wno-fatal -DFUNCTIONAL --top-module vaa_tb \
                  -j $(SIM_THREADS) --threads 1
START_FLAGS ?= --x-initial unique --x-assign unique

TEST ?= workload
SEED ?= 1

.PHONY: tb-model tb-cases tb-build tb-run tb-start-states tb-sim tb-clean

tb-model:
	$(PYTHON) -m model.test_vaa_model

tb-cases:
	$(PYTHON) model/gen_cases.py

# two-state build, as the sign-off bench runs it
$(SIM_BUILD)/rtl/vaa_tb: $(RTL_FILES) $(TB_FILES) $(SIM_MODELS)
	@mkdir -p $(SIM_BUILD)
	$(VERILATE) $(VERILATE_FLAGS) --Mdir $(SIM_BUILD)/rtl $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) \
	  -o vaa_tb > $(SIM_BUILD)/rtl.build.log 2>&1 || { tail -n 30 $(SIM_BUILD)/rtl.build.log; exit 1; }

# the same with registers and memories started from random values or all ones
$(SIM_BUILD)/start/vaa_tb: $(RTL_FILES) $(TB_FILES) $(SIM_MODELS)
	@mkdir -p $(SIM_BUILD)
	$(VERILATE) $(VERILATE_FLAGS) $(START_FLAGS) --Mdir $(SIM_BUILD)/start $(SIM_MODELS) \
	  $(RTL_FILES) $(TB_FILES) -o vaa_tb > $(SIM_BUILD)/start.build.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/start.build.log; exit 1; }

tb-build: $(SIM_BUILD)/rtl/vaa_tb

# A run passes only with exit status 0, no BENCH FAIL or %Error, and BENCH PASS as the
# last line of its own output (the simulator's closing lines start with "- ").
define run_bench
	@mkdir -p $(SIM_BUILD)/logs; failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  for extra in $(2); do \
	    log=$(SIM_BUILD)/logs/$$test.$$seed.$$extra.log; \
	    plus=$$(echo $$extra | sed -n 's/^init\([0-9]\)$$/+verilator+rand+reset+\1 +verilator+seed+5/p'); \
	    start=$$(date +%s%N); \
	    timeout $(RUN_TIMEOUT) $(1) $$plus +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) \
	      > $$log 2>&1; status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	       && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	      printf '%-34s pass  %6d ms  %s\n' "$$test seed $$seed $$extra" $$milliseconds \
	        "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	      printf '%-34s FAIL  (status %s) %s\n' "$$test seed $$seed $$extra" $$status \
	        "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
endef

tb-run: $(SIM_BUILD)/rtl/vaa_tb $(CASE_FILES)
	$(call run_bench,$(SIM_BUILD)/rtl/vaa_tb,plain)

tb-start-states: $(SIM_BUILD)/start/vaa_tb $(CASE_FILES)
	$(call run_bench,$(SIM_BUILD)/start/vaa_tb,init1 init2)

# one run in the four-state simulator: make -f tools/sim.mk tb-sim TEST=coef SEED=1
tb-sim:
	@mkdir -p $(SIM_BUILD)/logs
	poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_MODELS) \
	  $(RTL_FILES) $(TB_FILES) --top vaa_tb +test=$(TEST) +seed=$(SEED) \
	  +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/logs/$(TEST).$(SEED).four_state.log 2>&1; \
	status=$$?; grep -e BENCH -e ERROR $(SIM_BUILD)/logs/$(TEST).$(SEED).four_state.log; \
	exit $$status

tb-clean:
	rm -rf $(SIM_BUILD)
