# Release 3.0: the 1.25 GHz speed grade of the one-lane block (sokcho_dm_1g25)
#
# A new base built from source: release 1.0's RTL, model, bench and case generator
# with release 1.1's patches, and any patch of the grade's own (1g25/*.patch), applied
# to a copy under its build folder. Every other step runs this Makefile again on that
# folder with the grade's settings: pclk at 800 ps in its constraints and design
# description, release 1.1's floorplan, spares as release 2.0 carries them, and the
# flow's port hold repair counted from sign-off's reference.

G_DIR := 1g25
G_BUILD := $(BUILD)/1g25
G_SOURCE := $(G_BUILD)/src
G_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(G_DIR)/*.patch))
G_DESIGN_JSON := $(G_BUILD)/design.json
G_CONFIG := signoff/sokcho_dm_1g25.toml
G_PERIOD_NS := 0.800

# The grade's settings for a run of this Makefile on its build folder
G_MAKE = $(MAKE) --no-print-directory BUILD=$(G_BUILD) TOP=sokcho_dm LANES=1 \
	DESIGN_JSON=$(G_DESIGN_JSON) SIGNOFF_CONFIG=$(G_CONFIG) SDC_FUNC=$(G_DIR)/func.sdc SDC_SHIFT=$(G_DIR)/shift.sdc \
	FLOORPLAN_SCRIPT=$(G_DIR)/floorplan.tcl FLOORPLAN_INPUTS="flow/floorplan.tcl $(G_DIR)/pins.txt" PIN_PLACES= SPARE_CELLS=$(X2_DIR)/spares.tcl SPARE_LIST=$(G_BUILD)/spares.txt \
	CLOCK_MEAN_REFERENCE="ss 173.7 ff 102.3" \
	FLOW_MARGINS=$(G_DIR)/port_reference.tcl FLOW_SDC_AFTER_PARASITICS=1 REFERENCE_ARRIVAL_LIMIT=0.5 \
	BENCH_FILES="$(G_SOURCE)/tb/bench_checks.sv $(G_SOURCE)/tb/sokcho_dm_tb.sv" \
	SCAN_TB=$(G_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(G_SOURCE)/tb/reset_known_tb.sv PORT_RESET_MAP=2

.PHONY: 1g25-source 1g25-bench 1g25-function 1g25-signoff 1g25-trial 1g25-handoff 1g25-pin-places 1g25-check-utilization-fails 1g25-picture 1g25-port-hold-reference-fails \
	1g25-sdc-check 1g25-sdc-check-fails

# Patched copy, with its cases and its design description
$(G_BUILD)/source.sha: FORCE
	@mkdir -p $(G_BUILD)/logs
	@$(call inputs_hash,$(ECO_COPIED) $(G_PATCHES) $(ECO_DIR)/bench_runs.txt $(DESIGN_JSON) $(ECO_DIR)/design_json.py $(G_DIR)/design_json.py,$(G_PERIOD_NS))
$(G_DESIGN_JSON): $(G_BUILD)/source.sha
	@rm -rf $(G_SOURCE) && mkdir -p $(G_SOURCE)/tests
	@cp -r rtl tb model $(G_SOURCE)/ && cp tests/gen_cases.py $(G_SOURCE)/tests/
	@for patch in $(G_PATCHES); do \
	  patch -s -d $(G_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 $(G_SOURCE)/tests/gen_cases.py > $(G_BUILD)/logs/cases.log 2>&1 || { tail -5 $(G_BUILD)/logs/cases.log; exit 1; }
	@python3 $(ECO_DIR)/design_json.py $(DESIGN_JSON) $(G_SOURCE) $(ECO_DIR)/bench_runs.txt \
	  | python3 $(G_DIR)/design_json.py $(G_PERIOD_NS) > $@
	@echo "1g25 source: $(words $(G_PATCHES)) patches applied in $(G_SOURCE), cases generated"
1g25-source: $(G_DESIGN_JSON)

# The pixel bench with its bound checkers on the grade's copy, and sign-off's function
# checks (bench, coverage, mutants) on it
1g25-bench: $(G_DESIGN_JSON)
	@$(G_MAKE) bench-checks BENCH_DIR=$(G_BUILD)/bench
1g25-function: $(G_DESIGN_JSON)
	signoff run $(G_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/1g25_function -j $(THREADS)

# Any other target of this Makefile on the grade: make 1g25-synth, 1g25-place ...
1g25-%: $(G_DESIGN_JSON) FORCE
	@$(G_MAKE) $*

# Sign-off of the grade from its own build folder: the layout to GDS, its feed points
# held to the committed ones, the sign-off command, then the project's own checks on
# its layout. Release 1.1's routed layout comes first, since the frozen table of the
# grade's configuration compares with it.
G_STEPS = clock-check $(SIGNOFF_STEPS)
1g25-signoff: $(G_DESIGN_JSON) eco-layout
	@$(G_MAKE) final power-sources
	@sed -n '/^\[power\]/,$$p' signoff/sokcho_dm_1g25.power_sources.toml | cmp -s - $(G_BUILD)/power_sources.toml \
	  || { echo "signoff/sokcho_dm_1g25.power_sources.toml differs from the grade's feed points: make 1g25-power-sources and copy it"; exit 1; }
	@status=0; signoff run $(G_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for step in $(G_STEPS); do \
	  if $(G_MAKE) $$step; then echo "PASS 1g25 $$step"; else echo "FAIL 1g25 $$step"; status=1; fi; \
	done; exit $$status

# The trial before routing: synthesis area, then per-stage slack, SRAM paths and the
# scan enable bound on the placed layout at SS, at release 1.1's period and at the grade's
G_TRIAL := $(G_BUILD)/trial
1g25-trial: $(G_DESIGN_JSON)
	@$(G_MAKE) place
	@rm -rf $(G_TRIAL) && mkdir -p $(G_TRIAL)
	@{ grep -h "FLOW-040" $(G_BUILD)/logs/1_synth.log; sed -n '/^Outline derivation/,/^  die/p' $(G_BUILD)/logs/2_floorplan.log; } \
	  | tee $(G_TRIAL)/synthesis.txt
	@for sdc in constraints/func.sdc $(G_DIR)/func.sdc; do \
	  period=$$(sed -n 's/^create_clock -name pclk -period \([0-9]*\) .*/\1/p' $$sdc); \
	  test -n "$$period" || { echo "no pclk period in $$sdc"; exit 1; }; \
	  echo "placed, pclk at $$period ps"; \
	  STAGE_DB=$(G_BUILD)/6_place.odb SDC_FUNC=$$sdc $(call run_pnr,scripts/stage_slack.tcl,$(G_TRIAL)/stage_slack_$$period.log); \
	  sed -n '/^Stage/,$$p' $(G_TRIAL)/stage_slack_$$period.log > $(G_TRIAL)/stage_slack_$$period.txt; \
	  TRIAL_DB=$(G_BUILD)/6_place.odb SDC_FUNC=$$sdc $(call run_pnr,scripts/trial_paths.tcl,$(G_TRIAL)/paths_$$period.log); \
	  sed -n '/^SRAM paths/,$$p' $(G_TRIAL)/paths_$$period.log > $(G_TRIAL)/paths_$$period.txt; \
	  cat $(G_TRIAL)/stage_slack_$$period.txt $(G_TRIAL)/paths_$$period.txt; \
	done

# Hand-off views of the grade, checked as release 1.0's are, and its abstract held to
# release 1.1's in size, pins and pin layers. The comparison must fail on a copy with
# m_axis_tvalid one track over and on one with it on M5.
G_HANDOFF := $(G_BUILD)/handoff
G_HANDOFF_CHECK := $(G_BUILD)/handoff_check
1g25-handoff: $(G_DESIGN_JSON)
	@test -f $(ECO_HANDOFF)/sokcho_dm.lef || $(MAKE) --no-print-directory eco-handoff
	@$(G_MAKE) handoff
	@python3 scripts/compare_abstracts.py $(ECO_HANDOFF)/sokcho_dm.lef $(G_HANDOFF)/sokcho_dm.lef
	@awk '/^  PIN m_axis_tvalid$$/ { pin = 1 } /^  END m_axis_tvalid$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); $$0 = "        " $$0 } { print }' \
	  $(G_HANDOFF)/sokcho_dm.lef > $(G_HANDOFF_CHECK)/moved_pin.lef
	@awk '/^  PIN m_axis_tvalid$$/ { pin = 1 } /^  END m_axis_tvalid$$/ { pin = 0 } \
	  pin && $$1 == "LAYER" { $$2 = "M5"; $$0 = "      " $$0 } { print }' \
	  $(G_HANDOFF)/sokcho_dm.lef > $(G_HANDOFF_CHECK)/pin_layer.lef
	@for damaged in moved_pin pin_layer; do \
	  ! cmp -s $(G_HANDOFF)/sokcho_dm.lef $(G_HANDOFF_CHECK)/$$damaged.lef || { echo "$$damaged: the damage matched nothing"; exit 1; }; \
	  if python3 scripts/compare_abstracts.py $(ECO_HANDOFF)/sokcho_dm.lef $(G_HANDOFF_CHECK)/$$damaged.lef \
	    > $(G_BUILD)/logs/compare_abstracts_$$damaged.log; then echo "abstract comparison passed $$damaged"; exit 1; fi; \
	  grep -h "^MISS" $(G_BUILD)/logs/compare_abstracts_$$damaged.log; \
	  echo "abstract comparison failed on $$damaged, as it must"; \
	done

# Pin places of release 1.1's routed layout, which the grade's floorplan takes
1g25-pin-places: $(ECO_LAYOUT).odb
	@{ echo "# Generated by \"make 1g25-pin-places\" (scripts/pin_places.py) from release 1.1's routed DEF"; \
	  echo "# ($$(sha256sum $(ECO_LAYOUT).def | cut -c1-16)...): pin, layer, lower left and upper right corners in um"; \
	  python3 scripts/pin_places.py $(ECO_LAYOUT).def; } > $(G_BUILD)/pins.txt
	@cmp -s $(G_BUILD)/pins.txt $(G_DIR)/pins.txt && echo "$(G_DIR)/pins.txt equals release 1.1's pins" \
	  || { echo "$(G_DIR)/pins.txt differs from release 1.1's pins in $(G_BUILD)/pins.txt"; exit 1; }

# The floorplan check must fail on a floorplan whose standard cells grew past the
# outline's band: a copy of the floorplan DEF with every SDFHx1 taken as an SDFHx3,
# about 250 um2 more, as a netlist synthesized larger for the shorter period would be
1g25-check-utilization-fails: $(G_DESIGN_JSON)
	@$(G_MAKE) place
	@sed 's/ SDFHx1_ASAP7_75t_L / SDFHx3_ASAP7_75t_L /' $(G_BUILD)/3_scan_swap.def > $(G_BUILD)/grown_floorplan.def
	@if CHECK_DB=$(G_BUILD)/6_place.odb FLOORPLAN_DEF=$(G_BUILD)/grown_floorplan.def SDC_FUNC=$(G_DIR)/func.sdc \
	  $(PNR_CMD) scripts/check_floorplan.tcl > $(G_BUILD)/logs/check_grown.log 2>&1; then \
	  echo "floorplan check passed a grown floorplan"; exit 1; fi
	@grep -q "^MISS utilization at the floorplan" $(G_BUILD)/logs/check_grown.log \
	  || { grep -h "^MISS" $(G_BUILD)/logs/check_grown.log; echo "floorplan check missed the utilization"; exit 1; }
	@grep -h "^MISS" $(G_BUILD)/logs/check_grown.log; echo "floorplan check failed on the grown floorplan, as it must"

# The routed layout's cells by pipeline stage, SLVT cells marked, with the table of
# stages and their SLVT share
1g25-picture: $(G_DESIGN_JSON)
	@$(G_MAKE) eco
	@NETLIST_DB=$(G_BUILD)/10_eco.odb NETLIST_V=$(abspath $(G_BUILD)/routed_stages.v) \
	  $(call run_pnr,scripts/equivalence_netlist.tcl,$(G_BUILD)/logs/routed_stages_netlist.log)
	@$(call stage_picture,$(G_BUILD)/10_eco.def,$(G_BUILD)/routed_stages.v) --mark-slvt --png $(G_BUILD)/stage_columns.png \
	  --title "sokcho_dm at 1.25 GHz, routed: standard cells by pipeline stage, SLVT cells in black" > $(G_BUILD)/stage_columns.txt
	@sed -n '1,/^$$/p;/^Stage  Registers/,/^All/p' $(G_BUILD)/stage_columns.txt

# The port reference bound must fail when the flow's session picks its reference before
# the parasitics, as the flow did before the grade
1g25-port-hold-reference-fails: $(G_DESIGN_JSON)
	@if $(G_MAKE) port-hold-reference FLOW_SDC_AFTER_PARASITICS=0 REFERENCE_DIR=$(G_BUILD)/port_hold_before \
	  > $(G_BUILD)/logs/port_hold_before.out 2>&1; then \
	  echo "port reference check passed a flow that reads its SDC before the parasitics"; exit 1; fi
	@grep -q "^MISS .*the flow's reference is" $(G_BUILD)/logs/port_hold_before.out \
	  || { tail -5 $(G_BUILD)/logs/port_hold_before.out; echo "port reference check failed, but not on the reference"; exit 1; }
	@grep -h "^MISS" $(G_BUILD)/logs/port_hold_before.out
	@echo "port reference check failed on a flow that reads its SDC before the parasitics, as it must"

# The grade's SDCs held to release 1.0's, line by line, but for the title, the pclk
# period and the one-period bounds. Shift mode runs pclk at 10 ns, so its bounds take
# the functional periods.
G_SDC_PERIODS = --periods-from constraints/func.sdc $(G_DIR)/func.sdc
1g25-sdc-check:
	@status=0; for mode in func shift; do \
	  python3 scripts/compare_sdc.py constraints/$$mode.sdc $(G_DIR)/$$mode.sdc $(G_SDC_PERIODS) || status=1; \
	done; exit $$status

# The comparison must fail on a copy of the functional SDC with the pixel input budget
# at 300 ps
1g25-sdc-check-fails:
	@mkdir -p $(G_BUILD)/logs
	@sed '/^set_input_delay .* -max 356 \$$pixel_inputs$$/s/ 356 / 300 /' $(G_DIR)/func.sdc > $(G_BUILD)/budget_changed.sdc
	@! cmp -s $(G_DIR)/func.sdc $(G_BUILD)/budget_changed.sdc || { echo "budget_changed: the damage matched nothing"; exit 1; }
	@if python3 scripts/compare_sdc.py constraints/func.sdc $(G_BUILD)/budget_changed.sdc $(G_SDC_PERIODS) \
	  > $(G_BUILD)/logs/compare_sdc_budget.log 2>&1; then \
	  echo "SDC comparison passed a copy with the pixel input budget changed"; exit 1; fi
	@grep -qF -- '-max 300 $$pixel_inputs" differs from constraints/func.sdc' $(G_BUILD)/logs/compare_sdc_budget.log \
	  || { cat $(G_BUILD)/logs/compare_sdc_budget.log; echo "SDC comparison failed, but not on the budget"; exit 1; }
	@grep -h "^MISS" $(G_BUILD)/logs/compare_sdc_budget.log
	@echo "SDC comparison failed on a copy with one budget changed, as it must"
