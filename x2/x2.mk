# Release 2.0: the two-lane derivative sokcho_dm_x2 for 8K60
#
# A new base at two lanes, laid out as its own block. Its source is release 1.0's
# RTL, model, bench and case generator with release 1.1's patches and the
# derivative's own, applied to a copy under its build folder. Every other step runs
# this Makefile again on that folder with the derivative's settings, which name two
# lanes and the top sokcho_dm_x2 and cannot be left at release 1.0's: the top has no
# lane parameter, and the bench, model and cases of the copy know two lanes only.

X2_DIR := x2
X2_BUILD := $(BUILD)/x2
X2_SOURCE := $(X2_BUILD)/src
X2_PATCHES := $(ECO_PATCHES) $(X2_DIR)/rtl.patch $(X2_DIR)/model.patch $(X2_DIR)/tb.patch $(X2_DIR)/runs.patch
X2_RUNS := $(ECO_DIR)/bench_runs.txt $(X2_DIR)/bench_runs.txt
X2_DESIGN_JSON := $(X2_BUILD)/design.json
X2_CONFIG := signoff/sokcho_dm_x2.toml

# The derivative's settings for a run of this Makefile on its build folder
X2_MAKE = $(MAKE) --no-print-directory BUILD=$(X2_BUILD) TOP=sokcho_dm_x2 LANES=2 SYNTH_PARAMETERS= \
	DESIGN_JSON=$(X2_DESIGN_JSON) SIGNOFF_CONFIG=$(X2_CONFIG) FLOORPLAN_SCRIPT=$(X2_DIR)/floorplan.tcl PIN_PLACES=$(X2_DIR)/pins.txt \
	SPARE_CELLS=$(X2_DIR)/spares.tcl SPARE_LIST=$(X2_BUILD)/spares.txt STAGE_BY_LANE=1 FLOW_MARGINS=$(X2_DIR)/port_hold_margin.tcl \
	CHECK_FAILS_SAYS='"256x128 mirrored" "s_axis_tdata: lane 0 pins"' \
	BENCH_FILES="$(X2_SOURCE)/tb/bench_checks.sv $(X2_SOURCE)/tb/sokcho_dm_x2_tb.sv" \
	SCAN_TB=$(X2_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(X2_SOURCE)/tb/reset_known_tb.sv PORT_RESET_MAP=2

.PHONY: x2-source x2-bench x2-bench-fails bench-lane-fails x2-function x2-lane-pictures x2-signoff x2-congestion-picture

# Patched copy, with its cases and its design description
$(X2_BUILD)/source.sha: FORCE
	@mkdir -p $(X2_BUILD)/logs
	@$(call inputs_hash,$(ECO_COPIED) $(X2_PATCHES) $(X2_RUNS) $(DESIGN_JSON) $(X2_DIR)/design_json.py,)
$(X2_DESIGN_JSON): $(X2_BUILD)/source.sha
	@rm -rf $(X2_SOURCE) && mkdir -p $(X2_SOURCE)/tests
	@cp -r rtl tb model $(X2_SOURCE)/ && cp tests/gen_cases.py $(X2_SOURCE)/tests/
	@for patch in $(X2_PATCHES); do \
	  patch -s -d $(X2_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 $(X2_SOURCE)/tests/gen_cases.py > $(X2_BUILD)/logs/cases.log 2>&1 || { tail -5 $(X2_BUILD)/logs/cases.log; exit 1; }
	@python3 $(X2_DIR)/design_json.py $(DESIGN_JSON) $(X2_SOURCE) $(X2_RUNS) > $@
	@echo "x2 source: $(words $(X2_PATCHES)) patches applied in $(X2_SOURCE), cases generated"
x2-source: $(X2_DESIGN_JSON)

# The pixel bench with its bound checkers on the derivative's copy, and sign-off's
# function checks (bench, coverage, mutants) on it
x2-bench: $(X2_DESIGN_JSON)
	@$(X2_MAKE) bench-checks BENCH_DIR=$(X2_BUILD)/bench
x2-function: $(X2_DESIGN_JSON)
	signoff run $(X2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/x2_function -j $(THREADS)

# Any other target of this Makefile on the derivative: make x2-synth, x2-place, x2-route ...
x2-%: $(X2_DESIGN_JSON) FORCE
	@$(X2_MAKE) $*

# Damaged copies of the derivative's RTL: the file, the damage, the checker's
# message that must follow and the runs that must fail with it. The RTL files are
# those of the derivative's copy, as its design description lists them.
x2_rtl = $(filter %/rtl/$(1),$(RTL_FILES))
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.split()[0][6:] for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

# lanes swapped or stuck at either port, which every run must catch
DAMAGE_out_swap_FILE = $(call x2_rtl,sokcho_dm_x2.v)
DAMAGE_out_swap_SED = s/(m_axis_tdata\[36\*lane +: 36\])/(m_axis_tdata[36*(1-lane) +: 36])/
DAMAGE_out_swap_SAYS = (lanes swapped)
DAMAGE_out_swap_RUNS = $(BENCH_RUNS)
DAMAGE_in_swap_FILE = $(call x2_rtl,sokcho_dm_x2.v)
DAMAGE_in_swap_SED = s/(pixel_s00_q\[36\*lane +: 36\])/(pixel_s00_q[36*(1-lane) +: 36])/
DAMAGE_in_swap_SAYS = (lanes swapped)
DAMAGE_in_swap_RUNS = $(BENCH_RUNS)
DAMAGE_out_stuck_FILE = $(call x2_rtl,sokcho_dm_x2.v)
DAMAGE_out_stuck_SED = s/(m_axis_tdata\[36\*lane +: 36\])/(lane_out[36*lane +: 36])/; \
	s/^    localparam LANES = 2;/&\n    wire [71:0] lane_out;\n    assign m_axis_tdata = {2{lane_out[35:0]}};/
DAMAGE_out_stuck_SAYS = (pixel 1 repeats pixel 0)
DAMAGE_out_stuck_RUNS = $(BENCH_RUNS)
DAMAGE_in_stuck_FILE = $(call x2_rtl,sokcho_dm_x2.v)
DAMAGE_in_stuck_SED = s/(pixel_s00_q\[36\*lane +: 36\])/(pixel_s00_q[35:0])/
DAMAGE_in_stuck_SAYS = pixel 1 repeats pixel 0)
DAMAGE_in_stuck_RUNS = $(BENCH_RUNS)

# statistics and local detail over the pixels of a beat, and the widest line
DAMAGE_stats_FILE = $(call x2_rtl,frame_stats.v)
DAMAGE_stats_SED = s/for (lane = 1; lane < LANES;/for (lane = 1; lane < 1;/
DAMAGE_stats_SAYS = read of 04[0-3] returned
DAMAGE_stats_RUNS = two_lanes
DAMAGE_pair_sum_FILE = $(call x2_rtl,detail_block_sums.v)
DAMAGE_pair_sum_SED = s/intensity_s09\[12\*lane +: 12\]}/intensity_s09[11:0]}/
DAMAGE_pair_sum_SAYS = ^ERROR.*: beat [0-9]*: got
DAMAGE_pair_sum_RUNS = two_lanes
DAMAGE_block_shift_FILE = $(call x2_rtl,detail_block_sums.v)
DAMAGE_block_shift_SED = s/block_phase = phase_s08 & BLOCK_LAST;/block_phase = (phase_s08 - 5'd1) \& BLOCK_LAST;/
DAMAGE_block_shift_SAYS = ^ERROR.*: beat [0-9]*: got
DAMAGE_block_shift_RUNS = two_lanes
DAMAGE_pair_weights_FILE = $(call x2_rtl,detail_blur_window.v)
DAMAGE_pair_weights_SED = s/offset = pixel\[2:0\] + lane\[2:0\];/offset = pixel[2:0];/
DAMAGE_pair_weights_SAYS = ^ERROR.*: beat [0-9]*: got
DAMAGE_pair_weights_RUNS = two_lanes
DAMAGE_sum_address_FILE = $(call x2_rtl,detail_block_sums.v)
DAMAGE_sum_address_SED = s/sum_addr_s09_q <= word_s08;/sum_addr_s09_q <= {1'b0, word_s08[6:0]};/
DAMAGE_sum_address_SAYS = ^ERROR.*: beat [0-9]*: got
DAMAGE_sum_address_RUNS = two_lanes

# ID and IRQ_ENABLE
DAMAGE_id_FILE = $(call x2_rtl,register_file.v)
DAMAGE_id_SED = s/32'h5344_4D12/32'h5344_4D02/
DAMAGE_id_SAYS = read of 000 returned 53444d02, expected 53444d12
DAMAGE_id_RUNS = two_lanes
DAMAGE_irq_enable_FILE = $(call x2_rtl,register_file.v)
DAMAGE_irq_enable_SED = s/irq_enable_q <= 8'h01;/irq_enable_q <= 8'h00;/
DAMAGE_irq_enable_SAYS = read of 004 returned 00000000, expected 00000001
DAMAGE_irq_enable_RUNS = two_lanes

# unknown output pixels and read data
DAMAGE_lane_unknown_FILE = $(call x2_rtl,sokcho_dm_x2.v)
DAMAGE_lane_unknown_SED = s/(pixel_s00_q\[36\*lane +: 36\])/(lane == 1 ? {36{1'bx}} : pixel_s00_q[36*lane +: 36])/
DAMAGE_lane_unknown_SAYS = (pixel 1 unknown)
DAMAGE_lane_unknown_RUNS = two_lanes
DAMAGE_idle_unknown_FILE = $(call x2_rtl,ictcp_to_lms.v)
DAMAGE_idle_unknown_SED = s/: 36'd0;/: 36'bx;/
DAMAGE_idle_unknown_SAYS = m_axis_tdata x*_x* while m_axis_tvalid is low
DAMAGE_idle_unknown_RUNS = gaps
DAMAGE_id_unknown_FILE = $(call x2_rtl,register_file.v)
DAMAGE_id_unknown_SED = s/32'h5344_4D12/32'h5344_4Dx2/
DAMAGE_id_unknown_SAYS = read of 000 returned 53444dx2, expected 53444d12
DAMAGE_id_unknown_RUNS = two_lanes
LANE_DAMAGES = out_swap in_swap out_stuck in_stuck stats pair_sum block_shift pair_weights sum_address id irq_enable \
	lane_unknown idle_unknown id_unknown

# $(call run_lane_damage,NAME)
run_lane_damage = dir=$(BENCH_DIR)/damaged_$(1); \
	$(call copy_rtl,$$dir,$(DAMAGE_$(1)_FILE),$(DAMAGE_$(1)_SED)) || exit 1; \
	for run in $(DAMAGE_$(1)_RUNS); do \
	  log=$$dir/$$run.log; plusargs=$$(grep "^+test=$$run " $(BENCH_DIR)/runs.txt); \
	  if $(call run_bench,$$dir,$$plusargs,$$log); then echo "$(1): $$run passed a damaged copy"; exit 1; fi; \
	  grep -h -m 1 "$(DAMAGE_$(1)_SAYS)" $$log | sed "s/^/  $$run: /" | grep . \
	    || { grep -h "^ERROR\|^BENCH" $$log | head -5; echo "$(1): $$run failed without the checker's message"; exit 1; }; \
	done; \
	echo "$(1): the damaged copy failed $(if $(filter-out $(DAMAGE_$(1)_RUNS),$(BENCH_RUNS)),$(DAMAGE_$(1)_RUNS),every run) with the checker's message, as it must"

bench-lane-fails:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@$(foreach name,$(LANE_DAMAGES),$(call run_lane_damage,$(name));)

# Damaged copies of the case generator, which must stop with its own message on the named run
CASES_DAMAGE_same_pixels_FILE = tests/gen_cases.py
CASES_DAMAGE_same_pixels_SED = s/return distinct_pairs(\[\[value\] \* width for _ in range(height)\])/return [[value] * width for _ in range(height)]/
CASES_DAMAGE_same_pixels_SAYS = extremes: beat [0-9]* carries [0-9a-f]* in both lanes
CASES_DAMAGE_same_pixels_RUN = extremes
CASES_DAMAGE_same_outputs_FILE = model/sokcho_dm.py
CASES_DAMAGE_same_outputs_SED = s/^        return out$$/        return [out[-1]] * self.lanes/
CASES_DAMAGE_same_outputs_SAYS = two_lanes: 0 beats whose output pixels depend on their own input alone differ
CASES_DAMAGE_same_outputs_RUN = two_lanes
CASES_DAMAGE_extremes_lane_FILE = tests/gen_cases.py
CASES_DAMAGE_extremes_lane_SED = s/rows\[y\]\[dm.LANES \* x + lane\] = levels\[low\]/rows[y][dm.LANES * x + 1 - lane] = levels[low]/
CASES_DAMAGE_extremes_lane_SAYS = two_lanes: minimum .* of lane 1 are not past the other lane
CASES_DAMAGE_extremes_lane_RUN = two_lanes
CASES_DAMAGE_plain_blocks_FILE = tests/gen_cases.py
CASES_DAMAGE_plain_blocks_SED = s/case.frame(edge_picture(width, height, rng, kind))/case.frame(natural(width, height, rng))/
CASES_DAMAGE_plain_blocks_SAYS = two_lanes: frame from beat [0-9]*: a pair split shows in no beat of block
CASES_DAMAGE_plain_blocks_RUN = two_lanes
CASES_DAMAGE_reset_window_FILE = tests/gen_cases.py
CASES_DAMAGE_reset_window_SED = s/setup(case, width \/\/ 32, height \/\/ 8, 300, 3500, 0x50)$$/setup(case, width \/\/ 32, height \/\/ 8, 300, 3500, 0x50, gains)/
CASES_DAMAGE_reset_window_SAYS = two_lanes: beat [0-9]* depends on where the pixel clock reset lands
CASES_DAMAGE_reset_window_RUN = two_lanes
CASES_DAMAGES = same_pixels same_outputs extremes_lane plain_blocks reset_window

# $(call run_cases_damage,NAME)
run_cases_damage = dir=$(X2_BUILD)/damaged_cases/$(1); log=$$dir/cases.log; file=$(CASES_DAMAGE_$(1)_FILE); \
	rm -rf $$dir && mkdir -p $$dir/tests && cp -r $(X2_SOURCE)/model $$dir/ && cp $(X2_SOURCE)/tests/gen_cases.py $$dir/tests/ && \
	sed -i "$(CASES_DAMAGE_$(1)_SED)" $$dir/$$file || exit 1; \
	! cmp -s $(X2_SOURCE)/$$file $$dir/$$file || { echo "$(1): damage to $$file matched nothing"; exit 1; }; \
	if python3 $$dir/tests/gen_cases.py $(CASES_DAMAGE_$(1)_RUN) > $$log 2>&1; then echo "$(1): the case generator passed a damaged copy"; exit 1; fi; \
	grep -h -m 1 "$(CASES_DAMAGE_$(1)_SAYS)" $$log \
	  || { tail -3 $$log; echo "$(1): the case generator stopped without its own message"; exit 1; }; \
	echo "$(1): the case generator stopped on the damaged copy, as it must"

# Every damaged copy of the generator and of the RTL must fail as it must
x2-bench-fails: $(X2_DESIGN_JSON)
	@$(foreach name,$(CASES_DAMAGES),$(call run_cases_damage,$(name));)
	@$(X2_MAKE) bench-lane-fails BENCH_DIR=$(X2_BUILD)/bench

# Placed cells of each lane coloured by stage, with the table of each lane's stages
x2-lane-pictures: $(X2_DESIGN_JSON)
	@$(X2_MAKE) $(X2_BUILD)/6_place.v
	@for lane in 0 1; do \
	  $(call stage_picture,$(X2_BUILD)/6_place.def,$(X2_BUILD)/6_place.v) --lane $$lane \
	    --png $(X2_BUILD)/stage_lane$$lane.png --title "sokcho_dm_x2, placed: lane $$lane's cells by pipeline stage" \
	    > $(X2_BUILD)/stage_lane$$lane.txt || exit 1; \
	  sed -n '/^Lane/,/^$$/p' $(X2_BUILD)/stage_lane$$lane.txt; \
	done

# Sign-off of the derivative from its own build folder: the layout to GDS, its feed
# points held to the committed ones, the sign-off command, then the project's own
# checks on its layout
X2_STEPS = clock-check $(SIGNOFF_STEPS)
x2-signoff: $(X2_DESIGN_JSON)
	@$(X2_MAKE) final power-sources
	@sed -n '/^\[power\]/,$$p' signoff/sokcho_dm_x2.power_sources.toml | cmp -s - $(X2_BUILD)/power_sources.toml \
	  || { echo "signoff/sokcho_dm_x2.power_sources.toml differs from the derivative's feed points: make x2-power-sources and copy it"; exit 1; }
	@status=0; signoff run $(X2_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for step in $(X2_STEPS); do \
	  if $(X2_MAKE) $$step; then echo "PASS x2 $$step"; else echo "FAIL x2 $$step"; status=1; fi; \
	done; exit $$status

# Global-route overflow over the die, from the router's congestion report
x2-congestion-picture: $(X2_DESIGN_JSON)
	@$(X2_MAKE) $(X2_BUILD)/8_global_route.odb
	@python3 scripts/congestion_picture.py --def $(X2_BUILD)/8_global_route.def \
	  --report $(X2_BUILD)/8_global_route.congestion.rpt $(addprefix --lef ,$(STAGE_LEF)) \
	  --png $(X2_BUILD)/congestion.png --title "sokcho_dm_x2, global route: gcells over capacity"
