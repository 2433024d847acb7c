# Sokcho-DM build: synthesis, floorplan, scan, placement and their checks

LANES ?= 2
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD := build
LOGS := $(BUILD)/logs

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export BUILD_DIR := $(BUILD)
export SDC_FUNC SDC_SHIFT

include tools/tools.mk

.PHONY: all synth floorplan scan-swap global-place scan-stitch place ci-flow check check-fails slack picture clean FORCE
.DELETE_ON_ERROR:

all: place

# Stages run again only when the content of their inputs changes. Each stage has a
# .sha file holding a hash of its inputs and settings, rewritten only when it differs.
# $(call inputs_hash,FILES,SETTINGS)
inputs_hash = mkdir -p $(LOGS); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LIBRARIES := flow/libraries.tcl

# Synthesis
$(BUILD)/1_synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@$(call inputs_hash,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))
$(BUILD)/1_synth/sokcho_dm.v: $(BUILD)/1_synth.sha
	@mkdir -p $(@D)
	@echo "synthesis, LANES=$(LANES)"
	@/usr/bin/time -f "synthesis: %e s" -o $(LOGS)/1_synth.time $(call run_synth,$(@D),$(LOGS)/1_synth.log)
	@grep -h "FLOW-040" $(LOGS)/1_synth.log; cat $(LOGS)/1_synth.time
synth: $(BUILD)/1_synth/sokcho_dm.v

# Layout stages: $(call layout_stage,NUMBER_NAME,SCRIPT,PREVIOUS)
define layout_stage
$(BUILD)/$(1).sha: $(3) FORCE
	@$$(call inputs_hash,$(3) flow/$(2).tcl $(LIBRARIES) $(SDC_FUNC) tools/tools.mk,LANES=$(LANES))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sha
	@echo "$(2)"
	@/usr/bin/time -f "$(2): %e s" -o $(LOGS)/$(1).time $$(call run_pnr,flow/$(2).tcl,$(LOGS)/$(1).log)
	@cat $(LOGS)/$(1).time
endef
$(eval $(call layout_stage,2_floorplan,floorplan,$(BUILD)/1_synth/sokcho_dm.v))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(BUILD)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(BUILD)/4_global_place.odb))
$(eval $(call layout_stage,6_place,place,$(BUILD)/5_scan_stitch.odb))

floorplan: $(BUILD)/2_floorplan.odb
scan-swap: $(BUILD)/3_scan_swap.odb
global-place: $(BUILD)/4_global_place.odb
scan-stitch: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_place.odb

# CI: the flow through global placement, then its gate in both modes
ci-flow: $(BUILD)/4_global_place.odb
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); echo "flow check, $$mode"; \
	  CHECK_DB=$(BUILD)/4_global_place.odb CHECK_SDC=$$sdc $(call run_pnr,scripts/flow_check.tcl,$(LOGS)/flow_check_$$mode.log); \
	  grep -h "^FAIL\|^flow check" $(LOGS)/flow_check_$$mode.log; \
	done

# Floorplan and scan targets on the placed database
check: $(BUILD)/6_place.odb
	@CHECK_DB=$(BUILD)/6_place.odb FLOORPLAN_DEF=$(BUILD)/3_scan_swap.def \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -h "^ok\|^MISS\|^floorplan check" $(LOGS)/check_floorplan.log

# The same check must fail on a damaged copy
check-fails: $(BUILD)/6_place.odb
	@CHECK_DB=$(BUILD)/6_place.odb DAMAGED_DB=$(BUILD)/damaged_place.odb \
	  $(call run_pnr,scripts/damage_floorplan.tcl,$(LOGS)/damage_floorplan.log)
	@if CHECK_DB=$(BUILD)/damaged_place.odb FLOORPLAN_DEF=$(BUILD)/3_scan_swap.def \
	  $(PNR_CMD) scripts/check_floorplan.tcl > $(LOGS)/check_damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged database"; exit 1; \
	else grep -h "^MISS" $(LOGS)/check_damaged.log; echo "floorplan check failed on the damaged copy, as it must"; fi

# Per-stage slack table, SLVT share and utilization
slack: $(BUILD)/6_place.odb
	@STAGE_DB=$(BUILD)/6_place.odb $(call run_pnr,scripts/stage_slack.tcl,$(LOGS)/stage_slack.log)
	@sed -n '/^Stage/,$$p' $(LOGS)/stage_slack.log | tee $(BUILD)/6_place.slack.txt

# Layout picture
picture: $(BUILD)/6_place.png
$(BUILD)/6_place.png: $(BUILD)/6_place.odb
	@PICTURE_DEF=$(BUILD)/6_place.def PICTURE_PNG=$(abspath $@) $(call run_picture,scripts/layout_picture.tcl,$(LOGS)/picture.log)

clean:
	rm -rf $(BUILD)/*
