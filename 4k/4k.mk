# Release 5.0: the 4K derivative with half-depth line memories (sokcho_dm_4k)
#
# A new base built from source: release 1.0's RTL, model, bench and case generator
# with release 1.1's patches and the patches of this folder, applied to a copy under
# its build folder. The patches narrow the line memories to 120 words of six
# fakeram7_128x64, each behind a clock gate, limit GEOMETRY to 120 words and add
# LINE_WORDS. Every other step runs this Makefile again on that folder with the
# derivative's settings: its own outline, floorplan and pins, spares as release 3.0
# carries them, and the flow's port hold repair counted from sign-off's reference.

K_DIR := 4k
K_BUILD := $(BUILD)/4k
K_SOURCE := $(K_BUILD)/src
K_PATCHES ?= $(ECO_PATCHES) $(addprefix $(K_DIR)/,rtl.patch model.patch cases.patch tb.patch)
K_RUNS := $(ECO_DIR)/bench_runs.txt $(K_DIR)/bench_runs.txt
K_DESIGN_JSON := $(K_BUILD)/design.json
K_CONFIG := signoff/sokcho_dm_4k.toml
# For scripts that the rules below run directly, outside the base's settings
K_ENV = SRAM_MACROS=fakeram7_128x64 SDC_FUNC=$(K_DIR)/func.sdc SDC_SHIFT=$(K_DIR)/shift.sdc

# The base's settings for a run of this Makefile on its build folder
K_MAKE = $(MAKE) --no-print-directory BUILD=$(K_BUILD) TOP=sokcho_dm_4k LANES=1 \
	DESIGN_JSON=$(K_DESIGN_JSON) SIGNOFF_CONFIG=$(K_CONFIG) SRAM_MACROS=fakeram7_128x64 \
	SDC_FUNC=$(K_DIR)/func.sdc SDC_SHIFT=$(K_DIR)/shift.sdc \
	FLOORPLAN_SCRIPT=$(K_DIR)/floorplan.tcl FLOORPLAN_INPUTS="flow/pin_places.tcl $(K_DIR)/pins.txt" PIN_PLACES= \
	SPARE_CELLS=$(X2_DIR)/spares.tcl SPARE_LIST=$(K_BUILD)/spares.txt SRAM_GATES=6 MACRO_CHECK=$(K_DIR)/check_macros.tcl \
	DAMAGE_FLOORPLAN=$(K_DIR)/damage_floorplan.tcl CHECK_FAILS_SAYS='"block sums mirrored" "pixel inputs west" "clock gate .*u_mean_ram_0"' \
	FLOW_MARGINS=$(G_DIR)/port_reference.tcl FLOW_SDC_AFTER_PARASITICS=1 REFERENCE_ARRIVAL_LIMIT=$(ROUTED_HOLD_MARGIN) \
	BENCH_FILES="$(K_SOURCE)/tb/bench_checks.sv $(K_DIR)/sram_clock_check.sv $(K_SOURCE)/tb/sokcho_dm_tb.sv" \
	SCAN_TB=$(K_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(K_SOURCE)/tb/reset_known_tb.sv \
	VERILATOR_EXTRA_MODELS=$(LP_DIR)/verilator_cells.v PORT_RESET_MAP=2

.PHONY: 4k-source

# Patched copy, with its cases and its design description
$(K_BUILD)/source.sha: FORCE
	@mkdir -p $(K_BUILD)/logs
	@$(call inputs_hash,$(ECO_COPIED) $(K_PATCHES) $(K_RUNS) $(DESIGN_JSON) $(K_DIR)/design_json.py,)
$(K_DESIGN_JSON): $(K_BUILD)/source.sha
	@rm -rf $(K_SOURCE) && mkdir -p $(K_SOURCE)/tests
	@cp -r rtl tb model $(K_SOURCE)/ && cp tests/gen_cases.py $(K_SOURCE)/tests/
	@for patch in $(K_PATCHES); do \
	  patch -s -d $(K_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 $(K_SOURCE)/tests/gen_cases.py > $(K_BUILD)/logs/cases.log 2>&1 || { tail -5 $(K_BUILD)/logs/cases.log; exit 1; }
	@python3 $(K_DIR)/design_json.py $(DESIGN_JSON) $(K_SOURCE) $(K_RUNS) > $@
	@echo "4k source: $(words $(K_PATCHES)) patches applied in $(K_SOURCE), cases generated"
4k-source: $(K_DESIGN_JSON)

# Any other target of this Makefile on the base: make 4k-synth, 4k-place ...
4k-%: $(K_DESIGN_JSON) FORCE
	@$(K_MAKE) $*

# Pin places: release 1.1's pins moved onto the derivative's edges. The two outlines
# are release 1.0's fixed one (372 rows, 3,720 sites) and the derivative's (332 rows,
# 3,320 sites), each with a 1.08 um margin.
K_OLD_DIE := 203.04 102.6
K_DIE := 181.44 91.8
.PHONY: 4k-pin-places
4k-pin-places:
	@mkdir -p $(K_BUILD)
	@python3 $(K_DIR)/pin_places.py $(G_DIR)/pins.txt $(K_OLD_DIE) $(K_DIE) > $(K_BUILD)/pins.txt
	@cmp -s $(K_BUILD)/pins.txt $(K_DIR)/pins.txt && echo "$(K_DIR)/pins.txt equals the moved pins of release 1.1" \
	  || { echo "$(K_DIR)/pins.txt differs from the moved pins of release 1.1 in $(K_BUILD)/pins.txt"; exit 1; }

# Damaged copies of the derivative's RTL, in the style of release 2.0's: the file, the
# damage, the bench's message that must follow and the runs that must fail with it
k_rtl = $(filter %/rtl/$(1),$(RTL_FILES))

# GEOMETRY's limit left at release 1.1's 240 words, the limit applied to the width's
# low 7 bits, and LINE_WORDS reading zero
DAMAGE_k_limit_240_FILE = $(call k_rtl,register_file.v)
DAMAGE_k_limit_240_SED = s/(width_written > {1'b0, LINE_WORDS}) ? LINE_WORDS/(width_written > 8'd240) ? LINE_WORDS/
DAMAGE_k_limit_240_SAYS = read of 010 returned [0-9a-f]*, expected 00010078
DAMAGE_k_limit_240_RUNS = geometry
DAMAGE_k_limit_low_FILE = $(call k_rtl,register_file.v)
DAMAGE_k_limit_low_SED = s/wire \[7:0\] width_written = access_wdata\[7:0\];/wire [7:0] width_written = {1'b0, access_wdata[6:0]};/
DAMAGE_k_limit_low_SAYS = read of 010 returned [0-9a-f]*, expected 00010078
DAMAGE_k_limit_low_RUNS = geometry
DAMAGE_k_line_words_FILE = $(call k_rtl,register_file.v)
DAMAGE_k_line_words_SED = s/ADDR_LINE_WORDS: register_word = {25'd0, LINE_WORDS};/ADDR_LINE_WORDS: register_word = 32'd0;/
DAMAGE_k_line_words_SAYS = read of 005 returned 00000000, expected 00000078
DAMAGE_k_line_words_RUNS = geometry

# the block sums' two halves swapped on the read side only, and SRAM address bit 6 tied low
DAMAGE_k_sum_halves_FILE = $(call k_rtl,sram_128x72.v)
DAMAGE_k_sum_halves_SED = s/assign rdata = {high_rdata\[35:0\], low_rdata\[35:0\]};/assign rdata = {low_rdata[35:0], high_rdata[35:0]};/
DAMAGE_k_sum_halves_SAYS = beat [0-9]*: got [0-9a-f]*, expected
DAMAGE_k_sum_halves_RUNS = full_width
DAMAGE_k_address_6_FILE = $(call k_rtl,sram_128x64.v)
DAMAGE_k_address_6_SED = s/\.addr_in (addr),/.addr_in ({1'b0, addr[5:0]}),/
DAMAGE_k_address_6_SAYS = beat [0-9]*: got [0-9a-f]*, expected
DAMAGE_k_address_6_RUNS = full_width

# an SRAM gate's enable one cycle late, and its test pin tied high
DAMAGE_k_sram_late_FILE = $(call k_rtl,sram_128x64.v)
DAMAGE_k_sram_late_SED = s/^        .enable    (ce),/        .enable    (ce_late_q),/; \
	s/^    wire macro_clk;/&\n    reg  ce_late_q;\n\n    always @(posedge clk) begin\n        ce_late_q <= ce;\n    end/
DAMAGE_k_sram_late_SAYS = sram clock .*: macro clock \(did not rise\|rose\) in a pclk cycle whose ce_in was [01]
DAMAGE_k_sram_late_RUNS = full_width
DAMAGE_k_sram_test_FILE = $(call k_rtl,sram_128x64.v)
DAMAGE_k_sram_test_SED = s/^        .scan_en   (scan_en),/        .scan_en   (1'b1),/
DAMAGE_k_sram_test_SAYS = sram clock .*: macro clock rose in a pclk cycle whose ce_in was 0
DAMAGE_k_sram_test_RUNS = full_width

# curve bank 0's test pin tied high, sign-off's surviving mutant, which the bench's own
# clock gate checker kills
DAMAGE_k_bank0_test_FILE = $(call k_rtl,tone_curve.v)
DAMAGE_k_bank0_test_SED = /u_cg_bank0 (/,/);/s/(scan_en)/(1'b1)/
DAMAGE_k_bank0_test_SAYS = u_cg_bank0.gate_check passed an edge with its enable low
DAMAGE_k_bank0_test_RUNS = workload

K_DAMAGES = k_limit_240 k_limit_low k_line_words k_sum_halves k_address_6 k_sram_late k_sram_test k_bank0_test

.PHONY: bench-4k-fails 4k-bench 4k-bench-fails 4k-function
bench-4k-fails:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@$(foreach name,$(K_DAMAGES),$(call run_lane_damage,$(name));)

# The pixel bench with its bound checkers, the SRAM clock checker among them, on the
# derivative's copy; every run must report each of the six macros with no failure.
# Then sign-off's function checks (bench, coverage, mutants) on it.
k_run_reports = status=0; for log in $(1); do \
	  macros=$$(grep -c "^sram clock .* [1-9][0-9]* cycles judged, .* 0 failed$$" $$log); \
	  if [ "$$macros" != 6 ]; then echo "$$log: $$macros of 6 macros passed"; status=1; fi; \
	done; exit $$status
4k-bench: $(K_DESIGN_JSON)
	@$(K_MAKE) bench-checks BENCH_DIR=$(K_BUILD)/bench
	@grep -h "^sram clock" $(K_BUILD)/bench/test-full_width.log
	@$(call k_run_reports,$(K_BUILD)/bench/test-*.log)
4k-bench-fails: $(K_DESIGN_JSON)
	@$(K_MAKE) bench-4k-fails BENCH_DIR=$(K_BUILD)/bench
4k-function: $(K_DESIGN_JSON)
	signoff run $(K_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/4k_function -j $(THREADS)

# The derivative's SDCs held to release 1.0's, line by line, but for the title and the
# SRAM macro that the derates name
K_SDC_MACROS = --replace "{*/fakeram_256x128 */fakeram_256x64}" "*/fakeram7_128x64"
.PHONY: 4k-sdc-check 4k-sdc-check-fails
4k-sdc-check:
	@status=0; for mode in func shift; do \
	  python3 scripts/compare_sdc.py constraints/$$mode.sdc $(K_DIR)/$$mode.sdc $(K_SDC_MACROS) || status=1; \
	done; exit $$status

# The comparison must fail on a copy of the functional SDC with the pixel output budget
# at 400 ps
4k-sdc-check-fails:
	@mkdir -p $(K_BUILD)/logs
	@sed '/^set_output_delay .* -max 445 \$$pixel_outputs$$/s/ 445 / 400 /' $(K_DIR)/func.sdc > $(K_BUILD)/budget_changed.sdc
	@! cmp -s $(K_DIR)/func.sdc $(K_BUILD)/budget_changed.sdc || { echo "budget_changed: the damage matched nothing"; exit 1; }
	@if python3 scripts/compare_sdc.py constraints/func.sdc $(K_BUILD)/budget_changed.sdc $(K_SDC_MACROS) \
	  > $(K_BUILD)/logs/compare_sdc_budget.log 2>&1; then \
	  echo "SDC comparison passed a copy with the pixel output budget changed"; exit 1; fi
	@grep -qF -- '-max 400 $$pixel_outputs" differs from constraints/func.sdc' $(K_BUILD)/logs/compare_sdc_budget.log \
	  || { cat $(K_BUILD)/logs/compare_sdc_budget.log; echo "SDC comparison failed, but not on the budget"; exit 1; }
	@grep -h "^MISS" $(K_BUILD)/logs/compare_sdc_budget.log
	@echo "SDC comparison failed on a copy with one budget changed, as it must"

# Sign-off of the base from its own build folder: the layout to GDS, its feed points
# held to the committed ones, the sign-off command, then the project's own checks on
# its layout: the clock, per-stage slack, floorplan and pins, scan shift in both
# simulators and reset, each with its failing case, and the port hold reference.
K_STEPS = clock-check $(SIGNOFF_STEPS) check-fails port-hold-reference port-hold-reference-fails
.PHONY: 4k-signoff
4k-signoff: $(K_DESIGN_JSON)
	@$(K_MAKE) final power-sources
	@sed -n '/^\[power\]/,$$p' signoff/sokcho_dm_4k.power_sources.toml | cmp -s - $(K_BUILD)/power_sources.toml \
	  || { echo "signoff/sokcho_dm_4k.power_sources.toml differs from the base's feed points: make 4k-power-sources and copy it"; exit 1; }
	@status=0; signoff run $(K_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for step in $(K_STEPS); do \
	  if $(K_MAKE) $$step; then echo "PASS 4k $$step"; else echo "FAIL 4k $$step"; status=1; fi; \
	done; exit $$status

# The trial before routing: synthesis and the outline, then per-stage slack, SRAM paths,
# the scan enable bound and the clock gating checks on the placed layout with scan
# flops, the gates, OCV and uncertainty
K_TRIAL := $(K_BUILD)/trial
.PHONY: 4k-trial 4k-gate-checks
4k-trial: $(K_DESIGN_JSON)
	@$(K_MAKE) slack
	@rm -rf $(K_TRIAL) && mkdir -p $(K_TRIAL)
	@{ grep -h "FLOW-040" $(K_BUILD)/logs/1_synth.log; sed -n '/^Outline derivation/,/^  die/p' $(K_BUILD)/logs/2_floorplan.log; } \
	  | tee $(K_TRIAL)/synthesis.txt
	@cp $(K_BUILD)/6_place.slack.txt $(K_TRIAL)/stage_slack.txt
	@$(K_ENV) TRIAL_DB=$(K_BUILD)/6_place.odb $(call run_pnr,scripts/trial_paths.tcl,$(K_TRIAL)/paths.log)
	@sed -n '/^SRAM paths/,$$p' $(K_TRIAL)/paths.log | tee $(K_TRIAL)/paths.txt
	@for corner in ss ff; do \
	  $(K_ENV) GATE_DB=$(K_BUILD)/6_place.odb GATE_CORNER=$$corner $(call run_pnr,scripts/gate_checks.tcl,$(K_TRIAL)/gate_checks_$$corner.log); \
	  sed -n '/^Clock gating checks/,$$p' $(K_TRIAL)/gate_checks_$$corner.log | tee $(K_TRIAL)/gate_checks_$$corner.txt; \
	done

# The clock gating checks on the routed, extracted layout at SS and FF
4k-gate-checks: $(K_DESIGN_JSON)
	@$(K_MAKE) eco
	@for corner in ss ff; do \
	  $(K_ENV) GATE_DB=$(K_BUILD)/10_eco.odb GATE_CORNER=$$corner GATE_SPEF=$(K_BUILD)/10_eco.spef \
	    $(call run_pnr,scripts/gate_checks.tcl,$(K_BUILD)/logs/gate_checks_$$corner.log); \
	  sed -n '/^Clock gating checks/,$$p' $(K_BUILD)/logs/gate_checks_$$corner.log | tee $(K_BUILD)/gate_checks_$$corner.txt; \
	done

# Early power at TT on the globally routed layout with its clock trees, from the
# workload run on its netlist
.PHONY: 4k-early-power
4k-early-power: $(K_DESIGN_JSON)
	@$(K_MAKE) global-route
	@$(K_MAKE) early-power EARLY_DB=$(K_BUILD)/8_global_route.odb EARLY_DIR=$(K_BUILD)/early_power/global_route EARLY_TREE=1 \
	  EARLY_TITLE="Release 5.0 globally routed ($(K_BUILD)/8_global_route.odb), placement parasitics"

# Routing congestion of the globally routed layout, around the macros above all: the
# open router's congestion map on the placed cells and tree, with the flow's layers and
# adjustments, as a picture
.PHONY: 4k-congestion-picture
4k-congestion-picture: $(K_DESIGN_JSON)
	@$(K_MAKE) global-route
	@$(K_ENV) PICTURE_DEF=$(K_BUILD)/8_global_route.def PICTURE_PNG=$(abspath $(K_BUILD)/congestion.png) \
	  $(call run_picture,scripts/congestion_map.tcl,$(K_BUILD)/logs/congestion_map.log)
	@grep -h "^congestion" $(K_BUILD)/logs/congestion_map.log

# Hand-off views of the base, checked as release 3.0's are. The outline and pins are
# the derivative's own, so no earlier abstract is compared.
.PHONY: 4k-handoff
4k-handoff: $(K_DESIGN_JSON)
	@$(K_MAKE) handoff

# The routed layout's cells by pipeline stage, SLVT cells marked and a ring around each
# SRAM gate, with the table of stages and their SLVT share
K_GATES := u_cg\.u_icg$$
.PHONY: 4k-picture
4k-picture: $(K_DESIGN_JSON)
	@$(K_MAKE) eco
	@$(K_ENV) NETLIST_DB=$(K_BUILD)/10_eco.odb NETLIST_V=$(abspath $(K_BUILD)/routed_stages.v) \
	  $(call run_pnr,scripts/equivalence_netlist.tcl,$(K_BUILD)/logs/routed_stages_netlist.log)
	@python3 scripts/stage_picture.py --def $(K_BUILD)/10_eco.def --netlist $(K_BUILD)/routed_stages.v \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef) \
	  --mark-slvt --mark-gates '$(K_GATES)' --png $(K_BUILD)/stage_columns_routed.png \
	  --title "sokcho_dm_4k, routed: cells by pipeline stage, SLVT in black, SRAM gates ringed" > $(K_BUILD)/stage_columns_routed.txt
	@sed -n '1,/^$$/p;/^Stage  Registers/,/^All/p' $(K_BUILD)/stage_columns_routed.txt
