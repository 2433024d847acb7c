# Release 2.1: the commit-done interrupt as a metal-only ECO on release 2.0
#
# The patches of this folder go onto the derivative's copy (release 1.1's and
# release 2.0's patches first), whose cases are generated again. The patched RTL is
# synthesized to compare against and to size the change; the layout is not
# resynthesized: the ECO stage connects spare cells of release 2.0's routed
# database and reroutes only the nets that it touches.

CD_DIR := eco/commit_done
CD_BUILD := $(BUILD)/x2_commit_done
CD_SOURCE := $(CD_BUILD)/src
CD_PATCHES := $(X2_PATCHES) $(sort $(wildcard $(CD_DIR)/*.patch))
CD_DESIGN_JSON := $(CD_BUILD)/design.json
CD_CONFIG := signoff/sokcho_dm_x2_eco1.toml

# The derivative's settings, on the ECO's build folder and its patched copy
CD_MAKE = $(X2_MAKE) BUILD=$(CD_BUILD) DESIGN_JSON=$(CD_DESIGN_JSON) SIGNOFF_CONFIG=$(CD_CONFIG) \
	BENCH_FILES="$(CD_SOURCE)/tb/bench_checks.sv $(CD_SOURCE)/tb/sokcho_dm_x2_tb.sv" \
	SCAN_TB=$(CD_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(CD_SOURCE)/tb/reset_known_tb.sv

.PHONY: cd-source cd-bench cd-function cd-synth

# Patched copy, with its cases and its design description
$(CD_BUILD)/source.sha: FORCE
	@mkdir -p $(CD_BUILD)/logs
	@$(call inputs_hash,$(ECO_COPIED) $(CD_PATCHES) $(X2_RUNS) $(DESIGN_JSON) $(X2_DIR)/design_json.py,)
$(CD_DESIGN_JSON): $(CD_BUILD)/source.sha
	@rm -rf $(CD_SOURCE) && mkdir -p $(CD_SOURCE)/tests
	@cp -r rtl tb model $(CD_SOURCE)/ && cp tests/gen_cases.py $(CD_SOURCE)/tests/
	@for patch in $(CD_PATCHES); do \
	  patch -s -d $(CD_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 $(CD_SOURCE)/tests/gen_cases.py > $(CD_BUILD)/logs/cases.log 2>&1 || { tail -5 $(CD_BUILD)/logs/cases.log; exit 1; }
	@python3 $(X2_DIR)/design_json.py $(DESIGN_JSON) $(CD_SOURCE) $(X2_RUNS) > $@
	@echo "commit done source: $(words $(CD_PATCHES)) patches applied in $(CD_SOURCE), cases generated"
cd-source: $(CD_DESIGN_JSON)

# The pixel bench with its bound checkers on the patched copy, and sign-off's
# function checks (bench, coverage, mutants) on it
cd-bench: $(CD_DESIGN_JSON)
	@$(CD_MAKE) bench-checks BENCH_DIR=$(CD_BUILD)/bench
cd-function: $(CD_DESIGN_JSON)
	signoff run $(CD_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/x2_eco1_function -j $(THREADS)

# Synthesis of the patched RTL, to compare against and to size the change
cd-synth: $(CD_DESIGN_JSON)
	@$(CD_MAKE) synth
