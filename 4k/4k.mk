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

# The base's settings for a run of this Makefile on its build folder
K_MAKE = $(MAKE) --no-print-directory BUILD=$(K_BUILD) TOP=sokcho_dm_4k LANES=1 \
	DESIGN_JSON=$(K_DESIGN_JSON) SIGNOFF_CONFIG=$(K_CONFIG) SRAM_MACROS=fakeram7_128x64 \
	FLOORPLAN_SCRIPT=$(K_DIR)/floorplan.tcl FLOORPLAN_INPUTS="flow/pin_places.tcl $(K_DIR)/pins.txt" \
	SPARE_CELLS=$(X2_DIR)/spares.tcl SPARE_LIST=$(K_BUILD)/spares.txt SRAM_GATES=6 MACRO_CHECK=$(K_DIR)/check_macros.tcl \
	FLOW_MARGINS=$(G_DIR)/port_reference.tcl FLOW_SDC_AFTER_PARASITICS=1 REFERENCE_ARRIVAL_LIMIT=0.5 \
	BENCH_FILES="$(K_SOURCE)/tb/bench_checks.sv $(K_DIR)/sram_clock_check.sv $(K_SOURCE)/tb/sokcho_dm_tb.sv" \
	SCAN_TB=$(K_SOURCE)/tb/scan_shift_tb.sv RESET_TB=$(K_SOURCE)/tb/reset_known_tb.sv \
	VERILATOR_EXTRA_MODELS=$(LP_DIR)/verilator_cells.v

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
