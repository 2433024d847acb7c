# Sokcho-DM build: synthesis to GDS, and the checks along the way

# The design's top and its parameters; the two-lane derivative sets its own (x2/x2.mk).
TOP ?= sokcho_dm
LANES ?= 1
SYNTH_PARAMETERS ?= LANES=$(LANES)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
# Released pin places, which the floorplan moves every pin onto
PIN_PLACES ?= flow/pins.txt
export PIN_PLACES
THREADS ?= 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/sokcho_dm.toml
BUILD ?= build
LOGS := $(BUILD)/logs

# The last layout stage, which the routed checks and views read
ROUTED = $(BUILD)/10_eco

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export BUILD_DIR := $(BUILD)
export DESIGN_TOP := $(TOP)
export SDC_FUNC SDC_SHIFT

# The kit's SRAM macros that the design holds, whose views every stage reads
SRAM_MACROS ?= fakeram_256x128 fakeram_256x64
export SRAM_MACROS

include tools/tools.mk
include tools/sim.mk
include ci.mk
include eco/irq_enable/eco.mk
include x2/x2.mk
include eco/commit_done/commit_done.mk
include 1g25/grade.mk
include x2lp/x2lp.mk
include 4k/4k.mk

.PHONY: all synth floorplan scan-swap global-place scan-stitch place clock-tree global-route route eco gds final \
	equivalence routed-equivalence ci-flow ci-flow-fails ci-equivalence ci-early check check-fails slack routed-slack port-hold-reference port-hold-reference-fails routed-slack-fails clock-check-fails routed-check corners clock-check power-sources \
	picture stage-picture stage-picture-fails signoff handoff handoff-check handoff-check-fails worst-paths cell-growth \
	power-groups power-groups-fails early-power early-power-fails \
	exception-table exception-table-fails clean FORCE
.DELETE_ON_ERROR:

all: final

# Stages run again only when the content of their inputs changes. Each stage has a
# .sha file holding a hash of its inputs and settings, rewritten only when it differs.
# $(call inputs_hash,FILES,SETTINGS)
inputs_hash = mkdir -p $(LOGS); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Spare cells, which the derivative places before global routing
SPARE_CELLS ?=
SPARE_LIST ?=
export SPARE_CELLS SPARE_LIST

# Extra constraints for the flow's own repair, where a design needs them
FLOW_MARGINS ?=
export FLOW_MARGINS

# Global routing capacity adjustments of a design's own, where it needs them
ROUTE_ADJUSTMENTS ?=
export ROUTE_ADJUSTMENTS

# Stage tables split by lane, for the two-lane derivative
STAGE_BY_LANE ?=
export STAGE_BY_LANE

SHARED_SCRIPTS := flow/libraries.tcl flow/corner_slack.tcl flow/pin_channels.tcl $(FLOW_HOOKS) $(SPARE_CELLS) $(FLOW_MARGINS) $(ROUTE_ADJUSTMENTS)

# Synthesis
$(BUILD)/1_synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@$(call inputs_hash,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))
$(BUILD)/1_synth/$(TOP).v: $(BUILD)/1_synth.sha
	@mkdir -p $(@D)
	@echo "synthesis, LANES=$(LANES)"
	@/usr/bin/time -f "synthesis: %e s" -o $(LOGS)/1_synth.time $(call run_synth,$(@D),$(LOGS)/1_synth.log)
	@grep -h "FLOW-040" $(LOGS)/1_synth.log; cat $(LOGS)/1_synth.time
synth: $(BUILD)/1_synth/$(TOP).v

# Layout stages: $(call layout_stage,NUMBER_NAME,SCRIPT,PREVIOUS)
define layout_stage
$(BUILD)/$(1).sha: $(3) FORCE
	@$$(call inputs_hash,$(3) $(2) $(SHARED_SCRIPTS) $(SDC_FUNC) tools/tools.mk,LANES=$(LANES))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sha
	@echo "$(basename $(notdir $(2)))"
	@/usr/bin/time -f "$(basename $(notdir $(2))): %e s" -o $(LOGS)/$(1).time $$(call run_pnr,$(2),$(LOGS)/$(1).log)
	@cat $(LOGS)/$(1).time
endef
$(eval $(call layout_stage,2_floorplan,$(FLOORPLAN_SCRIPT),$(BUILD)/1_synth/$(TOP).v $(FLOORPLAN_INPUTS) $(if $(PIN_PLACES),flow/pin_places.tcl $(PIN_PLACES))))
$(eval $(call layout_stage,3_scan_swap,flow/scan_swap.tcl,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_global_place,flow/global_place.tcl,$(BUILD)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/4_global_place.odb))
$(eval $(call layout_stage,6_place,flow/place.tcl,$(BUILD)/5_scan_stitch.odb))
$(eval $(call layout_stage,7_clock_tree,flow/clock_tree.tcl,$(BUILD)/6_place.odb flow/scan_reorder.tcl))
$(eval $(call layout_stage,8_global_route,flow/global_route.tcl,$(BUILD)/7_clock_tree.odb))
$(eval $(call layout_stage,9_route,flow/route.tcl,$(BUILD)/8_global_route.odb))
$(eval $(call layout_stage,10_eco,flow/eco.tcl,$(BUILD)/9_route.odb))

floorplan: $(BUILD)/2_floorplan.odb
scan-swap: $(BUILD)/3_scan_swap.odb
global-place: $(BUILD)/4_global_place.odb
scan-stitch: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_place.odb
clock-tree: $(BUILD)/7_clock_tree.odb
global-route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_route.odb
eco: $(ROUTED).odb

# Routed views under the names that sign-off reads
FINAL := $(BUILD)/final
$(FINAL)/$(TOP).def: $(ROUTED).odb
	@mkdir -p $(@D)
	@for view in def v spef; do cp $(ROUTED).$$view $(FINAL)/$(TOP).$$view; done

# GDS from the routed DEF and the kit's cell layouts
gds: $(FINAL)/$(TOP).gds
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/stream_gds.py
	@echo "gds"
	@/usr/bin/time -f "gds: %e s" -o $(LOGS)/11_gds.time $(call run_stream,$<,$@,$(LOGS)/10_gds.log)
	@cat $(LOGS)/11_gds.time

# Routed views and their checks
final: $(FINAL)/$(TOP).gds clock-check
	@STAGE_DB=$(ROUTED).odb STAGE_TREE=1 STAGE_SPEF=$(ROUTED).spef \
	  $(call run_pnr,scripts/stage_corners.tcl,$(LOGS)/final_corners.log)
	@grep -h "worst slack" $(LOGS)/final_corners.log

# CI: the flow through placement after scan stitching, then its gate in both modes
ci-flow: $(BUILD)/6_place.odb
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); echo "flow check, $$mode"; \
	  CHECK_DB=$(BUILD)/6_place.odb CHECK_SDC=$$sdc $(call run_pnr,scripts/flow_check.tcl,$(LOGS)/flow_check_$$mode.log); \
	  grep -h "^FAIL\|^flow check" $(LOGS)/flow_check_$$mode.log; \
	done

# The same gate must fail on a damaged copy: an SDC without the cfg_clk clock and
# with a query that matches nothing, two overlapping macros and a cell without its supply
ci-flow-fails: $(BUILD)/6_place.odb
	@CHECK_DB=$(BUILD)/6_place.odb DAMAGED_DB=$(BUILD)/damaged_flow.odb \
	  $(call run_pnr,scripts/damage_flow.tcl,$(LOGS)/damage_flow.log)
	@{ grep -v 'create_clock -name cfg_clk' $(SDC_FUNC); echo 'set_load 10 [get_ports no_such_port]'; } > $(BUILD)/damaged_func.sdc
	@if CHECK_DB=$(BUILD)/damaged_flow.odb CHECK_SDC=$(BUILD)/damaged_func.sdc \
	  $(PNR_CMD) scripts/flow_check.tcl > $(LOGS)/flow_check_damaged.log 2>&1; then \
	  echo "flow check passed a damaged database"; exit 1; fi
	@for symptom in "matches nothing" "unconstrained endpoints" "overlap" "is not connected"; do \
	  grep -q "^FAIL.*$$symptom" $(LOGS)/flow_check_damaged.log || { echo "flow check missed: $$symptom"; exit 1; }; \
	done
	@grep -h "^FAIL" $(LOGS)/flow_check_damaged.log; echo "flow check failed on the damaged copy, as it must"

# Equivalence of the placed, stitched netlist with the RTL
# The check runs in the build's real folder, with its inputs one folder below.
EQUIV_DIR := $(BUILD)/equivalence
equivalence: $(BUILD)/6_place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	@cp -r $(BUILD)/1_synth/stages $(EQUIV_DIR)/inputs/stages
	@cp $(BUILD)/1_synth/reference/$(TOP).v $(EQUIV_DIR)/inputs/reference.v
	@cp $(BUILD)/1_synth/reference/$(TOP).v.boxes $(EQUIV_DIR)/inputs/reference.v.boxes
	@cp $(BUILD)/1_synth/reference/findings.txt $(EQUIV_DIR)/inputs/reference.findings
	@NETLIST_DB=$(BUILD)/6_place.odb NETLIST_V=$(EQUIV_DIR)/inputs/netlist.v \
	  $(call run_pnr,scripts/equivalence_netlist.tcl,$(LOGS)/equivalence_netlist.log)
	@echo "equivalence, 6_place against the RTL"
	@$(call run_equivalence,$(EQUIV_DIR),$(abspath $(LOGS))/equivalence.log)

ci-equivalence: equivalence

# The same proof for the routed netlist of the last stage
ROUTED_EQUIV_DIR := $(BUILD)/equivalence_routed
routed-equivalence: $(ROUTED).odb
	@rm -rf $(ROUTED_EQUIV_DIR) && mkdir -p $(ROUTED_EQUIV_DIR)/inputs
	@cp -r $(BUILD)/1_synth/stages $(ROUTED_EQUIV_DIR)/inputs/stages
	@cp $(BUILD)/1_synth/reference/$(TOP).v $(ROUTED_EQUIV_DIR)/inputs/reference.v
	@cp $(BUILD)/1_synth/reference/$(TOP).v.boxes $(ROUTED_EQUIV_DIR)/inputs/reference.v.boxes
	@cp $(BUILD)/1_synth/reference/findings.txt $(ROUTED_EQUIV_DIR)/inputs/reference.findings
	@NETLIST_DB=$(ROUTED).odb NETLIST_V=$(ROUTED_EQUIV_DIR)/inputs/netlist.v \
	  $(call run_pnr,scripts/equivalence_netlist.tcl,$(LOGS)/routed_equivalence_netlist.log)
	@echo "equivalence, $(notdir $(ROUTED)) against the RTL"
	@$(call run_equivalence,$(ROUTED_EQUIV_DIR),$(abspath $(LOGS))/routed_equivalence.log)

# Sign-off's early run on the placed layout
ci-early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def --out $(BUILD)/signoff/early -j $(THREADS)

# Floorplan and scan targets on the placed database
check: $(BUILD)/6_place.odb
	@CHECK_DB=$(BUILD)/6_place.odb FLOORPLAN_DEF=$(BUILD)/3_scan_swap.def \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -h "^ok\|^MISS\|^floorplan check" $(LOGS)/check_floorplan.log

# The same check must fail on a damaged copy, with these misses among others
CHECK_FAILS_SAYS ?= "256x128 mirrored"
DAMAGE_FLOORPLAN ?= scripts/damage_floorplan.tcl
check-fails: $(BUILD)/6_place.odb
	@CHECK_DB=$(BUILD)/6_place.odb DAMAGED_DB=$(BUILD)/damaged_place.odb \
	  $(call run_pnr,$(DAMAGE_FLOORPLAN),$(LOGS)/damage_floorplan.log)
	@if CHECK_DB=$(BUILD)/damaged_place.odb FLOORPLAN_DEF=$(BUILD)/3_scan_swap.def \
	  $(PNR_CMD) scripts/check_floorplan.tcl > $(LOGS)/check_damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged database"; exit 1; fi
	@for symptom in $(CHECK_FAILS_SAYS); do \
	  grep -q "^MISS $$symptom" $(LOGS)/check_damaged.log || { echo "floorplan check missed: $$symptom"; exit 1; }; \
	done
	@grep -h "^MISS" $(LOGS)/check_damaged.log; echo "floorplan check failed on the damaged copy, as it must"

# Per-stage slack table, SLVT share and utilization
slack: $(BUILD)/6_place.odb
	@STAGE_DB=$(BUILD)/6_place.odb $(call run_pnr,scripts/stage_slack.tcl,$(LOGS)/stage_slack.log)
	@sed -n '/^Stage/,$$p' $(LOGS)/stage_slack.log | tee $(BUILD)/6_place.slack.txt

# Per-stage slack on the routed, extracted layout, held to the 120 ps spread and the SLVT share
routed-slack: $(ROUTED).odb
	@STAGE_DB=$(ROUTED).odb STAGE_TREE=1 STAGE_SPEF=$(ROUTED).spef STAGE_LIMITS=1 \
	  $(call run_pnr,scripts/stage_slack.tcl,$(LOGS)/routed_slack.log)
	@sed -n '/^Stage/,$$p' $(LOGS)/routed_slack.log | tee $(ROUTED).slack.txt

# The mean pclk arrival that a design is held to, where it names one: corner and ps pairs
CLOCK_MEAN_REFERENCE ?=
export CLOCK_MEAN_REFERENCE

# SRAM clock gates that the floorplan check expects at the pin channels' mouths, where a design has them
SRAM_GATES ?=
export SRAM_GATES

# The macro check of a design whose floorplan is not release 1.0's
MACRO_CHECK ?=
export MACRO_CHECK

# A flow that reads its SDC again on the extracted layout, and the bound that holds its
# port reference to sign-off's, where a design has them
FLOW_SDC_AFTER_PARASITICS ?=
REFERENCE_ARRIVAL_LIMIT ?=
export FLOW_SDC_AFTER_PARASITICS REFERENCE_ARRIVAL_LIMIT

# The hold margin of the routed repair (flow/eco.tcl), which it adds at every endpoint,
# the input ports' included. Sign-off's hold slack at an input port is the flow's less
# the amount by which sign-off's port reference arrives earlier than the flow's, so a
# difference of up to this margin still leaves sign-off's hold met. That is the bound
# that the port reference check holds a layout to.
ROUTED_HOLD_MARGIN := 6

# Clock arrival that the input port budgets count from, at each corner alone as in
# sign-off and in the flow's two-corner session, with hold from the ports in both.
# The flow's session runs first, since the others time its reference pins too.
REFERENCE_DIR = $(BUILD)/port_hold_reference
port-hold-reference: $(ROUTED).odb
	@rm -rf $(REFERENCE_DIR) && mkdir -p $(REFERENCE_DIR)
	@for corners in "SS FF" SS FF TT; do \
	  REFERENCE_DB=$(ROUTED).odb REFERENCE_SPEF=$(ROUTED).spef REFERENCE_CORNERS="$$corners" REFERENCE_DIR=$(REFERENCE_DIR) \
	    $(call run_pnr,scripts/port_hold_reference.tcl,$(LOGS)/port_hold_$$(echo $$corners | tr -d ' ').log); \
	done
	@REFERENCE_TABLE="SS FF TT" REFERENCE_DIR=$(REFERENCE_DIR) \
	  $(call run_pnr,scripts/port_hold_reference.tcl,$(LOGS)/port_hold_reference.log)
	@sed -n '/^Clock arrival/,$$p' $(LOGS)/port_hold_reference.log | tee $(BUILD)/port_hold_reference.txt

# The same check must fail with no difference allowed between the two references
port-hold-reference-fails: $(ROUTED).odb
	@test -f $(REFERENCE_DIR)/flow.figures || $(MAKE) --no-print-directory port-hold-reference > /dev/null
	@if REFERENCE_TABLE="SS FF TT" REFERENCE_DIR=$(REFERENCE_DIR) REFERENCE_ARRIVAL_LIMIT=0 \
	  $(PNR_CMD) scripts/port_hold_reference.tcl > $(LOGS)/port_hold_reference_zero.log 2>&1; then \
	  echo "port reference check passed with no difference allowed"; exit 1; fi
	@grep -q "^MISS .*the flow's reference is" $(LOGS)/port_hold_reference_zero.log \
	  || { tail -5 $(LOGS)/port_hold_reference_zero.log; echo "port reference check failed, but not on the reference"; exit 1; }
	@grep -h "^MISS" $(LOGS)/port_hold_reference_zero.log
	@echo "port reference check failed with no difference allowed, as it must"

# Both checks must fail: skew at a tighter limit than the layout meets, and the mean
# arrival against a reference moved by twice the window
clock-check-fails: $(ROUTED).odb
	@if CLOCK_DB=$(ROUTED).odb CLOCK_SPEF=$(ROUTED).spef CLOCK_SKEW_LIMIT=10 \
	  $(PNR_CMD) scripts/clock_check.tcl > $(LOGS)/clock_check_tight.log 2>&1; then \
	  echo "clock check passed a 10 ps skew limit"; exit 1; fi
	@grep -h "^MISS" $(LOGS)/clock_check_tight.log; echo "clock check failed at a 10 ps skew limit, as it must"
	@if [ -n "$(CLOCK_MEAN_REFERENCE)" ]; then \
	  shifted=$$(echo "$(CLOCK_MEAN_REFERENCE)" | awk '{ for (i = 2; i <= NF; i += 2) $$i += 20; print }'); \
	  if CLOCK_DB=$(ROUTED).odb CLOCK_SPEF=$(ROUTED).spef CLOCK_MEAN_REFERENCE="$$shifted" \
	    $(PNR_CMD) scripts/clock_check.tcl > $(LOGS)/clock_check_mean.log 2>&1; then \
	    echo "clock check passed a mean arrival reference 20 ps later"; exit 1; fi; \
	  grep -q "^MISS SS mean register arrival" $(LOGS)/clock_check_mean.log \
	    || { echo "clock check failed, but not on the mean arrival"; exit 1; }; \
	  grep -h "^MISS" $(LOGS)/clock_check_mean.log; echo "clock check failed with a mean arrival reference 20 ps later, as it must"; \
	fi
routed-slack-fails: $(ROUTED).odb
	@if STAGE_DB=$(ROUTED).odb STAGE_TREE=1 STAGE_SPEF=$(ROUTED).spef STAGE_LIMITS=1 STAGE_SPREAD_LIMIT=50 \
	  $(PNR_CMD) scripts/stage_slack.tcl > $(LOGS)/routed_slack_tight.log 2>&1; then \
	  echo "stage check passed a 50 ps spread"; exit 1; fi
	@grep -h "^MISS" $(LOGS)/routed_slack_tight.log; echo "stage check failed at a 50 ps spread, as it must"

# Floorplan, pin and macro targets on the routed layout
# The floorplan that the pins and macros are held to: the design's own, or the base's
# for a metal-only change, which has none
CHECK_FLOORPLAN = $(BUILD)/3_scan_swap.def
routed-check: $(ROUTED).odb
	@CHECK_DB=$(ROUTED).odb FLOORPLAN_DEF=$(CHECK_FLOORPLAN) \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(LOGS)/check_routed.log)
	@grep -h "^MISS\|^floorplan check" $(LOGS)/check_routed.log

# Whole sign-off from a clean checkout: the layout to GDS, the feed points held to the
# committed ones, the sign-off command, then the project's own checks of what it leaves out.
SIGNOFF_STEPS := routed-slack routed-slack-fails clock-check-fails routed-check scan-sim scan-sim-fails scan-sim-verilator scan-sim-verilator-fails reset-sim reset-sim-fails
# Release 1.0's layout comes first, then the ECO on it, then the two-lane derivative
# and the metal-only ECO on it, then the 1.25 GHz grade, the low-power base and the
# 4K base, each with its own configuration.
signoff: final power-sources eco-final
	@sed -n '/^\[power\]/,$$p' signoff/power_sources.toml | cmp -s - $(BUILD)/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from this layout's feed points: make power-sources and copy it"; exit 1; }
	@$(MAKE) --no-print-directory power-sources ROUTED=$(ECO_LAYOUT)
	@sed -n '/^\[power\]/,$$p' signoff/power_sources.toml | cmp -s - $(BUILD)/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from the ECO layout's feed points"; exit 1; }
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; else echo "FAIL $$step"; status=1; fi; \
	done; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-steps || status=1; \
	$(MAKE) --no-print-directory x2-signoff || status=1; \
	$(MAKE) --no-print-directory cd-signoff || status=1; \
	$(MAKE) --no-print-directory 1g25-signoff || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory 4k-signoff || status=1; \
	exit $$status

# Setup and hold at SS and FF on the placed layout
corners: $(BUILD)/6_place.odb
	@STAGE_DB=$(BUILD)/6_place.odb $(call run_pnr,scripts/stage_corners.tcl,$(LOGS)/place_corners.log)
	@grep -h "worst slack" $(LOGS)/place_corners.log

# pclk insertion delay and skew on the routed, extracted layout
clock-check: $(ROUTED).odb
	@CLOCK_DB=$(ROUTED).odb CLOCK_SPEF=$(ROUTED).spef \
	  $(call run_pnr,scripts/clock_check.tcl,$(LOGS)/clock_check.log)
	@grep -h "^ok\|^MISS\|mean register arrival" $(LOGS)/clock_check.log
	@sed -n '/^Gated SRAM clocks/,/^clock check/p' $(LOGS)/clock_check.log | grep -v "^clock check" || true
	@grep -h "^clock check" $(LOGS)/clock_check.log

# Feed points of the SoC grid for the IR-drop analysis, as TOML
power-sources: $(ROUTED).odb
	@SOURCES_DB=$(ROUTED).odb $(PNR_CMD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 \
	  || { tail -5 $(LOGS)/power_sources.log; exit 1; }
	@sed -n '/^\[power\]/,$$p' $(LOGS)/power_sources.log > $(BUILD)/power_sources.toml
	@grep -c "M7" $(BUILD)/power_sources.toml | sed 's/^/feed point lines: /'

# Release database: the layout that the hand-off views come from (the last stage), with
# its DEF, netlist and SPEF beside it
RELEASE_DB = $(ROUTED).odb
RELEASE_DEF = $(RELEASE_DB:.odb=.def)
RELEASE_NETLIST = $(RELEASE_DB:.odb=.v)
RELEASE_SPEF = $(RELEASE_DB:.odb=.spef)
export RELEASE_DB RELEASE_DEF RELEASE_SPEF

# Hand-off views for the top level: GDS, netlist and SPEF of the release, the SDC of
# each mode, an abstract LEF, timing models of both modes at SS and FF, and the
# per-stage slack table. Each model is written in a session of its own, from the
# mode's SDC without set_driving_cell. The checks and their failing cases follow.
export HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CORNERS := ss ff
handoff: $(RELEASE_DB)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECK)
	@cp $(RELEASE_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	@cp $(RELEASE_SPEF) $(HANDOFF_DIR)/$(TOP).spef
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do cp $$sdc $(HANDOFF_DIR)/$(TOP)_$$(basename $$sdc); done
	@if [ -n "$(SPARE_LIST)" ]; then cp $(SPARE_LIST) $(HANDOFF_DIR)/$(TOP)_spares.txt; fi
	@echo "gds"
	@$(call run_stream,$(RELEASE_DEF),$(HANDOFF_DIR)/$(TOP).gds,$(LOGS)/handoff_gds.log)
	@echo "abstract LEF"
	@$(call run_pnr,flow/handoff_lef.tcl,$(LOGS)/handoff_lef.log)
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); \
	  grep -v '^set_driving_cell' $$sdc > $(HANDOFF_CHECK)/$${mode}_model.sdc; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "timing model, $$mode $$corner"; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_MODEL_SDC=$(HANDOFF_CHECK)/$${mode}_model.sdc \
	      $(call run_pnr,flow/handoff_timing.tcl,$(LOGS)/handoff_timing_$${mode}_$$corner.log); \
	  done; \
	done
	@echo "slack table"
	@for corner in $(HANDOFF_CORNERS); do \
	  STAGE_DB=$(RELEASE_DB) STAGE_TREE=1 STAGE_SPEF=$(RELEASE_SPEF) STAGE_CORNER=$$corner \
	    STAGE_ROWS=$(HANDOFF_CHECK)/stage_slack_$$corner.rows \
	    $(call run_pnr,scripts/stage_slack.tcl,$(LOGS)/handoff_slack_$$corner.log); \
	done
	@SETUP_ROWS=$(HANDOFF_CHECK)/stage_slack_ss.rows HOLD_ROWS=$(HANDOFF_CHECK)/stage_slack_ff.rows \
	  SLACK_TABLE=$(HANDOFF_DIR)/$(TOP)_stage_slack.txt SLACK_SOURCE=$(RELEASE_DB) \
	  $(call run_timer,scripts/slack_table.tcl,$(LOGS)/handoff_slack_table.log)
	@echo "views in $(HANDOFF_DIR): $$(ls $(HANDOFF_DIR) | tr '\n' ' ')"
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory handoff-check-fails

# The abstract against the release DEF, then each timing model in a wrapper against the
# release timed flat at the same corner and mode, port by port.
# A Liberty check counts from the clock at the block's pin, so both sides time the port
# bounds that the SDC gives without clock latency (resets, and scan inputs in functional
# mode) with it. The wrapper takes the false path to scan_out from the integration notes,
# in place of the SDC's own, which names ports that a top does not have.
handoff-check:
	@CHECK_DIR=$(HANDOFF_CHECK) ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef \
	  $(call run_pnr,scripts/check_abstract.tcl,$(LOGS)/check_abstract.log)
	@grep -h "^ok\|^MISS\|^abstract check" $(LOGS)/check_abstract.log
	@status=0; \
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); \
	  sed 's/^set_max_delay -ignore_clock_latency -from \[get_ports/set_max_delay -from [get_ports/' $$sdc \
	    > $(HANDOFF_CHECK)/$${mode}_block.sdc; \
	  grep -v '^set_false_path -to \[get_ports' $(HANDOFF_CHECK)/$${mode}_block.sdc > $(HANDOFF_CHECK)/$${mode}_wrapper.sdc; \
	  for corner in $(HANDOFF_CORNERS); do \
	    PORT_CORNER=$$corner PORT_SDC=$(HANDOFF_CHECK)/$${mode}_block.sdc PORT_TIMING=$(HANDOFF_CHECK)/block_$${mode}_$$corner.ports \
	      $(call run_pnr,scripts/block_port_timing.tcl,$(LOGS)/block_ports_$${mode}_$$corner.log); \
	    TIMING_MODEL=$(HANDOFF_DIR)/$(TOP)_$${mode}_$$corner.lib TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      TIMING_SDC=$(HANDOFF_CHECK)/$${mode}_wrapper.sdc PORT_TIMING=$(HANDOFF_CHECK)/block_$${mode}_$$corner.ports \
	      CHECK_DIR=$(HANDOFF_CHECK) $(TIMER_CMD) scripts/check_timing_models.tcl > $(LOGS)/check_model_$${mode}_$$corner.log 2>&1 \
	      || status=1; \
	    grep -h "^MISS\|^timing model\|Error" $(LOGS)/check_model_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Both checks must fail on damaged copies: the abstract with s_axis_tdata[5] one track
# off and M8 closed, and the functional SS model with m_axis_tdata[7] 5% slower
HANDOFF_DAMAGED := $(HANDOFF_CHECK)/damaged
handoff-check-fails:
	@mkdir -p $(HANDOFF_DAMAGED)
	@DAMAGE_LEF=$(HANDOFF_DIR)/$(TOP).lef DAMAGED_LEF=$(HANDOFF_DAMAGED)/$(TOP).lef \
	  DAMAGE_MODEL=$(HANDOFF_DIR)/$(TOP)_func_ss.lib DAMAGED_MODEL=$(HANDOFF_DAMAGED)/$(TOP)_func_ss.lib \
	  $(call run_timer,scripts/damage_views.tcl,$(LOGS)/damage_views.log)
	@if CHECK_DIR=$(HANDOFF_DAMAGED) ABSTRACT_LEF=$(HANDOFF_DAMAGED)/$(TOP).lef \
	  $(PNR_CMD) scripts/check_abstract.tcl > $(LOGS)/check_abstract_damaged.log 2>&1; then \
	  echo "abstract check passed a damaged abstract"; exit 1; fi
	@for symptom in "port s_axis_tdata.5.:" "obstructions also on M8"; do \
	  grep -q "^MISS $$symptom" $(LOGS)/check_abstract_damaged.log || { echo "abstract check missed: $$symptom"; exit 1; }; \
	done
	@grep -h "^MISS" $(LOGS)/check_abstract_damaged.log; echo "abstract check failed on the damaged copy, as it must"
	@if TIMING_MODEL=$(HANDOFF_DAMAGED)/$(TOP)_func_ss.lib TIMING_MODE=func TIMING_CORNER=ss \
	  TIMING_SDC=$(HANDOFF_CHECK)/func_wrapper.sdc PORT_TIMING=$(HANDOFF_CHECK)/block_func_ss.ports CHECK_DIR=$(HANDOFF_CHECK) \
	  $(TIMER_CMD) scripts/check_timing_models.tcl > $(LOGS)/check_model_damaged.log 2>&1; then \
	  echo "timing model check passed a damaged model"; exit 1; fi
	@grep -q "^MISS func SS *m_axis_tdata.7. " $(LOGS)/check_model_damaged.log \
	  || { echo "timing model check missed: m_axis_tdata[7]"; exit 1; }
	@grep -h "^MISS\|^timing model" $(LOGS)/check_model_damaged.log; echo "timing model check failed on the damaged copy, as it must"

# Layout picture
picture: $(ROUTED).png
$(ROUTED).png: $(ROUTED).odb
	@PICTURE_DEF=$(ROUTED).def PICTURE_PNG=$(abspath $@) $(call run_picture,scripts/layout_picture.tcl,$(LOGS)/picture.log)

# Placed cells coloured by pipeline stage, with each stage's centroid and x range
STAGE_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	$(addsuffix .lef,$(SRAM_MACROS)))
stage_picture = python3 scripts/stage_picture.py --def $(1) --netlist $(2) $(addprefix --lef ,$(STAGE_LEF))

# The placed netlist comes from the equivalence script, which drops the scan outputs;
# the picture does not follow them.
$(BUILD)/6_place.v: $(BUILD)/6_place.odb
	@NETLIST_DB=$< NETLIST_V=$(abspath $@) $(call run_pnr,scripts/equivalence_netlist.tcl,$(LOGS)/6_place_netlist.log)

stage-picture: $(BUILD)/stage_columns.png
$(BUILD)/stage_columns.png: $(BUILD)/6_place.v scripts/stage_picture.py
	@$(call stage_picture,$(BUILD)/6_place.def,$<) --png $@ \
	  --title "$(TOP), placed: standard cells by pipeline stage" > $(BUILD)/stage_columns.txt
	@cat $(BUILD)/stage_columns.txt

# The same script must stop on a layout whose registers carry no stage in their names
stage-picture-fails: $(BUILD)/6_place.v
	@sed 's/_s\([0-9][0-9]\)_/_t\1_/g' $(BUILD)/6_place.def > $(BUILD)/unstaged.def
	@sed 's/_s\([0-9][0-9]\)_/_t\1_/g' $< > $(BUILD)/unstaged.v
	@rm -f $(BUILD)/unstaged.png
	@if $(call stage_picture,$(BUILD)/unstaged.def,$(BUILD)/unstaged.v) --png $(BUILD)/unstaged.png \
	  > $(LOGS)/stage_picture_unstaged.log 2>&1; then \
	  echo "stage picture drew a layout without stage registers"; exit 1; fi
	@test ! -e $(BUILD)/unstaged.png || { echo "stage picture left a picture behind"; exit 1; }
	@grep -h "no register has _sNN_" $(LOGS)/stage_picture_unstaged.log
	@echo "stage picture stopped on a layout without stage registers, as it must"

clean:
	rm -rf $(BUILD)/*

# Worst paths of the routed layout: setup at SS in functional mode, hold at FF in both modes
PATHS_STAGES ?= 5 8 15
worst-paths: $(ROUTED).odb
	@for run in "SS $(SDC_FUNC) max" "FF $(SDC_FUNC) min" "FF $(SDC_SHIFT) min"; do \
	  set -- $$run; log=$(LOGS)/worst_paths_$$1_$$(basename $$2 .sdc)_$$3.log; \
	  PATHS_DB=$(ROUTED).odb PATHS_SPEF=$(ROUTED).spef PATHS_CORNER=$$1 PATHS_SDC=$$2 PATHS_SIDE=$$3 PATHS_STAGES="$(PATHS_STAGES)" \
	    $(call run_pnr,scripts/worst_paths.tcl,$$log); \
	  sed -n '/worst endpoints, ten a path group/,/^$$/p' $$log; \
	done

# Cells that placement, the clock tree and repair added to the synthesized netlist, by class
cell-growth: $(ROUTED).odb
	@python3 scripts/cell_growth.py $(BUILD)/1_synth/$(TOP).v $(ROUTED).v | tee $(BUILD)/cell_growth.txt

# Power of a sign-off run by group, its sums held to the run's report.json
POWER_SIGNOFF ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_DAMAGED := $(BUILD)/power_groups_damaged/$(notdir $(POWER_SIGNOFF))
POWER_TITLE ?=
power-groups:
	@python3 scripts/power_groups.py $(POWER_SIGNOFF) $(if $(POWER_TITLE),--title "$(POWER_TITLE)")

# The table must stop on a power report cut inside a row and on one that lost its last rows
power-groups-fails:
	@rm -rf $(POWER_DAMAGED) && mkdir -p $(POWER_DAMAGED)/power $(POWER_DAMAGED)/activity
	@cp $(POWER_SIGNOFF)/report.json $(POWER_DAMAGED)/
	@cp $(POWER_SIGNOFF)/power/clocks.log $(POWER_SIGNOFF)/power/*.lib $(POWER_DAMAGED)/power/
	@cp $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_DAMAGED)/activity/
	@for damage in "cut:head -c -60" "short:head -n -2000"; do \
	  name=$${damage%%:*}; $${damage#*:} $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DAMAGED)/power/instances.tsv; \
	  if python3 scripts/power_groups.py $(POWER_DAMAGED) > $(POWER_DAMAGED)/$$name.log 2>&1; then \
	    echo "power groups passed a report with damage $$name"; exit 1; fi; \
	  grep -h "^power groups:\|^MISS total" $(POWER_DAMAGED)/$$name.log; \
	done
	@grep -q "fields, not 6\|unparsed power" $(POWER_DAMAGED)/cut.log || { echo "power groups missed the cut row"; exit 1; }
	@grep -q "^MISS total" $(POWER_DAMAGED)/short.log || { echo "power groups missed the lost rows"; exit 1; }
	@echo "power groups failed on both damaged reports, as it must"

# Power of a layout at TT before sign-off: the workload run of design.json on the
# layout's netlist gives each net's activity, which the timer takes with estimated or
# extracted parasitics (EARLY_PARASITICS: placement, global_routing or a SPEF file).
# EARLY_TREE=1 for a layout with its clock trees.
EARLY_DB ?= $(BUILD)/6_place.odb
EARLY_DIR ?= $(BUILD)/early_power/$(basename $(notdir $(EARLY_DB)))
EARLY_PARASITICS ?= placement
EARLY_TREE ?=
EARLY_TITLE ?= Power by group of $(EARLY_DB), estimated with $(EARLY_PARASITICS) parasitics
early-power:
	@test -f $(EARLY_DB) || { echo "no layout $(EARLY_DB)"; exit 1; }
	@rm -rf $(EARLY_DIR) && mkdir -p $(EARLY_DIR)
	@NETLIST_DB=$(EARLY_DB) NETLIST_V=$(abspath $(EARLY_DIR))/netlist.v \
	  $(call run_pnr,scripts/power_netlist.tcl,$(EARLY_DIR)/netlist.log)
	@$(call run_activity,$(EARLY_DIR)/netlist.v,$(EARLY_DIR)/workload.saif,$(EARLY_DIR)/workload.log)
	@grep -h "^BENCH\|^FIGURE cycles" $(EARLY_DIR)/workload.log; cat $(EARLY_DIR)/workload.time
	@EARLY_SAIF=$(EARLY_DIR)/workload.saif EARLY_SCOPE=$(BENCH_TOP)/$(ACTIVITY_SCOPE) EARLY_DIR=$(EARLY_DIR) \
	  EARLY_DB=$(EARLY_DB) EARLY_PARASITICS=$(EARLY_PARASITICS) EARLY_TREE=$(EARLY_TREE) \
	  $(call run_pnr,scripts/early_power.tcl,$(EARLY_DIR)/power.log)
	@python3 scripts/power_groups.py $(EARLY_DIR) --config $(basename $(notdir $(SIGNOFF_CONFIG))) \
	  --analysis $(EARLY_DIR)/power/report_power.json --liberty $(SRAM_LIBERTY) --title "$(EARLY_TITLE)" \
	  > $(EARLY_DIR)/groups.txt || { cat $(EARLY_DIR)/groups.txt; exit 1; }
	@cat $(EARLY_DIR)/groups.txt

# The estimate must stop on a SAIF file that lost one net in a hundred
early-power-fails:
	@test -f $(EARLY_DIR)/workload.saif || { echo "no activity in $(EARLY_DIR): make early-power"; exit 1; }
	@mkdir -p $(EARLY_DIR)/damaged
	@awk '/^\(_[0-9]+_ \(T0/ && ++count % 100 == 0 {next} {print}' $(EARLY_DIR)/workload.saif > $(EARLY_DIR)/damaged/workload.saif
	@if EARLY_SAIF=$(EARLY_DIR)/damaged/workload.saif EARLY_SCOPE=$(BENCH_TOP)/$(ACTIVITY_SCOPE) EARLY_DIR=$(EARLY_DIR)/damaged \
	  EARLY_DB=$(EARLY_DB) EARLY_PARASITICS=$(EARLY_PARASITICS) EARLY_TREE=$(EARLY_TREE) \
	  $(PNR_CMD) scripts/early_power.tcl > $(EARLY_DIR)/damaged/power.log 2>&1; then \
	  echo "early power passed a SAIF file without every net"; exit 1; fi
	@grep -h "nets without activity" $(EARLY_DIR)/damaged/power.log \
	  || { tail -5 $(EARLY_DIR)/damaged/power.log; echo "early power failed, but not on the missing nets"; exit 1; }
	@echo "early power stopped on a SAIF file without every net, as it must"

# Endpoints that each exception of both modes covers on the routed layout, by class;
# only the scan input bound may cover a pixel-path endpoint
exception-table: $(ROUTED).odb
	@EXCEPTION_DB=$(ROUTED).odb EXCEPTION_SPEF=$(ROUTED).spef \
	  $(call run_pnr,scripts/exception_endpoints.tcl,$(LOGS)/exception_endpoints.log)
	@grep -h "^layout\|^pixel path" $(LOGS)/exception_endpoints.log
	@sed -n '/^Mode/,$$p' $(LOGS)/exception_endpoints.log | tee $(BUILD)/exception_table.txt

# The check must fail on a copy of the functional SDC with a false path to the D pin of
# one stage 12 register of the tone map
exception-table-fails: $(ROUTED).odb
	@mkdir -p $(BUILD)/exceptions
	@{ cat $(SDC_FUNC); echo '# Damaged copy: one pixel-path register cut out'; \
	  echo 'set_false_path -to [lindex [get_pins *u_tone_map*_s12_*/D] 0]'; } > $(BUILD)/exceptions/func.sdc
	@if EXCEPTION_DB=$(ROUTED).odb EXCEPTION_SPEF=$(ROUTED).spef SDC_FUNC=$(BUILD)/exceptions/func.sdc \
	  $(PNR_CMD) scripts/exception_endpoints.tcl > $(LOGS)/exception_endpoints_damaged.log 2>&1; then \
	  echo "exception check passed a false path to a pixel-path register"; exit 1; fi
	@grep -q "^MISS func line [0-9]* covers pixel-path endpoint .*u_tone_map.*_s12_.*/D: set_false_path" \
	  $(LOGS)/exception_endpoints_damaged.log || { echo "exception check missed the false path"; exit 1; }
	@grep -h "^MISS\|^exception check" $(LOGS)/exception_endpoints_damaged.log
	@echo "exception check failed on the damaged copy, as it must"
