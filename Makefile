# Build of the vaa block: synthesis, floorplan and placement
#
# A stage reruns only when the content of its inputs changes. Each stage has a key file
# that holds a checksum of its inputs and of the tool versions, and the key is rewritten
# only when that checksum changes, so a rebuilt netlist that comes out the same leaves
# the later stages alone.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/vaa_func.sdc constraints/vaa_common.sdc

include tools/tools.mk

.PHONY: synth floorplan place equivalence pictures force

synth: $(SYNTH_DIR)/vaa_top.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/placed.odb
equivalence: $(EQUIVALENCE_DIR)/passed
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/placed.png

# Content keys
define content_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.key: force
	$(call content_key,$(RTL) $(FUNC_SDC) tools/synth.tcl)

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/vaa_top.v force
	$(call content_key,$(SYNTH_DIR)/vaa_top.v $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/vaa.pins)

$(FLOW_DIR)/place.key: $(FLOW_DIR)/floorplan.odb force
	$(call content_key,$(FLOW_DIR)/floorplan.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl)

# Stages
$(SYNTH_DIR)/vaa_top.v: $(SYNTH_DIR)/inputs.key
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIS) $(SYNTH_DIR) constraints/vaa_func.sdc $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_DIR)/vaa_top.v \
	    $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.key
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

# Pictures of the stages
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1
	test -s $@
