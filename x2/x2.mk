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
	DESIGN_JSON=$(X2_DESIGN_JSON) SIGNOFF_CONFIG=$(X2_CONFIG) FLOORPLAN_SCRIPT=$(X2_DIR)/floorplan.tcl SPARE_CELLS=$(X2_DIR)/spares.tcl \
	BENCH_FILES="$(X2_SOURCE)/tb/bench_checks.sv $(X2_SOURCE)/tb/sokcho_dm_x2_tb.sv" \
	SCAN_TB=$(X2_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(X2_SOURCE)/tb/reset_known_tb.sv

.PHONY: x2-source x2-bench x2-function x2-lane-pictures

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

# Placed cells of each lane coloured by stage, with the table of each lane's stages
x2-lane-pictures: $(X2_DESIGN_JSON)
	@$(X2_MAKE) $(X2_BUILD)/6_place.v
	@for lane in 0 1; do \
	  $(call stage_picture,$(X2_BUILD)/6_place.def,$(X2_BUILD)/6_place.v) --lane $$lane \
	    --png $(X2_BUILD)/stage_lane$$lane.png --title "sokcho_dm_x2, placed: lane $$lane's cells by pipeline stage" \
	    > $(X2_BUILD)/stage_lane$$lane.txt || exit 1; \
	  sed -n '/^Lane/,/^$$/p' $(X2_BUILD)/stage_lane$$lane.txt; \
	done
