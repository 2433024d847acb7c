# Damaged copies of release 2.1's register file, model and case generator, which the commit-done checks must fail

.PHONY: cd-bench-fails cd-bench-done-fails

# Damaged copies of the patched register file: the file, the damage, the
# checker's message that must follow and the runs that must fail with it.
# run_lane_damage in x2/x2.mk runs them on the patched copy's bench.
DONE_FILE = $(call x2_rtl,register_file.v)

# the bit never set, set by a withdrawn commit, set one cycle early (stage 8),
# and not set when a further commit is pending at the load
DAMAGE_done_never_FILE = $(DONE_FILE)
DAMAGE_done_never_SED = s/commit_done_q <= commit_s08 | (commit_done_q & ~commit_done_clear);/commit_done_q <= commit_done_q \& ~commit_done_clear;/
DAMAGE_done_never_SAYS = read of 001 returned [0-9a-f]*, expected [0-9a-f]\{5\}[2367abef][0-9a-f][0-9a-f]
DAMAGE_done_never_RUNS = irq_enable irq_reset
DAMAGE_done_withdrawn_FILE = $(DONE_FILE)
DAMAGE_done_withdrawn_SED = s/commit_done_q <= commit_s08 |/commit_done_q <= commit_s08 | (write \&\& access_addr == ADDR_COMMIT \&\& ~access_wdata[0] \&\& pending_q) |/
DAMAGE_done_withdrawn_SAYS = read of 001 returned 00000200, expected 00000000
DAMAGE_done_withdrawn_RUNS = irq_enable
DAMAGE_done_early_FILE = $(DONE_FILE)
DAMAGE_done_early_SED = s/commit_done_q <= commit_s08 |/commit_done_q <= commit_s07 |/
DAMAGE_done_early_SAYS = with bits 00000240 not alike\|with not exactly one of bits 00000300 set
DAMAGE_done_early_RUNS = irq_enable
DAMAGE_done_pending_FILE = $(DONE_FILE)
DAMAGE_done_pending_SED = s/commit_done_q <= commit_s08 |/commit_done_q <= (commit_s08 \& ~pending_q) |/
DAMAGE_done_pending_SAYS = read of 001 returned 000001[0-9a-f][0-9a-f], expected 000002[0-9a-f][0-9a-f]
DAMAGE_done_pending_RUNS = irq_enable

# W1C of the bit: losing to the event it meets, or never clearing
DAMAGE_done_clear_wins_FILE = $(DONE_FILE)
DAMAGE_done_clear_wins_SED = s/commit_done_q <= commit_s08 | (commit_done_q & ~commit_done_clear);/commit_done_q <= (commit_s08 | commit_done_q) \& ~commit_done_clear;/
DAMAGE_done_clear_wins_SAYS = with bits 00000240 not alike
DAMAGE_done_clear_wins_RUNS = irq_enable
DAMAGE_done_no_clear_FILE = $(DONE_FILE)
DAMAGE_done_no_clear_SED = s/wire commit_done_clear = .*;/wire commit_done_clear = 1'b0;/
DAMAGE_done_no_clear_SAYS = read of 001 returned 0000020[0-9a-f], expected 0000000[0-9a-f]
DAMAGE_done_no_clear_RUNS = irq_enable irq_reset

# Meetings in one pixel cycle, judged by the meeting checker: an IRQ_ENABLE write
# lost at the set, a withdrawal that wins over the take, a W1C ignored or
# remembered while a commit loads, a COMMIT write in the load cycle that stops the
# set or the new commit, a COMMIT write that loses to the take, and a W1C of bits
# 1 to 7 that wins over their events. The bench's own reads pass four of these
# (the withdrawal, the ignored W1C and both lost commits), since a sweep's reads
# allow either outcome.
DAMAGE_enable_at_set_FILE = $(DONE_FILE)
DAMAGE_enable_at_set_SED = /irq_enable_done_q <= 1'b0;/,/irq_enable_done_q <= access_wdata/s/ADDR_IRQ_ENABLE)/ADDR_IRQ_ENABLE \&\& !commit_s08)/
DAMAGE_enable_at_set_SAYS = in the cycle that sets STATUS bit 9: the request must follow the new enable
DAMAGE_enable_at_set_RUNS = irq_enable
DAMAGE_withdrawn_at_take_FILE = $(DONE_FILE)
DAMAGE_withdrawn_at_take_SED = s/    assign commit_pending = pending_q;/    assign commit_pending = pending_q \& ~(write \&\& access_addr == ADDR_COMMIT \&\& ~access_wdata[0]);/
DAMAGE_withdrawn_at_take_SAYS = withdrawal in the take cycle: COMMIT_DONE not set at the load
DAMAGE_withdrawn_at_take_RUNS = irq_enable
DAMAGE_clear_while_loading_FILE = $(DONE_FILE)
DAMAGE_clear_while_loading_SED = s/wire commit_done_clear = write \&\& access_addr == ADDR_STATUS \&\& access_wdata\[9\];/wire commit_done_clear = write \&\& access_addr == ADDR_STATUS \&\& access_wdata[9] \&\& ~commit_in_flight;/
DAMAGE_clear_while_loading_SAYS = while a commit loads: the bit left from an earlier commit stayed set
DAMAGE_clear_while_loading_RUNS = irq_enable
DAMAGE_clear_cancels_load_FILE = $(DONE_FILE)
DAMAGE_clear_cancels_load_SED = s/^    wire commit_done_clear = .*;/&\n    reg  cleared_loading_q;\n\n    always @(posedge clk)\n        if (rst | commit_s08)\n            cleared_loading_q <= 1'b0;\n        else if (commit_done_clear \&\& commit_in_flight)\n            cleared_loading_q <= 1'b1;\n/; \
	s/commit_done_q <= commit_s08 |/commit_done_q <= (commit_s08 \& ~cleared_loading_q) |/
DAMAGE_clear_cancels_load_SAYS = while a commit loads: the bit was not set again when the commit loaded
DAMAGE_clear_cancels_load_RUNS = irq_enable
DAMAGE_done_at_load_FILE = $(DONE_FILE)
DAMAGE_done_at_load_SED = s/commit_done_q <= commit_s08 |/commit_done_q <= (commit_s08 \& ~(write \&\& access_addr == ADDR_COMMIT \&\& access_wdata[0])) |/
DAMAGE_done_at_load_SAYS = in the load cycle: COMMIT_DONE must be set for the commit that loaded
DAMAGE_done_at_load_RUNS = irq_enable
DAMAGE_pending_at_load_FILE = $(DONE_FILE)
DAMAGE_pending_at_load_SED = s/            pending_q <= access_wdata\[0\];/            pending_q <= access_wdata[0] \& ~commit_s08;/
DAMAGE_pending_at_load_SAYS = in the load cycle: the new commit must stay pending
DAMAGE_pending_at_load_RUNS = irq_enable
DAMAGE_pending_at_take_FILE = $(DONE_FILE)
DAMAGE_pending_at_take_SED = s/            pending_q <= access_wdata\[0\];/            pending_q <= access_wdata[0] \& ~sof_accept;/
DAMAGE_pending_at_take_SAYS = in the take cycle: the new commit must be pending for the following frame
DAMAGE_pending_at_take_RUNS = irq_enable
DAMAGE_status_clear_wins_FILE = $(DONE_FILE)
DAMAGE_status_clear_wins_SED = s/status_q <= status_event | (status_q \& ~status_clear\[7:1\]);/status_q <= (status_event | status_q) \& ~status_clear[7:1];/
DAMAGE_status_clear_wins_SAYS = W1C of STATUS bit 5 in the cycle of its event: the bit was cleared, the event must win
DAMAGE_status_clear_wins_RUNS = irq_enable

# stat_irq without the new term, or without its enable
DAMAGE_done_irq_FILE = $(DONE_FILE)
DAMAGE_done_irq_SED = s/ | (commit_done_q & irq_enable_done_q);/;/
DAMAGE_done_irq_SAYS = stat_irq 0, expected 1
DAMAGE_done_irq_RUNS = irq_enable irq_reset
DAMAGE_done_irq_enable_FILE = $(DONE_FILE)
DAMAGE_done_irq_enable_SED = s/(commit_done_q & irq_enable_done_q)/commit_done_q/
DAMAGE_done_irq_enable_SAYS = stat_irq 1, expected 0\|stat_irq changed after host op
DAMAGE_done_irq_enable_RUNS = irq_enable

# IRQ_ENABLE: bit 8 kept and read back, bit 9 not read back, bit 9 resetting to 1
DAMAGE_enable_bit8_FILE = $(DONE_FILE)
DAMAGE_enable_bit8_SED = s/^    reg       irq_q;/&\n    reg       enable_bit8_q;\n\n    always @(posedge clk)\n        if (rst)\n            enable_bit8_q <= 1'b0;\n        else if (write \&\& access_addr == ADDR_IRQ_ENABLE)\n            enable_bit8_q <= access_wdata[8];/; \
	s/irq_enable_done_q, 1'b0, irq_enable_q}/irq_enable_done_q, enable_bit8_q, irq_enable_q}/
DAMAGE_enable_bit8_SAYS = read of 004 returned 000003ff, expected 000002ff
DAMAGE_enable_bit8_RUNS = irq_enable
DAMAGE_enable_bit9_FILE = $(DONE_FILE)
DAMAGE_enable_bit9_SED = s/{22'd0, irq_enable_done_q, 1'b0, irq_enable_q}/{22'd0, 1'b0, 1'b0, irq_enable_q}/
DAMAGE_enable_bit9_SAYS = read of 004 returned 000000ff, expected 000002ff
DAMAGE_enable_bit9_RUNS = irq_enable
DAMAGE_enable_reset_FILE = $(DONE_FILE)
DAMAGE_enable_reset_SED = s/irq_enable_done_q <= 1'b0;/irq_enable_done_q <= 1'b1;/
DAMAGE_enable_reset_SAYS = read of 004 returned 00000201, expected 00000001
DAMAGE_enable_reset_RUNS = irq_enable irq_reset

# the bit kept through a pixel clock reset, and release 2.0's ID
DAMAGE_done_prst_FILE = $(DONE_FILE)
DAMAGE_done_prst_SED = s/            commit_done_q <= 1'b0;/            commit_done_q <= commit_done_q === 1'b1;/
DAMAGE_done_prst_SAYS = read of 001 returned 00000200, expected 00000000
DAMAGE_done_prst_RUNS = irq_reset
DAMAGE_done_id_FILE = $(DONE_FILE)
DAMAGE_done_id_SED = s/32'h5344_4D13/32'h5344_4D12/
DAMAGE_done_id_SAYS = read of 000 returned 53444d12, expected 53444d13
DAMAGE_done_id_RUNS = irq_enable irq_reset

DONE_DAMAGES = done_never done_withdrawn done_early done_pending done_clear_wins done_no_clear \
	enable_at_set withdrawn_at_take clear_while_loading clear_cancels_load done_at_load pending_at_load pending_at_take \
	status_clear_wins done_irq done_irq_enable enable_bit8 enable_bit9 enable_reset done_prst done_id

# Damaged copies of the case generator whose sweeps miss their event or take
# one branch of the host's rule, or whose mid-commit resets come too late,
# which the undamaged RTL must fail on
DONE_SWEEP_branch_SED = s/for delay in (1500, 5500, 9500):/for delay in (5500, 9500):/
DONE_SWEEP_branch_SAYS = sweep 5 took one branch only
DONE_SWEEP_branch_RUN = irq_reset
DONE_SWEEP_late_SED = s/case.wait_host(1)/case.wait_host(12)/
DONE_SWEEP_late_SAYS = sweep 2 did not straddle its event
DONE_SWEEP_late_RUN = irq_enable
DONE_SWEEP_missed_SED = /IRQ_ENABLE written across the edge/,/sweep_end/s/case.wait_host(1)/case.wait_host(8)/
DONE_SWEEP_missed_SAYS = sweep 10: no step met its event in the same pixel cycle
DONE_SWEEP_missed_RUN = irq_enable
DONE_SWEEP_stage_SED = s/^LOADING_DELAY, LOADING_LEAD = 200, 7$$/LOADING_DELAY, LOADING_LEAD = 200, 1/
DONE_SWEEP_stage_SAYS = the pixel clock reset met the commit at stage [0-9]*, expected stage
DONE_SWEEP_stage_RUN = irq_reset
DONE_SWEEP_DAMAGES = branch late missed stage

# $(call run_done_sweep_damage,NAME), with DONE_SOURCE the patched copy
run_done_sweep_damage = dir=$(BENCH_DIR)/damaged_sweep_$(1); run=$(DONE_SWEEP_$(1)_RUN); log=$$dir/$$run.log; \
	rm -rf $$dir && mkdir -p $$dir/tests && cp -r $(DONE_SOURCE)/model $$dir/ && cp $(DONE_SOURCE)/tests/gen_cases.py $$dir/tests/ && \
	sed -i "$(DONE_SWEEP_$(1)_SED)" $$dir/tests/gen_cases.py || exit 1; \
	! cmp -s $(DONE_SOURCE)/tests/gen_cases.py $$dir/tests/gen_cases.py || { echo "$(1): damage to gen_cases.py matched nothing"; exit 1; }; \
	python3 $$dir/tests/gen_cases.py $$run > $$dir/cases.log 2>&1 || { tail -3 $$dir/cases.log; echo "$(1): the case generator stopped"; exit 1; }; \
	if $(call run_bench,$(BENCH_DIR)/rtl_copy,+test=$$run +cases=$$dir/tests/cases,$$log); then \
	  echo "$(1): $$run passed with a damaged sweep"; exit 1; fi; \
	grep -h -m 1 "$(DONE_SWEEP_$(1)_SAYS)" $$log | sed "s/^/  $$run: /" | grep . \
	  || { grep -h "^ERROR\|^BENCH" $$log | head -5; echo "$(1): $$run failed without the checker's message"; exit 1; }; \
	echo "$(1): the damaged sweep failed $$run with the checker's message, as it must"

cd-bench-done-fails:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@$(foreach name,$(DONE_DAMAGES),$(call run_lane_damage,$(name));)
	@$(call copy_rtl,$(BENCH_DIR)/rtl_copy)
	@$(foreach name,$(DONE_SWEEP_DAMAGES),$(call run_done_sweep_damage,$(name));)

# Damaged copies of the patched model, with which the case generator must stop on
# its own statement of the interface's outcome
DONE_CASES_id_FILE = model/sokcho_dm.py
DONE_CASES_id_SED = s/^ID_VALUE = 0x53444D13/ID_VALUE = 0x53444D12/
DONE_CASES_id_SAYS = the model gives ID as 0x53444d12, the interface as 0x53444d13
DONE_CASES_id_RUN = irq_enable
DONE_CASES_enable_FILE = model/sokcho_dm.py
DONE_CASES_enable_SED = s/^IRQ_ENABLE_MASK = .*/IRQ_ENABLE_MASK = 0x3FF/
DONE_CASES_enable_SAYS = the model gives IRQ_ENABLE after a write of 0x300 as 0x300
DONE_CASES_enable_RUN = irq_enable
DONE_CASES_withdrawn_FILE = model/sokcho_dm.py
DONE_CASES_withdrawn_SED = s/^                self.pending = False$$/                self.status |= COMMIT_DONE if self.pending else 0\n&/
DONE_CASES_withdrawn_SAYS = the model gives STATUS after the withdrawal as 0x200, the interface as 0x0
DONE_CASES_withdrawn_RUN = irq_enable
DONE_CASES_reset_FILE = model/sokcho_dm.py
DONE_CASES_reset_SED = s/^        self.status = 0$$/        self.status = getattr(self, 'status', 0) \& COMMIT_DONE/
DONE_CASES_reset_SAYS = the model gives STATUS after a pixel clock reset as 0x200, the interface as 0x0
DONE_CASES_reset_RUN = irq_reset
DONE_CASES_DAMAGES = id enable withdrawn reset

# $(call run_done_cases_damage,NAME)
run_done_cases_damage = dir=$(CD_BUILD)/damaged_cases/$(1); log=$$dir/cases.log; file=$(DONE_CASES_$(1)_FILE); \
	rm -rf $$dir && mkdir -p $$dir/tests && cp -r $(CD_SOURCE)/model $$dir/ && cp $(CD_SOURCE)/tests/gen_cases.py $$dir/tests/ && \
	sed -i "$(DONE_CASES_$(1)_SED)" $$dir/$$file || exit 1; \
	! cmp -s $(CD_SOURCE)/$$file $$dir/$$file || { echo "$(1): damage to $$file matched nothing"; exit 1; }; \
	if python3 $$dir/tests/gen_cases.py $(DONE_CASES_$(1)_RUN) > $$log 2>&1; then echo "$(1): the case generator passed a damaged model"; exit 1; fi; \
	grep -h -m 1 "$(DONE_CASES_$(1)_SAYS)" $$log \
	  || { tail -3 $$log; echo "$(1): the case generator stopped without its own message"; exit 1; }; \
	echo "$(1): the case generator stopped on the damaged model, as it must"

# Every damaged model must stop the generator, and every damaged register file
# and sweep must fail its runs
cd-bench-fails: $(CD_DESIGN_JSON)
	@$(foreach name,$(DONE_CASES_DAMAGES),$(call run_done_cases_damage,$(name));)
	@$(CD_MAKE) cd-bench-done-fails BENCH_DIR=$(CD_BUILD)/bench DONE_SOURCE=$(CD_SOURCE)
