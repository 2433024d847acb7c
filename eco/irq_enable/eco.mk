# Release 1.1: the interrupt enable ECO on release 1.0's routed database
#
# The patches of this folder go onto a copy of the RTL, model, bench and case
# generator, whose cases are generated again. The patched RTL is synthesized, and
# the ECO script brings that netlist into the routed database of the last stage.

ECO_DIR := eco/irq_enable
ECO_BUILD := $(BUILD)/eco_irq_enable
ECO_SOURCE := $(ECO_BUILD)/src
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final
ECO_CONFIG := signoff/sokcho_dm_eco1.toml
ECO_START := $(BUILD)/10_eco
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := $(shell find rtl tb model tests/gen_cases.py -type f 2>/dev/null | sort)
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
export ECO_HOOKS := tools/eco_hooks.tcl

.PHONY: eco-source eco-synth eco-layout eco-final eco-equivalence eco-bench eco-function eco-port-reset-bench eco-signoff eco-steps

# Patched copy, with its cases and its design description
$(ECO_BUILD)/source.sha: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(call inputs_hash,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_DIR)/bench_runs.txt $(DESIGN_JSON),)
$(ECO_DESIGN_JSON): $(ECO_BUILD)/source.sha
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	@cp -r rtl tb model $(ECO_SOURCE)/ && cp tests/gen_cases.py $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 $(ECO_SOURCE)/tests/gen_cases.py > $(LOGS)/eco_cases.log 2>&1 || { tail -5 $(LOGS)/eco_cases.log; exit 1; }
	@python3 $(ECO_DIR)/design_json.py $(DESIGN_JSON) $(ECO_SOURCE) $(ECO_DIR)/bench_runs.txt > $@
	@echo "eco source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE), cases generated"
eco-source: $(ECO_DESIGN_JSON)

# Synthesis of the patched RTL
$(ECO_BUILD)/1_synth.sha: $(ECO_DESIGN_JSON)
	@$(call inputs_hash,$(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))
$(ECO_BUILD)/1_synth/sokcho_dm.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/1_synth/sokcho_dm.v: $(ECO_BUILD)/1_synth.sha
	@mkdir -p $(@D)
	@echo "eco synthesis"
	@$(call run_synth,$(@D),$(LOGS)/eco_synth.log)
	@grep -h "FLOW-040" $(LOGS)/eco_synth.log
eco-synth: $(ECO_BUILD)/1_synth/sokcho_dm.v

# The ECO on the routed database, to a checkpoint of its own
$(ECO_LAYOUT).sha: $(ECO_BUILD)/1_synth/sokcho_dm.v $(ECO_START).odb FORCE
	@$(call inputs_hash,$(filter-out FORCE,$^) $(ECO_DIR)/layout.tcl $(SHARED_SCRIPTS) $(ECO_HOOKS) $(SDC_FUNC) tools/tools.mk,LANES=$(LANES))
$(ECO_LAYOUT).odb: $(ECO_LAYOUT).sha
	@echo "eco layout"
	@ECO_START=$(ECO_START).odb ECO_NETLIST=$(ECO_BUILD)/1_synth/sokcho_dm.v ECO_OUT=$(ECO_LAYOUT) FLOW_DIR=flow \
	  /usr/bin/time -f "eco layout: %e s" -o $(LOGS)/eco_layout.time \
	  $(call run_pnr,$(ECO_DIR)/layout.tcl,$(LOGS)/eco_layout.log)
	@grep -h "^eco: \|worst slack" $(LOGS)/eco_layout.log; cat $(LOGS)/eco_layout.time
eco-layout: $(ECO_LAYOUT).odb

# Views under the names that sign-off reads
$(ECO_FINAL)/sokcho_dm.def: $(ECO_LAYOUT).odb
	@mkdir -p $(@D)
	@for view in def v spef; do cp $(ECO_LAYOUT).$$view $(ECO_FINAL)/sokcho_dm.$$view; done
$(ECO_FINAL)/sokcho_dm.gds: $(ECO_FINAL)/sokcho_dm.def flow/stream_gds.py
	@$(call run_stream,$<,$@,$(LOGS)/eco_gds.log)
eco-final: $(ECO_FINAL)/sokcho_dm.gds

# Size of the change from the synthesized difference, before the layout: the fan-in
# cones of the registers that the patch changes or adds, in the patched netlist (at
# most what the ECO can add, with one hold buffer for each register input and new
# scan link on top) and in release 1.0's (at most what can go). The ECO can reroute
# every net of both cones, and each new flop's clock leaf, scan enable and scan link.
ECO_CHANGED_REGISTERS := 'u_registers.irq_enable_q*' 'u_registers.irq_q*' \
	'u_registers.register_word_q[[][0-7][]]*' 'u_port.u_sync_stat_ready.stage1_q*'
ECO_RELEASE_REGISTERS := 'u_registers.register_word_q[[][0-7][]]*' 'u_port.u_sync_stat_ready.stage1_q*'
eco-difference: $(ECO_BUILD)/1_synth/sokcho_dm.v $(BUILD)/1_synth/sokcho_dm.v
	@python3 scripts/cone_size.py $(ECO_BUILD)/1_synth/sokcho_dm.v $(ECO_CHANGED_REGISTERS) > $(ECO_BUILD)/cones_patched.txt
	@python3 scripts/cone_size.py $(BUILD)/1_synth/sokcho_dm.v $(ECO_RELEASE_REGISTERS) > $(ECO_BUILD)/cones_release.txt
	@set -- $$(tail -1 $(ECO_BUILD)/cones_patched.txt | tr -d ',' | awk '{print $$2, $$5, $$8}'); registers=$$1; cells=$$2; nets=$$3; \
	set -- $$(tail -1 $(ECO_BUILD)/cones_release.txt | tr -d ',' | awk '{print $$5, $$8}'); \
	echo "patched cones: $$registers registers, $$cells cells, $$nets nets; release cones: $$1 cells, $$2 nets"; \
	new=$$(grep -c '^u_registers.irq' $(ECO_BUILD)/cones_patched.txt); \
	echo "bounds: cells_added $$((cells + registers + new)), cells_removed $$1, nets_rerouted $$((nets + $$2 + 3 * new))"

# The ECO's netlist against the patched RTL
ECO_EQUIV_DIR := $(ECO_BUILD)/equivalence
eco-equivalence: $(ECO_LAYOUT).odb
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	@cp -r $(ECO_BUILD)/1_synth/stages $(ECO_EQUIV_DIR)/inputs/stages
	@cp $(ECO_BUILD)/1_synth/reference/sokcho_dm.v $(ECO_EQUIV_DIR)/inputs/reference.v
	@cp $(ECO_BUILD)/1_synth/reference/sokcho_dm.v.boxes $(ECO_EQUIV_DIR)/inputs/reference.v.boxes
	@cp $(ECO_BUILD)/1_synth/reference/findings.txt $(ECO_EQUIV_DIR)/inputs/reference.findings
	@NETLIST_DB=$(ECO_LAYOUT).odb NETLIST_V=$(ECO_EQUIV_DIR)/inputs/netlist.v \
	  $(call run_pnr,scripts/equivalence_netlist.tcl,$(LOGS)/eco_equivalence_netlist.log)
	@echo "equivalence, the ECO's layout against the patched RTL"
	@$(call run_equivalence,$(ECO_EQUIV_DIR),$(abspath $(LOGS))/eco_equivalence.log)

# The project's own checks on the ECO's layout: those of release 1.0's sign-off, and
# the clock check, which release 1.0 runs with its views. The nine new flops go into
# the chain that passes nearest them, so the pixel clock chains may differ by ten.
ECO_STEPS = clock-check $(SIGNOFF_STEPS)
eco-steps: $(ECO_LAYOUT).odb
	@status=0; for step in $(ECO_STEPS); do \
	  if CHAIN_SPREAD_LIMIT=10 $(MAKE) --no-print-directory $$step ROUTED=$(ECO_LAYOUT) SIM_NETLIST=$(ECO_LAYOUT).v; then echo "PASS eco $$step"; \
	  else echo "FAIL eco $$step"; status=1; fi; \
	done; exit $$status

# The pixel bench with its bound checkers on the patched copy, and sign-off's
# function checks (bench, coverage, mutants) on it
eco-bench: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory bench-checks DESIGN_JSON=$(ECO_DESIGN_JSON) BENCH_DIR=$(ECO_BUILD)/bench \
	  BENCH_FILES="$(ECO_SOURCE)/tb/bench_checks.sv $(ECO_SOURCE)/tb/sokcho_dm_tb.sv"
eco-function: $(ECO_DESIGN_JSON)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function -j $(THREADS)

# The register port's reset bench on the patched copy, whose map has IRQ_ENABLE
eco-port-reset-bench: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory port-reset-bench DESIGN_JSON=$(ECO_DESIGN_JSON) PORT_RESET_DIR=$(ECO_BUILD)/port_reset \
	  PORT_RESET_MAP=2

# Hand-off views of the ECO's database, checked as release 1.0's are, and its abstract
# held to release 1.0's in size and pins; that check must fail on a copy with the
# cfg_ack pin one track over.
ECO_HANDOFF := $(ECO_BUILD)/handoff
eco-handoff: $(ECO_LAYOUT).odb
	@test -f $(HANDOFF_DIR)/sokcho_dm.lef || $(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory handoff RELEASE_DB=$(ECO_LAYOUT).odb RELEASE_DEF=$(ECO_LAYOUT).def \
	  RELEASE_NETLIST=$(ECO_LAYOUT).v RELEASE_SPEF=$(ECO_LAYOUT).spef HANDOFF_DIR=$(ECO_HANDOFF) \
	  HANDOFF_CHECK=$(ECO_BUILD)/handoff_check
	@python3 scripts/compare_abstracts.py $(HANDOFF_DIR)/sokcho_dm.lef $(ECO_HANDOFF)/sokcho_dm.lef
	@awk '/^  PIN cfg_ack$$/ { pin = 1 } /^  END cfg_ack$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.036); $$4 = sprintf("%.3f", $$4 + 0.036); $$0 = "        " $$0 } { print }' \
	  $(ECO_HANDOFF)/sokcho_dm.lef > $(ECO_BUILD)/handoff_check/moved_pin.lef
	@if python3 scripts/compare_abstracts.py $(HANDOFF_DIR)/sokcho_dm.lef $(ECO_BUILD)/handoff_check/moved_pin.lef \
	  > $(LOGS)/compare_abstracts_damaged.log; then echo "abstract comparison passed a moved pin"; exit 1; fi
	@grep -h "^MISS" $(LOGS)/compare_abstracts_damaged.log; echo "abstract comparison failed on a moved pin, as it must"

# Pictures of the ECO's layout: the whole block, and the register file's corner with
# the ECO's cells marked
eco-picture: $(ECO_LAYOUT).odb
	@$(MAKE) --no-print-directory picture ROUTED=$(ECO_LAYOUT)
	@PICTURE_DEF=$(ECO_LAYOUT).def PICTURE_PNG=$(abspath $(ECO_BUILD)/eco_cells.png) \
	  PICTURE_MARK="eco* *__eco* u_registers.irq*" PICTURE_AREA="55 10 95 50" \
	  $(call run_picture,scripts/layout_picture.tcl,$(LOGS)/eco_picture.log)
	@grep -h "^picture:" $(LOGS)/eco_picture.log
