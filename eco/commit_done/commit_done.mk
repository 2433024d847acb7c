# Release 2.1: release 2.0 with the commit-done interrupt
#
# The patches of this folder go onto the derivative's copy (release 1.1's and
# release 2.0's patches first), whose cases are generated again. The patched copy is
# laid out with the derivative's flow, floorplan, pins and spares in a build folder
# of its own. Release 2.1 was first made as a metal-only ECO on release 2.0's routed
# database; that stage is kept in metal_eco.mk, outside the build.

CD_DIR := eco/commit_done
CD_BUILD := $(BUILD)/x2_commit_done
CD_SOURCE := $(CD_BUILD)/src
CD_PATCHES := $(X2_PATCHES) $(sort $(wildcard $(CD_DIR)/*.patch))
CD_DESIGN_JSON := $(CD_BUILD)/design.json
CD_CONFIG := signoff/sokcho_dm_x2_eco1.toml

# The derivative's settings, on release 2.1's build folder and its patched copy
CD_MAKE = $(X2_MAKE) BUILD=$(CD_BUILD) DESIGN_JSON=$(CD_DESIGN_JSON) SIGNOFF_CONFIG=$(CD_CONFIG) \
	SPARE_LIST=$(CD_BUILD)/spares.txt \
	BENCH_FILES="$(CD_SOURCE)/tb/bench_checks.sv $(CD_SOURCE)/tb/sokcho_dm_x2_tb.sv" \
	SCAN_TB=$(CD_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(CD_SOURCE)/tb/reset_known_tb.sv PORT_RESET_MAP=3

.PHONY: cd-source cd-bench cd-function cd-port-reset-bench cd-synth cd-layout cd-signoff cd-handoff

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

# The register port's reset bench on the patched copy, which has no cd-% rule
cd-port-reset-bench: $(CD_DESIGN_JSON)
	@$(CD_MAKE) port-reset-bench

cd-synth: $(CD_DESIGN_JSON)
	@$(CD_MAKE) synth

# The routed and repaired layout, whose views release 4.0 reads
CD_LAYOUT := $(CD_BUILD)/10_eco
cd-layout: $(CD_DESIGN_JSON)
	@$(CD_MAKE) eco

# Sign-off of release 2.1: its views, its feed points held to the derivative's (the
# grid is release 2.0's), the sign-off command, then the project's own checks
CD_STEPS = clock-check $(SIGNOFF_STEPS)
cd-signoff: $(CD_DESIGN_JSON)
	@$(CD_MAKE) final power-sources
	@sed -n '/^\[power\]/,$$p' signoff/sokcho_dm_x2.power_sources.toml | cmp -s - $(CD_BUILD)/power_sources.toml \
	  || { echo "release 2.1's feed points differ from signoff/sokcho_dm_x2.power_sources.toml"; exit 1; }
	@status=0; signoff run $(CD_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for step in $(CD_STEPS); do \
	  if $(CD_MAKE) $$step; then echo "PASS commit done $$step"; else echo "FAIL commit done $$step"; status=1; fi; \
	done; exit $$status

# Hand-off views of release 2.1, checked as release 2.0's are, with its abstract held
# to release 2.0's in size and pins
CD_HANDOFF := $(CD_BUILD)/handoff
cd-handoff: $(CD_DESIGN_JSON)
	@test -f $(X2_BUILD)/handoff/sokcho_dm_x2.lef || $(X2_MAKE) handoff
	@$(CD_MAKE) handoff
	@python3 scripts/compare_abstracts.py $(X2_BUILD)/handoff/sokcho_dm_x2.lef $(CD_HANDOFF)/sokcho_dm_x2.lef

# Any other target of this Makefile on release 2.1: make cd-final, cd-ci-flow, cd-routed-slack ...
cd-%: $(CD_DESIGN_JSON) FORCE
	@$(CD_MAKE) $*

# Damaged copies of the register file and model for the commit-done checks (cd-bench-fails)
include $(CD_DIR)/bench_fails.mk
