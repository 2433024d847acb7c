# Release 4.0: the two-lane derivative at reduced power (sokcho_dm_x2_lp)
#
# A new base built from source: release 2.1's RTL, model, bench and case generator
# (release 1.0's files with the patches of releases 1.1, 2.0 and 2.1) with the patch
# of this folder, applied to a copy under its build folder. The patch gates the
# clock of each SRAM by its registered chip enable and puts the register groups
# that load in few cycles behind gates of their own. Every other step runs this
# Makefile again on that folder with the derivative's settings, release 2.1's pins,
# the gates' fixed places and the flow's port hold repair counted from sign-off's
# reference, as release 3.0 does.

LP_DIR := x2lp
LP_BUILD := $(BUILD)/x2_lp
LP_SOURCE := $(LP_BUILD)/src
LP_PATCHES := $(CD_PATCHES) $(LP_DIR)/rtl.patch
LP_DESIGN_JSON := $(LP_BUILD)/design.json
LP_CONFIG := signoff/sokcho_dm_x2_lp.toml
# Checkers bound into the macro models. Sign-off's bench may not reach into the
# design, so sign-off takes them with the macro models (signoff/sokcho_dm_x2_lp.toml).
LP_CHECKERS := $(LP_DIR)/sram_clock_check.sv

# The base's settings for a run of this Makefile on its build folder
LP_MAKE = $(X2_MAKE) BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_DESIGN_JSON) SIGNOFF_CONFIG=$(LP_CONFIG) \
	FLOORPLAN_SCRIPT=$(LP_DIR)/floorplan.tcl FLOORPLAN_INPUTS="$(X2_DIR)/floorplan.tcl flow/pin_places.tcl $(LP_DIR)/pins.txt" PIN_PLACES= \
	SPARE_LIST=$(LP_BUILD)/spares.txt SRAM_GATES=5 CLOCK_MEAN_REFERENCE="ss 212.7 ff 124.6" \
	FLOW_MARGINS=$(G_DIR)/port_reference.tcl FLOW_SDC_AFTER_PARASITICS=1 REFERENCE_ARRIVAL_LIMIT=$(ROUTED_HOLD_MARGIN) \
	ROUTE_ADJUSTMENTS=$(LP_DIR)/route_adjustments.tcl \
	CHECK_FAILS_SAYS='"256x128 mirrored" "s_axis_tdata: lane 0 pins"' \
	BENCH_FILES="$(LP_SOURCE)/tb/bench_checks.sv $(LP_CHECKERS) $$(cat $(LP_REFERENCE)/files.txt 2>/dev/null) \
	  $(LP_DIR)/lockstep.sv $(LP_SOURCE)/tb/sokcho_dm_x2_tb.sv" \
	SCAN_TB=$(LP_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(LP_SOURCE)/tb/reset_known_tb.sv \
	VERILATOR_EXTRA_MODELS=$(LP_DIR)/verilator_cells.v PORT_RESET_MAP=3

.PHONY: lp-source lp-reference lp-reference-fails lp-bench lp-bench-fails bench-gate-fails lp-function lp-signoff \
	lp-trial lp-handoff lp-pin-places lp-load-shares lp-load-costs lp-load-costs-fails lp-early-power lp-early-power-fails

# Patched copy, with its cases and its design description
$(LP_BUILD)/source.sha: FORCE
	@mkdir -p $(LP_BUILD)/logs
	@$(call inputs_hash,$(ECO_COPIED) $(LP_PATCHES) $(X2_RUNS) $(DESIGN_JSON) $(X2_DIR)/design_json.py,)
$(LP_DESIGN_JSON): $(LP_BUILD)/source.sha
	@rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)/tests
	@cp -r rtl tb model $(LP_SOURCE)/ && cp tests/gen_cases.py $(LP_SOURCE)/tests/
	@for patch in $(LP_PATCHES); do \
	  patch -s -d $(LP_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 $(LP_SOURCE)/tests/gen_cases.py > $(LP_BUILD)/logs/cases.log 2>&1 || { tail -5 $(LP_BUILD)/logs/cases.log; exit 1; }
	@python3 $(X2_DIR)/design_json.py $(DESIGN_JSON) $(LP_SOURCE) $(X2_RUNS) > $@
	@echo "x2 lp source: $(words $(LP_PATCHES)) patches applied in $(LP_SOURCE), cases generated"
lp-source: $(LP_DESIGN_JSON)

# Release 2.1's RTL with its modules renamed r21_NAME, which the lock-step bench
# runs beside the base. The kit models the RVT clock gate only, so the bench takes
# a copy that names that twin, as it does for the base. That copy also has its own
# copies of the SRAM models, renamed r21_fakeram_*, because a bind may not reach
# below a bound instance and the SRAM clock checker binds into the models.
LP_REFERENCE := $(LP_BUILD)/reference
$(LP_REFERENCE)/files.txt: $(CD_DESIGN_JSON) $(LP_DIR)/prefix_modules.py $(SRAM_MODELS)
	@rm -rf $(LP_REFERENCE)
	@python3 $(LP_DIR)/prefix_modules.py $(CD_DESIGN_JSON) $(LP_REFERENCE)/rtl
	@mkdir -p $(LP_REFERENCE)/bench && for file in $$(cat $(LP_REFERENCE)/rtl/files.txt) $(SRAM_MODELS); do \
	  sed -e 's/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_R/' -e 's/\bfakeram_/r21_fakeram_/g' $$file \
	    > $(LP_REFERENCE)/bench/$$(basename $$file) || exit 1; \
	done
	@! grep -n "\bfakeram_" $(LP_REFERENCE)/bench/*.v
	@echo $(LP_REFERENCE)/bench/*.v > $@
lp-reference: $(LP_REFERENCE)/files.txt

# The pixel bench with its bound checkers and the lock-step comparison on the base's
# copy, and sign-off's function checks (bench, coverage, mutants) on it. Every run
# must report its comparison, its gates and its macros with no failure.
# $(call lp_run_reports,LOGS)
lp_run_reports = status=0; for log in $(1); do \
	  comparisons=$$(grep -c "^lock-step: outputs compared at [1-9][0-9]* clock edges, .*, no difference$$" $$log); \
	  gates=$$(grep -c "^lock-step gate .* [1-9][0-9]* cycles judged .* failed 0$$" $$log); \
	  macros=$$(grep -c "^sram clock .* [1-9][0-9]* cycles judged, .* 0 failed$$" $$log); \
	  if [ "$$comparisons $$gates $$macros" != "1 16 5" ]; then \
	    echo "$$log: $$comparisons comparisons, $$gates of 16 gates and $$macros of 5 macros passed"; status=1; fi; \
	done; exit $$status
lp-bench: $(LP_DESIGN_JSON) $(LP_REFERENCE)/files.txt
	@$(LP_MAKE) bench-checks BENCH_DIR=$(LP_BUILD)/bench
	@grep -h "^lock-step\|^sram clock" $(LP_BUILD)/bench/test-workload.log
	@$(call lp_run_reports,$(LP_BUILD)/bench/test-*.log)
lp-function: $(LP_DESIGN_JSON)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/x2_lp_function -j $(THREADS)

# Any other target of this Makefile on the base: make lp-synth, lp-place ...
lp-%: $(LP_DESIGN_JSON) $(LP_REFERENCE)/files.txt FORCE
	@$(LP_MAKE) $*

# Sign-off of the base from its own build folder: the layout to GDS, its feed points
# held to the committed ones, the sign-off command, then the project's own checks on
# its layout, the port reference among them. Release 2.1's routed layout comes first,
# since the frozen table of the base's configuration compares with it.
LP_STEPS = clock-check $(SIGNOFF_STEPS) port-hold-reference port-hold-reference-fails
lp-signoff: $(LP_DESIGN_JSON) cd-layout
	@$(LP_MAKE) final power-sources
	@sed -n '/^\[power\]/,$$p' signoff/sokcho_dm_x2_lp.power_sources.toml | cmp -s - $(LP_BUILD)/power_sources.toml \
	  || { echo "signoff/sokcho_dm_x2_lp.power_sources.toml differs from the base's feed points: make lp-power-sources and copy it"; exit 1; }
	@status=0; signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for step in $(LP_STEPS); do \
	  if $(LP_MAKE) $$step; then echo "PASS x2 lp $$step"; else echo "FAIL x2 lp $$step"; status=1; fi; \
	done; exit $$status

# Pin places of release 2.1's routed layout, which the base's floorplan takes
lp-pin-places: cd-layout
	@mkdir -p $(LP_BUILD)
	@{ echo "# Generated by \"make lp-pin-places\" (scripts/pin_places.py) from release 2.1's routed DEF"; \
	  echo "# ($$(sha256sum $(CD_LAYOUT).def | cut -c1-16)...): pin, layer, lower left and upper right corners in um"; \
	  python3 scripts/pin_places.py $(CD_LAYOUT).def; } > $(LP_BUILD)/pins.txt
	@cmp -s $(LP_BUILD)/pins.txt $(LP_DIR)/pins.txt && echo "$(LP_DIR)/pins.txt equals release 2.1's pins" \
	  || { echo "$(LP_DIR)/pins.txt differs from release 2.1's pins in $(LP_BUILD)/pins.txt"; exit 1; }

# Load shares of release 2.1's register groups and SRAM enables over its workload run,
# which decide the groups that take a gate
LP_SHARES := $(LP_BUILD)/load_shares
lp-load-shares: cd-source
	@mkdir -p $(LP_SHARES)
	@$(CD_MAKE) bench-load-shares BENCH_DIR=$(LP_SHARES) \
	  BENCH_FILES="$(CD_SOURCE)/tb/bench_checks.sv $(LP_DIR)/load_shares.sv $(CD_SOURCE)/tb/sokcho_dm_x2_tb.sv"

# The base's synthesized netlist proved against release 2.1's RTL (P-2). The register
# groups that moved from a load enable to a clock gate keep their registers, and the
# proof reads each library clock gate as an enable. The SRAMs are black boxes compared
# at their pins, and their clock pins differ from release 2.1's in every cycle without
# ce_in, so the netlist's copy clocks each macro from pclk as release 2.1 does: the
# proof compares ce_in, we_in, address and write data, and the gated clock pin is
# left to the SRAM clock check and the lock-step run.
LP_R21_EQUIV_DIR := $(LP_BUILD)/equivalence_release_2.1
.PHONY: lp-equivalence-release-2.1 lp-run-equivalence-release-2.1
lp-equivalence-release-2.1: cd-synth lp-synth
	@rm -rf $(LP_R21_EQUIV_DIR) && mkdir -p $(LP_R21_EQUIV_DIR)/inputs
	@cp -r $(LP_BUILD)/1_synth/stages $(LP_R21_EQUIV_DIR)/inputs/stages
	@cp $(CD_BUILD)/1_synth/reference/sokcho_dm_x2.v $(LP_R21_EQUIV_DIR)/inputs/reference.v
	@cp $(CD_BUILD)/1_synth/reference/sokcho_dm_x2.v.boxes $(LP_R21_EQUIV_DIR)/inputs/reference.v.boxes
	@cp $(CD_BUILD)/1_synth/reference/findings.txt $(LP_R21_EQUIV_DIR)/inputs/reference.findings
	@sed -e '/^module sokcho_dm_x2(/,/;/s/, scan_out)/)/' -e 's/^  output \[16:0\] scan_out;/  wire [16:0] scan_out;/' \
	  $(LP_BUILD)/1_synth/sokcho_dm_x2.v > $(LP_R21_EQUIV_DIR)/inputs/scan_out_removed.v
	@! grep -q 'output.*scan_out' $(LP_R21_EQUIV_DIR)/inputs/scan_out_removed.v || { echo "scan_out is still a port of the netlist's copy"; exit 1; }
	@python3 $(LP_DIR)/sram_clocks_ungated.py $(LP_R21_EQUIV_DIR)/inputs/scan_out_removed.v $(LP_R21_EQUIV_DIR)/inputs/netlist.v
	@rm $(LP_R21_EQUIV_DIR)/inputs/scan_out_removed.v
	@echo "equivalence, the base's synthesized netlist against release 2.1's RTL"
	@$(MAKE) --no-print-directory TOP=sokcho_dm_x2 EQUIV_JOB=tools/eqcheck_gates.yaml.in lp-run-equivalence-release-2.1
lp-run-equivalence-release-2.1:
	@$(call run_equivalence,$(LP_R21_EQUIV_DIR),$(abspath $(LP_BUILD)/logs)/equivalence_release_2.1.log)

# The trial before routing: per-stage slack, SRAM paths, the scan enable bound and the
# clock gating checks on the placed layout with scan flops, the gates, OCV and
# uncertainty
LP_TRIAL := $(LP_BUILD)/trial
.PHONY: lp-gate-checks lp-trial
lp-trial: $(LP_DESIGN_JSON)
	@$(LP_MAKE) slack
	@rm -rf $(LP_TRIAL) && mkdir -p $(LP_TRIAL)
	@{ grep -h "FLOW-040" $(LP_BUILD)/logs/1_synth.log; sed -n '/^Outline derivation/,/^  die/p' $(LP_BUILD)/logs/2_floorplan.log; } \
	  | tee $(LP_TRIAL)/synthesis.txt
	@cp $(LP_BUILD)/6_place.slack.txt $(LP_TRIAL)/stage_slack.txt
	@TRIAL_DB=$(LP_BUILD)/6_place.odb $(call run_pnr,scripts/trial_paths.tcl,$(LP_TRIAL)/paths.log)
	@sed -n '/^SRAM paths/,$$p' $(LP_TRIAL)/paths.log | tee $(LP_TRIAL)/paths.txt
	@for corner in ss ff; do \
	  GATE_DB=$(LP_BUILD)/6_place.odb GATE_CORNER=$$corner $(call run_pnr,scripts/gate_checks.tcl,$(LP_TRIAL)/gate_checks_$$corner.log); \
	  sed -n '/^Clock gating checks/,$$p' $(LP_TRIAL)/gate_checks_$$corner.log | tee $(LP_TRIAL)/gate_checks_$$corner.txt; \
	done

# The clock gating checks on the routed, extracted layout at SS and FF
lp-gate-checks: $(LP_DESIGN_JSON)
	@$(LP_MAKE) eco
	@for corner in ss ff; do \
	  GATE_DB=$(LP_BUILD)/10_eco.odb GATE_CORNER=$$corner GATE_SPEF=$(LP_BUILD)/10_eco.spef \
	    $(call run_pnr,scripts/gate_checks.tcl,$(LP_BUILD)/logs/gate_checks_$$corner.log); \
	  sed -n '/^Clock gating checks/,$$p' $(LP_BUILD)/logs/gate_checks_$$corner.log | tee $(LP_BUILD)/gate_checks_$$corner.txt; \
	done

# The floorplan check must fail on a placed copy with one SRAM gate moved 20 um up its
# pin channel
.PHONY: lp-check-gate-fails
lp-check-gate-fails: $(LP_DESIGN_JSON)
	@$(LP_MAKE) place
	@CHECK_DB=$(LP_BUILD)/6_place.odb DAMAGED_DB=$(LP_BUILD)/damaged_gate.odb \
	  $(call run_pnr,scripts/damage_sram_gate.tcl,$(LP_BUILD)/logs/damage_sram_gate.log)
	@if CHECK_DB=$(LP_BUILD)/damaged_gate.odb FLOORPLAN_DEF=$(LP_BUILD)/3_scan_swap.def SRAM_GATES=5 \
	  $(PNR_CMD) scripts/check_floorplan.tcl > $(LP_BUILD)/logs/check_gate_moved.log 2>&1; then \
	  echo "floorplan check passed an SRAM gate moved into its channel"; exit 1; fi
	@grep -q "^MISS clock gate .*inside the channel" $(LP_BUILD)/logs/check_gate_moved.log \
	  || { grep -h "^MISS" $(LP_BUILD)/logs/check_gate_moved.log; echo "floorplan check missed the moved gate"; exit 1; }
	@grep -h "^MISS" $(LP_BUILD)/logs/check_gate_moved.log; echo "floorplan check failed on an SRAM gate moved into its channel, as it must"

# Hand-off views of the base, checked as release 2.1's are, and its abstract held to
# release 2.1's in size, pins and pin layers. The comparison must fail on a copy with
# m_axis_tvalid one track over and on one with it on M5.
LP_HANDOFF := $(LP_BUILD)/handoff
LP_HANDOFF_CHECK := $(LP_BUILD)/handoff_check
lp-handoff: $(LP_DESIGN_JSON)
	@test -f $(CD_HANDOFF)/sokcho_dm_x2.lef || $(MAKE) --no-print-directory cd-handoff
	@$(LP_MAKE) handoff
	@python3 scripts/compare_abstracts.py $(CD_HANDOFF)/sokcho_dm_x2.lef $(LP_HANDOFF)/sokcho_dm_x2.lef
	@awk '/^  PIN m_axis_tvalid$$/ { pin = 1 } /^  END m_axis_tvalid$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); $$0 = "        " $$0 } { print }' \
	  $(LP_HANDOFF)/sokcho_dm_x2.lef > $(LP_HANDOFF_CHECK)/moved_pin.lef
	@awk '/^  PIN m_axis_tvalid$$/ { pin = 1 } /^  END m_axis_tvalid$$/ { pin = 0 } \
	  pin && $$1 == "LAYER" { $$2 = "M5"; $$0 = "      " $$0 } { print }' \
	  $(LP_HANDOFF)/sokcho_dm_x2.lef > $(LP_HANDOFF_CHECK)/pin_layer.lef
	@for damaged in moved_pin pin_layer; do \
	  ! cmp -s $(LP_HANDOFF)/sokcho_dm_x2.lef $(LP_HANDOFF_CHECK)/$$damaged.lef || { echo "$$damaged: the damage matched nothing"; exit 1; }; \
	  if python3 scripts/compare_abstracts.py $(CD_HANDOFF)/sokcho_dm_x2.lef $(LP_HANDOFF_CHECK)/$$damaged.lef \
	    > $(LP_BUILD)/logs/compare_abstracts_$$damaged.log; then echo "abstract comparison passed $$damaged"; exit 1; fi; \
	  grep -h "^MISS" $(LP_BUILD)/logs/compare_abstracts_$$damaged.log; \
	  echo "abstract comparison failed on $$damaged, as it must"; \
	done

# Damaged copies of the base's RTL, in the style of release 2.0's: the file, the
# damage, the checker's message that must follow and the runs that must fail with
# it. Each damaged copy then runs through the locked bench alone, to show what the
# checkers add.
LP_LOCKED_BENCH = $(LP_SOURCE)/tb/sokcho_dm_x2_tb.sv

# one output bit inverted in one pclk cycle, chosen by a cycle count from the pixel reset
LP_DAMAGE_COUNTER = s/^    localparam LANES = 2;/&\n    reg  [17:0] damage_cycle_q;/; \
	s/^    \/\/ ports$$/    always @(posedge pclk) begin\n        if (pclk_rst[0])\n            damage_cycle_q <= 18'd0;\n        else if (damage_cycle_q != 18'h3ffff)\n            damage_cycle_q <= damage_cycle_q + 18'd1;\n    end\n\n&/
DAMAGE_lp_output_bit_FILE = $(call x2_rtl,sokcho_dm_x2.v)
DAMAGE_lp_output_bit_SED = $(LP_DAMAGE_COUNTER); \
	s/(m_axis_tdata\[36\*lane +: 36\])/(lane_pixel[36*lane +: 36])/; \
	s/^    localparam LANES = 2;/&\n    wire [71:0] lane_pixel;\n    assign m_axis_tdata = lane_pixel ^ {71'd0, damage_cycle_q == 18'd3000};/
DAMAGE_lp_output_bit_SAYS = lock-step: m_axis_tdata is [0-9a-f]*, release 2.1 gives
DAMAGE_lp_output_bit_RUNS = workload
DAMAGE_lp_read_bit_FILE = $(call x2_rtl,sokcho_dm_x2.v)
DAMAGE_lp_read_bit_SED = $(LP_DAMAGE_COUNTER); \
	s/^        .cfg_rdata    (cfg_rdata),/        .cfg_rdata    (port_rdata),/; \
	s/^    localparam LANES = 2;/&\n    wire [31:0] port_rdata;\n    assign cfg_rdata = port_rdata ^ {31'd0, damage_cycle_q == 18'd3000};/
DAMAGE_lp_read_bit_SAYS = lock-step: cfg_rdata is [0-9a-f]*, release 2.1 gives
DAMAGE_lp_read_bit_RUNS = workload

# an SRAM gate's enable one cycle late, and an SRAM gate's test pin tied high
DAMAGE_lp_sram_late_FILE = $(call x2_rtl,sram_256x128.v)
DAMAGE_lp_sram_late_SED = s/^        .enable    (ce),/        .enable    (ce_late_q),/; \
	s/^    wire macro_clk;/&\n    reg  ce_late_q;\n\n    always @(posedge clk) begin\n        ce_late_q <= ce;\n    end/
DAMAGE_lp_sram_late_SAYS = sram clock .*u_sum_ram.*: macro clock \(did not rise\|rose\) in a pclk cycle whose ce_in was [01]
DAMAGE_lp_sram_late_RUNS = workload
DAMAGE_lp_sram_test_FILE = $(call x2_rtl,sram_256x64.v)
DAMAGE_lp_sram_test_SED = s/^        .scan_en   (scan_en),/        .scan_en   (1'b1),/
DAMAGE_lp_sram_test_SAYS = sram clock .*u_mean_ram_[0-3].*: macro clock rose in a pclk cycle whose ce_in was 0
DAMAGE_lp_sram_test_RUNS = workload

# register-group gates: a new gate's enable one cycle late and another's test pin
# tied high, and the same two damages on curve bank 0's gate of release 1.0
DAMAGE_lp_read_late_FILE = $(call x2_rtl,detail_block_sums.v)
DAMAGE_lp_read_late_SED = s/^        .enable    (read_captured_q),/        .enable    (read_late_q),/; \
	s/^    wire       read_clk;/&\n    reg        read_late_q;\n\n    always @(posedge clk) begin\n        read_late_q <= read_captured_q;\n    end/
DAMAGE_lp_read_late_SAYS = lock-step gate u_detail.u_block_sums.u_cg_read: gated clock \(did not rise\|rose\) in a cycle
DAMAGE_lp_read_late_RUNS = workload
DAMAGE_lp_min_test_FILE = $(call x2_rtl,frame_stats.v)
DAMAGE_lp_min_test_SED = /u_cg_min (/,/);/s/(scan_en)/(1'b1)/
DAMAGE_lp_min_test_SAYS = lock-step gate u_stats.u_cg_min: gated clock rose in a cycle in which release 2.1 does not load
DAMAGE_lp_min_test_RUNS = workload
DAMAGE_lp_bank0_late_FILE = $(call x2_rtl,tone_curve.v)
DAMAGE_lp_bank0_late_SED = /u_cg_bank0 (/,/);/s/(bank0_enable)/(bank0_late_q)/; \
	s/^    wire bank1_clk;/&\n    reg  bank0_late_q;\n\n    always @(posedge clk) begin\n        bank0_late_q <= bank0_enable;\n    end/
DAMAGE_lp_bank0_late_SAYS = lock-step gate u_curve.u_cg_bank0: gated clock \(did not rise\|rose\) in a cycle
DAMAGE_lp_bank0_late_RUNS = workload
DAMAGE_lp_bank0_test_FILE = $(call x2_rtl,tone_curve.v)
DAMAGE_lp_bank0_test_SED = /u_cg_bank0 (/,/);/s/(scan_en)/(1'b1)/
DAMAGE_lp_bank0_test_SAYS = lock-step gate u_curve.u_cg_bank0: gated clock rose in a cycle in which release 2.1 does not load
DAMAGE_lp_bank0_test_RUNS = workload

LP_DAMAGES = lp_output_bit lp_read_bit lp_sram_late lp_sram_test lp_read_late lp_min_test lp_bank0_late lp_bank0_test

# $(call run_lp_damage,NAME)
run_lp_damage = $(call run_lane_damage,$(1)); \
	for run in $(DAMAGE_$(1)_RUNS); do \
	  log=$(BENCH_DIR)/damaged_$(1)/$$run.locked.log; plusargs=$$(grep "^+test=$$run " $(BENCH_DIR)/runs.txt); \
	  if $(let BENCH_FILES,$(LP_LOCKED_BENCH),$(call run_bench,$(BENCH_DIR)/damaged_$(1),$$plusargs,$$log)); then \
	    echo "  $$run: the locked bench alone passes this copy"; \
	  else echo "  $$run: the locked bench alone fails it too: $$(grep -h -m 1 "^ERROR\|^BENCH" $$log)"; fi; \
	done

bench-gate-fails:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@$(foreach name,$(LP_DAMAGES),$(call run_lp_damage,$(name));)

# A copy of release 2.1's top with a comment between the register port's module
# and instance names, which the rename does not see and must refuse
LP_REFERENCE_DAMAGED := $(LP_BUILD)/damaged_reference
lp-reference-fails: $(CD_DESIGN_JSON)
	@rm -rf $(LP_REFERENCE_DAMAGED) && mkdir -p $(LP_REFERENCE_DAMAGED)
	@sed 's/^    register_port u_port (/    register_port \/* cfg_clk side *\/ u_port (/' $(CD_SOURCE)/rtl/sokcho_dm_x2.v > $(LP_REFERENCE_DAMAGED)/sokcho_dm_x2.v
	@! cmp -s $(CD_SOURCE)/rtl/sokcho_dm_x2.v $(LP_REFERENCE_DAMAGED)/sokcho_dm_x2.v || { echo "damage to sokcho_dm_x2.v matched nothing"; exit 1; }
	@sed 's#"$(CD_SOURCE)/rtl/sokcho_dm_x2.v"#"$(LP_REFERENCE_DAMAGED)/sokcho_dm_x2.v"#' $(CD_DESIGN_JSON) > $(LP_REFERENCE_DAMAGED)/design.json
	@if python3 $(LP_DIR)/prefix_modules.py $(LP_REFERENCE_DAMAGED)/design.json $(LP_REFERENCE_DAMAGED)/out \
	  > $(LP_REFERENCE_DAMAGED)/rename.log 2>&1; then echo "the rename passed a module left unrenamed"; exit 1; fi
	@grep -h "sokcho_dm_x2.v:[0-9]*: register_port left unrenamed" $(LP_REFERENCE_DAMAGED)/rename.log \
	  || { cat $(LP_REFERENCE_DAMAGED)/rename.log; echo "the rename failed without naming register_port"; exit 1; }
	@echo "the rename refused the copy with register_port left unrenamed, as it must"

# Every damaged copy must fail its runs with its checker's message, and a run of the
# locked bench alone, which has none of the checkers' reports, must fail lp-bench's
# count of them
lp-bench-fails: $(LP_DESIGN_JSON) $(LP_REFERENCE)/files.txt lp-reference-fails
	@$(LP_MAKE) bench-gate-fails BENCH_DIR=$(LP_BUILD)/bench LP_LOCKED_BENCH=$(LP_LOCKED_BENCH)
	@log=$(LP_BUILD)/bench/damaged_lp_read_bit/workload.locked.log; \
	if ($(call lp_run_reports,$$log)) > $(LP_BUILD)/bench/reports_missing.txt; then \
	  echo "the count of the checkers' reports passed a run without them"; exit 1; fi; \
	grep -h "0 comparisons, 0 of 16 gates and 0 of 5 macros passed" $(LP_BUILD)/bench/reports_missing.txt \
	  || { cat $(LP_BUILD)/bench/reports_missing.txt; echo "the count failed without naming the missing reports"; exit 1; }; \
	echo "the count of the checkers' reports failed a run without them, as it must"

# What each of those groups cost in release 2.1's sign-off run, and with LP_COST_AFTER
# (a power run of the same form, such as an early estimate) what it draws in the base
LP_COST_SIGNOFF ?= $(BUILD)/signoff/sokcho_dm_x2_eco1
LP_COST_AFTER ?=
lp-load-costs: lp-load-shares
	@python3 $(LP_DIR)/load_costs.py $(LP_SHARES)/workload.log $(LP_COST_SIGNOFF) $(if $(LP_COST_AFTER),--after $(LP_COST_AFTER))

# The costs must stop where a group's output toggles in more cycles than it loads in,
# here the read word at a load share cut from 4.78% to 1%
lp-load-costs-fails:
	@test -f $(LP_SHARES)/workload.log || { echo "no load shares in $(LP_SHARES): make lp-load-shares"; exit 1; }
	@sed 's/\(read word .* loads \) *2520 /\1    527 /' $(LP_SHARES)/workload.log > $(LP_SHARES)/damaged.log
	@! cmp -s $(LP_SHARES)/workload.log $(LP_SHARES)/damaged.log || { echo "the damage matched nothing"; exit 1; }
	@if python3 $(LP_DIR)/load_costs.py $(LP_SHARES)/damaged.log $(LP_COST_SIGNOFF) > $(LP_SHARES)/damaged_costs.log 2>&1; then \
	  echo "load costs passed a read word that toggles more often than it loads"; exit 1; fi
	@grep -h "^MISS block sums, read word: an output toggles" $(LP_SHARES)/damaged_costs.log \
	  || { cat $(LP_SHARES)/damaged_costs.log; echo "load costs failed, but not on the read word"; exit 1; }
	@echo "load costs failed on the damaged share, as it must"

# Early power of the base on its placed and globally routed layouts, and of release
# 2.1's routed layout by the same method, against which it is calibrated: once with
# placement parasitics as for the base, once with the layout's extracted SPEF. The
# base's layouts are brought up to date first; release 2.1's comes from make cd-layout.
LP_EARLY_PLACED ?= $(LP_BUILD)/6_place.odb
LP_EARLY_ROUTED ?= $(LP_BUILD)/8_global_route.odb
LP_EARLY_RELEASE ?= $(CD_LAYOUT).odb
LP_EARLY_DIR := $(LP_BUILD)/early_power
lp-early-power: $(LP_DESIGN_JSON) cd-source
	@$(LP_MAKE) global-route
	@$(LP_MAKE) early-power EARLY_DB=$(LP_EARLY_PLACED) EARLY_DIR=$(LP_EARLY_DIR)/placed \
	  EARLY_TITLE="Release 4.0 placed ($(LP_EARLY_PLACED)), placement parasitics, no clock trees"
	@$(LP_MAKE) early-power EARLY_DB=$(LP_EARLY_ROUTED) EARLY_DIR=$(LP_EARLY_DIR)/global_route EARLY_TREE=1 \
	  EARLY_TITLE="Release 4.0 globally routed ($(LP_EARLY_ROUTED)), placement parasitics"
	@$(CD_MAKE) early-power EARLY_DB=$(LP_EARLY_RELEASE) EARLY_DIR=$(LP_EARLY_DIR)/release_2.1 EARLY_TREE=1 \
	  EARLY_TITLE="Release 2.1 routed ($(LP_EARLY_RELEASE)), placement parasitics"
	@$(CD_MAKE) early-power EARLY_DB=$(LP_EARLY_RELEASE) EARLY_DIR=$(LP_EARLY_DIR)/release_2.1_spef EARLY_TREE=1 \
	  EARLY_PARASITICS=$(LP_EARLY_RELEASE:.odb=.spef) \
	  EARLY_TITLE="Release 2.1 routed ($(LP_EARLY_RELEASE)), its extracted SPEF"
	@for run in placed global_route release_2.1 release_2.1_spef; do \
	  printf "%-18s %s\n" $$run "$$(grep -h '^Total' $(LP_EARLY_DIR)/$$run/groups.txt)"; done

# The estimate must stop on the placed layout's activity with nets taken out
lp-early-power-fails: $(LP_DESIGN_JSON)
	@$(LP_MAKE) early-power-fails EARLY_DB=$(LP_EARLY_PLACED) EARLY_DIR=$(LP_EARLY_DIR)/placed

# The routed layout's cells by pipeline stage, SLVT cells marked and a ring around each
# new clock gate, with the table of stages and their SLVT share
LP_NEW_GATES := u_cg\.u_icg$$|u_cg_(read|done_[0-2]|ahead|second|columns|min|max)\.u_icg$$
.PHONY: lp-picture
lp-picture: $(LP_DESIGN_JSON)
	@$(LP_MAKE) eco
	@NETLIST_DB=$(LP_BUILD)/10_eco.odb NETLIST_V=$(abspath $(LP_BUILD)/routed_stages.v) \
	  $(call run_pnr,scripts/equivalence_netlist.tcl,$(LP_BUILD)/logs/routed_stages_netlist.log)
	@$(call stage_picture,$(LP_BUILD)/10_eco.def,$(LP_BUILD)/routed_stages.v) --mark-slvt --mark-gates '$(LP_NEW_GATES)' \
	  --png $(LP_BUILD)/stage_columns.png \
	  --title "sokcho_dm_x2 at reduced power, routed: cells by pipeline stage, SLVT in black, new gates ringed" \
	  > $(LP_BUILD)/stage_columns.txt
	@sed -n '1,/^$$/p;/^Stage  Registers/,/^All/p' $(LP_BUILD)/stage_columns.txt
