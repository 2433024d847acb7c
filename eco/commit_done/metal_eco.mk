# Release 2.1 as first made: the commit-done interrupt as a metal-only ECO on release
# 2.0's routed database. The ECO stage connects spare cells and reroutes only the nets
# that it touches; the patched RTL is synthesized to compare against and to size the
# change. This file is outside the build and CI, since release 2.1 is now laid out
# from its source (commit_done.mk). It ran as part of the build up to commit 05125e1,
# where commit_done.mk held it, and runs at that commit.

# The ECO on release 2.0's routed database, to a checkpoint of its own. The nets that
# the new logic taps are found by their function in release 2.0's netlist.
CD_START := $(X2_BUILD)/10_eco
CD_LAYOUT := $(CD_BUILD)/layout
CD_FINAL := $(CD_BUILD)/final
CD_LIBERTY := $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

.PHONY: cd-start cd-layout cd-final cd-signoff cd-routed-check-fails cd-pictures cd-masks cd-masks-fails cd-handoff cd-difference cd-synth-names cd-equivalence cd-steps cd-spares cd-spares-fails

cd-start: $(X2_DESIGN_JSON)
	@$(X2_MAKE) eco
$(CD_BUILD)/candidates.txt: $(CD_START).v $(CD_DIR)/find_nets.py
	@mkdir -p $(CD_BUILD)/logs
	@python3 $(CD_DIR)/find_nets.py $(CD_START).v $(CD_LIBERTY) > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
$(CD_LAYOUT).sha: $(CD_BUILD)/candidates.txt FORCE
	@$(call inputs_hash,$(CD_START).odb $(X2_BUILD)/spares.txt $(CD_BUILD)/candidates.txt $(CD_DIR)/layout.tcl \
	  $(SHARED_SCRIPTS) $(ECO_HOOKS) $(SDC_FUNC) tools/tools.mk,)
$(CD_LAYOUT).odb: $(CD_LAYOUT).sha
	@echo "commit done layout"
	@ECO_START=$(CD_START).odb ECO_CANDIDATES=$(CD_BUILD)/candidates.txt ECO_SPARES=$(X2_BUILD)/spares.txt \
	  ECO_OUT=$(CD_LAYOUT) FLOW_DIR=flow /usr/bin/time -f "commit done layout: %e s" -o $(CD_BUILD)/logs/layout.time \
	  $(call run_pnr,$(CD_DIR)/layout.tcl,$(CD_BUILD)/logs/layout.log)
	@grep -h "^eco: \|worst slack" $(CD_BUILD)/logs/layout.log; cat $(CD_BUILD)/logs/layout.time
cd-layout: cd-start
	@$(MAKE) --no-print-directory $(CD_LAYOUT).odb

# Views under the names that sign-off reads
cd-final: cd-layout
	@mkdir -p $(CD_FINAL)
	@for view in def v spef; do cmp -s $(CD_LAYOUT).$$view $(CD_FINAL)/sokcho_dm_x2.$$view || cp $(CD_LAYOUT).$$view $(CD_FINAL)/sokcho_dm_x2.$$view; done
	@$(MAKE) --no-print-directory $(CD_FINAL)/sokcho_dm_x2.gds
$(CD_FINAL)/sokcho_dm_x2.gds: $(CD_FINAL)/sokcho_dm_x2.def flow/stream_gds.py
	@$(call run_stream,$<,$@,$(CD_BUILD)/logs/gds.log)

# The patched RTL's netlist for sign-off's equiv, with each new register named after
# the spare flop that takes it in the layout, since the check pairs registers by name
CD_SYNTH_NAMES := $(CD_BUILD)/1_synth/sokcho_dm_x2.spare_names.v
cd-synth-names: cd-layout cd-synth
	@python3 $(CD_DIR)/rename_registers.py $(CD_LAYOUT).spares_used.txt $(CD_BUILD)/1_synth/sokcho_dm_x2.v \
	  $(CD_SYNTH_NAMES).new --to-spares
	@cmp -s $(CD_SYNTH_NAMES).new $(CD_SYNTH_NAMES) && rm $(CD_SYNTH_NAMES).new || mv $(CD_SYNTH_NAMES).new $(CD_SYNTH_NAMES)

# The ECO's routed netlist against the patched RTL, in two proofs. The patched RTL's
# synthesized netlist is proved against the RTL as every synthesis is, with its own
# stages as hints. The routed netlist is then proved against that netlist register by
# register; its hints would not fit the ECO's netlist, which is release 2.0's with
# spares connected. A spare flop keeps its instance name, so the copy of the routed
# netlist that the second proof reads gives each used spare flop the name of the
# register that it implements. Both copies leave out scan_out.
CD_EQUIV_DIR := $(CD_BUILD)/equivalence_routed
CD_SYNTH_EQUIV_DIR := $(CD_BUILD)/equivalence_synth
cd-equivalence: cd-layout cd-synth
	@rm -rf $(CD_SYNTH_EQUIV_DIR) $(CD_EQUIV_DIR) && mkdir -p $(CD_SYNTH_EQUIV_DIR)/inputs $(CD_EQUIV_DIR)/inputs
	@cp -r $(CD_BUILD)/1_synth/stages $(CD_SYNTH_EQUIV_DIR)/inputs/stages
	@for file in sokcho_dm_x2.v sokcho_dm_x2.v.boxes findings.txt; do \
	  cp $(CD_BUILD)/1_synth/reference/$$file $(CD_SYNTH_EQUIV_DIR)/inputs/$$(echo $$file | sed 's/sokcho_dm_x2/reference/; s/findings.txt/reference.findings/'); done
	@sed -e '/^module sokcho_dm_x2(/,/;/s/, scan_out)/)/' -e 's/^  output \[16:0\] scan_out;/  wire [16:0] scan_out;/' \
	  $(CD_BUILD)/1_synth/sokcho_dm_x2.v > $(CD_SYNTH_EQUIV_DIR)/inputs/netlist.v
	@! grep -q 'output.*scan_out' $(CD_SYNTH_EQUIV_DIR)/inputs/netlist.v || { echo "scan_out is still a port of the synthesized copy"; exit 1; }
	@echo "equivalence, the patched RTL's synthesized netlist against the patched RTL"
	@$(MAKE) --no-print-directory TOP=sokcho_dm_x2 cd-run-equivalence EQUIV_STEP=synth
	@cp $(CD_SYNTH_EQUIV_DIR)/inputs/netlist.v $(CD_EQUIV_DIR)/inputs/golden.v
	@NETLIST_DB=$(CD_LAYOUT).odb NETLIST_V=$(CD_EQUIV_DIR)/inputs/spare_names.v \
	  $(call run_pnr,scripts/equivalence_netlist.tcl,$(CD_BUILD)/logs/equivalence_netlist.log)
	@python3 $(CD_DIR)/rename_registers.py $(CD_LAYOUT).spares_used.txt $(CD_EQUIV_DIR)/inputs/spare_names.v \
	  $(CD_EQUIV_DIR)/inputs/netlist.v --to-registers $(CD_BUILD)/1_synth/sokcho_dm_x2.v
	@rm $(CD_EQUIV_DIR)/inputs/spare_names.v
	@echo "equivalence, the ECO's routed netlist against the synthesized netlist, register by register"
	@$(MAKE) --no-print-directory TOP=sokcho_dm_x2 cd-run-equivalence EQUIV_STEP=routed
cd-run-equivalence:
ifeq ($(EQUIV_STEP),synth)
	@$(call run_equivalence,$(CD_SYNTH_EQUIV_DIR),$(abspath $(CD_BUILD)/logs)/equivalence_synth.log)
else
	@$(call run_netlist_equivalence,$(CD_EQUIV_DIR),$(abspath $(CD_BUILD)/logs)/equivalence_routed.log)
endif

# The project's own checks on the ECO's layout, as release 2.0's sign-off runs them.
# The scan, floorplan and reset checks read the list of spares left unused, since a
# used spare is in a chain and in the function.
CD_STEPS = clock-check $(SIGNOFF_STEPS)
CD_ON_LAYOUT = ROUTED=$(CD_LAYOUT) SIM_NETLIST=$(CD_LAYOUT).v SPARE_LIST=$(CD_LAYOUT).spares.txt \
	CHECK_FLOORPLAN=$(X2_BUILD)/3_scan_swap.def
cd-steps: cd-layout
	@status=0; for step in $(CD_STEPS); do \
	  if $(CD_MAKE) $$step $(CD_ON_LAYOUT); then echo "PASS commit done $$step"; \
	  else echo "FAIL commit done $$step"; status=1; fi; \
	done; exit $$status

# The floorplan check on the ECO layout must fail with release 2.0's spare list, on
# which the used spares are still listed as spares
cd-routed-check-fails: cd-layout
	@if $(CD_MAKE) routed-check $(CD_ON_LAYOUT) SPARE_LIST=$(X2_BUILD)/spares.txt > $(CD_BUILD)/logs/routed_check_all_spares.log 2>&1; then \
	  echo "floorplan check passed the ECO layout with release 2.0's spare list"; exit 1; fi
	@grep -h "^MISS" $(CD_BUILD)/logs/routed_check_all_spares.log | head -5
	@echo "floorplan check failed with release 2.0's spare list, as it must"

# Spares used, by kind, against the plan's bounds: two or three flops, about 30 gates
# at most, and at least half of the register file's group left free. The check must
# fail on a list that claims a spare which the layout left unconnected.
CD_SPARE_CHECK = python3 scripts/check_spares.py --spares $(X2_BUILD)/spares.txt --netlist $(CD_LAYOUT).v \
	--max-flops 3 --max-gates 30 --group-free 0.5
cd-spares: cd-layout
	@$(CD_SPARE_CHECK) --used $(CD_LAYOUT).spares_used.txt --unused $(CD_LAYOUT).spares.txt
cd-spares-fails: cd-layout
	@mkdir -p $(CD_BUILD)/spare_check
	@grep -m 2 '^spare_group_0_.* SDFHx1' $(CD_LAYOUT).spares.txt > $(CD_BUILD)/spare_check/claimed.txt
	@cat $(CD_LAYOUT).spares_used.txt $(CD_BUILD)/spare_check/claimed.txt > $(CD_BUILD)/spare_check/used.txt
	@grep -v -x -F -f $(CD_BUILD)/spare_check/claimed.txt $(CD_LAYOUT).spares.txt > $(CD_BUILD)/spare_check/unused.txt
	@if $(CD_SPARE_CHECK) --used $(CD_BUILD)/spare_check/used.txt --unused $(CD_BUILD)/spare_check/unused.txt \
	  > $(CD_BUILD)/spare_check/damaged.log; then echo "spare check passed a damaged list"; exit 1; fi
	@grep -h "^FAIL" $(CD_BUILD)/spare_check/damaged.log; echo "spare check failed on the damaged list, as it must"
	@perl -0pe 's/(spare_group_0_0[0-1] \(.CLK\(spare_group_0_tie_lo\),\s*\.D\()spare_group_0_tie_lo/$${1}commit_done_eco_done_next/g' \
	  $(CD_LAYOUT).v > $(CD_BUILD)/spare_check/two_more_flops.v
	@if python3 scripts/check_spares.py --spares $(X2_BUILD)/spares.txt --netlist $(CD_BUILD)/spare_check/two_more_flops.v \
	  --max-flops 3 --max-gates 30 --used $(CD_LAYOUT).spares_used.txt --unused $(CD_LAYOUT).spares.txt \
	  > $(CD_BUILD)/spare_check/two_more_flops.log; then echo "spare check passed a netlist with two more flops"; exit 1; fi
	@grep -h "more than" $(CD_BUILD)/spare_check/two_more_flops.log || { cat $(CD_BUILD)/spare_check/two_more_flops.log; exit 1; }
	@echo "spare check failed on a netlist with two more spare flops, as it must"

# Size of the change from the synthesized difference, before the layout: the fan-in
# cones of the registers that the patch adds or changes, in the patched netlist and
# in release 2.0's. A metal-only change adds, removes, resizes and moves no cell; it
# can reroute every net of both cones, and each new flop's clock leaf, scan enable
# and scan link.
CD_CHANGED_REGISTERS := 'u_registers.commit_done_q*' 'u_registers.irq_enable_done_q*' 'u_registers.irq_q*' \
	'u_registers.register_word_q[[]0[]]*' 'u_registers.register_word_q[[]9[]]*'
CD_RELEASE_REGISTERS := 'u_registers.irq_q*' 'u_registers.register_word_q[[]0[]]*' 'u_registers.register_word_q[[]9[]]*'
cd-difference: cd-synth
	@python3 scripts/cone_size.py $(CD_BUILD)/1_synth/sokcho_dm_x2.v $(CD_CHANGED_REGISTERS) > $(CD_BUILD)/cones_patched.txt
	@python3 scripts/cone_size.py $(X2_BUILD)/1_synth/sokcho_dm_x2.v $(CD_RELEASE_REGISTERS) > $(CD_BUILD)/cones_release.txt
	@set -- $$(tail -1 $(CD_BUILD)/cones_patched.txt | tr -d ',' | awk '{print $$2, $$5, $$8}'); registers=$$1; cells=$$2; nets=$$3; \
	set -- $$(tail -1 $(CD_BUILD)/cones_release.txt | tr -d ',' | awk '{print $$5, $$8}'); \
	echo "patched cones: $$registers registers, $$cells cells, $$nets nets; release cones: $$1 cells, $$2 nets"; \
	new=$$(grep -c '_done_q' $(CD_BUILD)/cones_patched.txt); \
	echo "bounds: cells_added 0, cells_removed 0, nets_rerouted $$((nets + $$2 + 3 * new))"

# Masks that differ from release 2.0, from a layer-by-layer comparison of the two GDS
# files; only metal and via layers may. The comparison must fail on a copy with one
# gate shape added.
CD_MASKS := $(CD_BUILD)/masks.txt
cd-masks: cd-final
	@$(X2_MAKE) gds
	@python3 scripts/compare_masks.py $(X2_BUILD)/final/sokcho_dm_x2.gds $(CD_FINAL)/sokcho_dm_x2.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS) > $(CD_MASKS) 2>&1; status=$$?; \
	  grep -h "^masks that differ\|^mask comparison\|^FAIL" $(CD_MASKS); exit $$status
cd-masks-fails: cd-final
	@mkdir -p $(CD_BUILD)/mask_check
	@python3 -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(7, 0)).insert(db.DBox(60, 20, 60.02, 20.5)); layout.write(sys.argv[2])' \
	  $(CD_FINAL)/sokcho_dm_x2.gds $(CD_BUILD)/mask_check/gate_added.gds
	@if python3 scripts/compare_masks.py $(X2_BUILD)/final/sokcho_dm_x2.gds $(CD_BUILD)/mask_check/gate_added.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS) > $(CD_BUILD)/mask_check/gate_added.log 2>&1; then \
	  echo "mask comparison passed a GDS with a gate shape added"; exit 1; fi
	@grep -h "^FAIL" $(CD_BUILD)/mask_check/gate_added.log; echo "mask comparison failed on the damaged GDS, as it must"

# Hand-off views of release 2.1, checked as release 2.0's are, with its abstract held
# to release 2.0's in size and pins, the spare list with the used ones marked, and
# the mask list
CD_HANDOFF := $(CD_BUILD)/handoff
CD_SPARES_MARKED := $(CD_BUILD)/spares_marked.txt
cd-handoff: cd-masks
	@test -f $(X2_BUILD)/handoff/sokcho_dm_x2.lef || $(X2_MAKE) handoff
	@awk 'NR == FNR { role[$$1] = $$3; next } { print $$0, ($$1 in role) ? "used " role[$$1] : "free" }' \
	  $(CD_LAYOUT).spares_used.txt $(X2_BUILD)/spares.txt > $(CD_SPARES_MARKED)
	@$(CD_MAKE) handoff RELEASE_DB=$(CD_LAYOUT).odb RELEASE_DEF=$(CD_LAYOUT).def RELEASE_NETLIST=$(CD_LAYOUT).v \
	  RELEASE_SPEF=$(CD_LAYOUT).spef SPARE_LIST=$(CD_SPARES_MARKED)
	@cp $(CD_MASKS) $(CD_HANDOFF)/sokcho_dm_x2_masks.txt
	@python3 scripts/compare_abstracts.py $(X2_BUILD)/handoff/sokcho_dm_x2.lef $(CD_HANDOFF)/sokcho_dm_x2.lef
	@echo "spares: $$(grep -c ' used ' $(CD_HANDOFF)/sokcho_dm_x2_spares.txt) used, $$(grep -c ' free$$' $(CD_HANDOFF)/sokcho_dm_x2_spares.txt) free"

# Sign-off of release 2.1: the ECO's views, its feed points held to the derivative's
# (the grid is release 2.0's), the sign-off command, then the project's own checks on
# its layout, the spare check and the mask comparison, each with its failing case
cd-signoff: cd-final cd-synth-names
	@$(CD_MAKE) power-sources ROUTED=$(CD_LAYOUT)
	@sed -n '/^\[power\]/,$$p' signoff/sokcho_dm_x2.power_sources.toml | cmp -s - $(CD_BUILD)/power_sources.toml \
	  || { echo "the ECO layout's feed points differ from signoff/sokcho_dm_x2.power_sources.toml"; exit 1; }
	@status=0; signoff run $(CD_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for step in cd-steps cd-routed-check-fails cd-spares cd-spares-fails cd-masks cd-masks-fails; do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; else echo "FAIL $$step"; status=1; fi; \
	done; exit $$status

# One of the project's checks on the ECO's layout: make cd-step-routed-check ...
cd-step-%: cd-layout
	@$(CD_MAKE) $* $(CD_ON_LAYOUT)

# Pictures of release 2.1: the whole block with the lanes' registers, the SRAMs, the
# placement regions and the spares, and the register file's corner with the used
# spares and the wires of every rerouted net
CD_PICTURE = python3 scripts/release_picture.py --def $(CD_LAYOUT).def $(addprefix --lef ,$(STAGE_LEF)) \
	--regions $(X2_BUILD)/2_floorplan.def --spares $(X2_BUILD)/spares.txt --used $(CD_LAYOUT).spares_used.txt
cd-pictures: cd-layout
	@$(CD_PICTURE) --png $(CD_BUILD)/layout.png --width 1000 --title "sokcho_dm_x2 release 2.1, routed"
	@$(CD_PICTURE) --png $(CD_BUILD)/eco.png --width 800 --area 55 10 85 40 --start $(CD_START).def \
	  --title "Release 2.1: used spares and rerouted nets" > $(CD_BUILD)/rerouted_nets.txt
	@head -1 $(CD_BUILD)/rerouted_nets.txt; tail -1 $(CD_BUILD)/rerouted_nets.txt

