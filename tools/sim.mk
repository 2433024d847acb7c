# Simulations with poppy and Verilator: scan shift and reset on a netlist, the pixel bench with its checkers and the
# register port's reset bench on the RTL

SIM_THREADS ?= 4
SIM_CMD = poppy sim -nospecify --threads $(SIM_THREADS)
SIM_NETLIST ?= $(BUILD)/10_eco.v
SIM_DIR := $(BUILD)/sim
SIM_CUT_CHAIN ?= 5

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_
COMBINATIONAL_MODELS = $(addprefix -v $(KIT_MODELS), \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
CELL_MODELS = $(COMBINATIONAL_MODELS) -v $(KIT_MODELS)SEQ_RVT_TT_220101.v
SRAM_MODELS = $(addprefix tb/models/,$(addsuffix .v,$(SRAM_MACROS)))
# Netlist benches, which instantiate the top by name
SCAN_TB ?= tb/scan_shift_tb.sv
RESET_TB ?= tb/reset_known_tb.sv

.PHONY: scan-sim scan-sim-fails scan-sim-verilator scan-sim-verilator-fails reset-sim reset-sim-fails \
	sim-netlist scan-chains bench-checks bench-gates bench-load-shares bench-checks-fails \
	port-reset-bench port-reset-bench-fails

# Netlist with the kit's model names
# The kit has models of the RVT cells only. Every flavour has the same function, so
# each cell of the copy is renamed to its RVT twin. The copy is made on every run,
# since SIM_NETLIST may name an older file.
sim-netlist:
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@sed -E 's/_ASAP7_75t_(L|SL|R) /_ASAP7_75t_R /' $(SIM_NETLIST) > $(SIM_DIR)/netlist.v

# Chain lengths and inversions
scan-chains: sim-netlist
	@mkdir -p $(SIM_DIR)/scan
	@python3 scripts/scan_chains.py $(SIM_DIR)/netlist.v --include $(SIM_DIR)/scan/scan_chains.svh $(if $(SPARE_LIST),--spares $(SPARE_LIST)) \
	  --order $(SIM_DIR)/scan/chain_order.txt > $(SIM_DIR)/scan/chains.txt 2>&1 \
	  || { cat $(SIM_DIR)/scan/chains.txt; rm -f $(SIM_DIR)/scan/scan_chains.svh; exit 1; }

# $(call run_scan_sim,NETLIST,LOG)
run_scan_sim = /usr/bin/time -f "scan shift: %e s" -o $(2:.log=.time) \
	$(SIM_CMD) +incdir+$(SIM_DIR)/scan --top scan_shift_tb $(CELL_MODELS) $(SRAM_MODELS) $(1) $(SCAN_TB) > $(2) 2>&1

scan-sim: scan-chains
	@echo "scan shift, $(SIM_NETLIST)"; cat $(SIM_DIR)/scan/chains.txt
	@$(call run_scan_sim,$(SIM_DIR)/netlist.v,$(SIM_DIR)/scan/scan_shift.log); status=$$?; \
	  sed -n '/^chain  flops/,/^scan shift:/p' $(SIM_DIR)/scan/scan_shift.log; \
	  grep -h "FATAL\|ERROR\|error:" $(SIM_DIR)/scan/scan_shift.log; \
	  cat $(SIM_DIR)/scan/scan_shift.time; exit $$status

# One chain skips a flop in a copy of the netlist, checked against the intact chain's length
scan-sim-fails: scan-chains
	@mkdir -p $(SIM_DIR)/scan_cut
	@python3 scripts/scan_cut.py $(SIM_DIR)/netlist.v $(SIM_DIR)/scan_cut/netlist.v --chain $(SIM_CUT_CHAIN)
	@log=$(SIM_DIR)/scan_cut/scan_shift.log; \
	if $(call run_scan_sim,$(SIM_DIR)/scan_cut/netlist.v,$(SIM_DIR)/scan_cut/scan_shift.log); then \
	  echo "scan shift passed a netlist with a cut chain"; exit 1; \
	elif grep -q "^ *$(SIM_CUT_CHAIN) .* FAIL$$" $$log && grep -q "^scan shift: .* 1 failed$$" $$log; then \
	  grep -h "FAIL\|first mismatch\|^scan shift:\|FATAL" $$log; \
	  echo "scan shift failed on chain $(SIM_CUT_CHAIN) alone, as it must"; \
	else tail -20 $$log; echo "scan shift failed, but not on chain $(SIM_CUT_CHAIN) alone"; exit 1; fi

# Scan shift in Verilator
# Verilator builds the kit's flop primitive with blocking updates, so a flop took its
# scan predecessor's new value on the same edge and every chain failed. The build
# takes the flops and the clock gate from our own models instead. A run takes a
# fraction of a second, so the C++ is built unoptimized. The netlist leaves the carry
# output of a full adder open where nothing reads it, which Verilator would stop on.
VERILATOR_CMD = verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	--x-initial unique --x-assign unique -Wno-SPECIFYIGN -Wno-PINMISSING -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
# A design with cells that those models lack names its own (VERILATOR_EXTRA_MODELS).
VERILATOR_EXTRA_MODELS ?=
VERILATOR_CELL_MODELS = $(COMBINATIONAL_MODELS) tb/models/asap7_sequential_cells.v $(VERILATOR_EXTRA_MODELS)

# $(call run_scan_verilator,NETLIST,DIR)
run_scan_verilator = rm -rf $(2)/obj && mkdir -p $(2) && \
	$(VERILATOR_CMD) -Mdir $(2)/obj +incdir+$(SIM_DIR)/scan --top-module scan_shift_tb \
	  $(VERILATOR_CELL_MODELS) $(SRAM_MODELS) $(1) $(SCAN_TB) > $(2)/build.log 2>&1 \
	|| { grep -A3 "%Error" $(2)/build.log | head -20; echo "Verilator build failed, see $(2)/build.log"; exit 2; }; \
	/usr/bin/time -f "scan shift: %e s" -o $(2)/scan_shift.time \
	  $(2)/obj/Vscan_shift_tb +verilator+rand+reset+2 > $(2)/scan_shift.log 2>&1

VERILATOR_DIR := $(SIM_DIR)/verilator

scan-sim-verilator: scan-chains
	@echo "scan shift in Verilator, $(SIM_NETLIST)"
	@$(call run_scan_verilator,$(SIM_DIR)/netlist.v,$(VERILATOR_DIR)/scan); status=$$?; \
	  log=$(VERILATOR_DIR)/scan/scan_shift.log; \
	  sed -n '/^chain  flops/,/^scan shift:/p' $$log; grep -h "%Fatal\|%Error" $$log; \
	  cat $(VERILATOR_DIR)/scan/scan_shift.time; exit $$status

scan-sim-verilator-fails: scan-chains
	@mkdir -p $(VERILATOR_DIR)/scan_cut
	@python3 scripts/scan_cut.py $(SIM_DIR)/netlist.v $(VERILATOR_DIR)/scan_cut/netlist.v --chain $(SIM_CUT_CHAIN)
	@log=$(VERILATOR_DIR)/scan_cut/scan_shift.log; rm -f $$log; \
	if ($(call run_scan_verilator,$(VERILATOR_DIR)/scan_cut/netlist.v,$(VERILATOR_DIR)/scan_cut)); then \
	  echo "scan shift in Verilator passed a netlist with a cut chain"; exit 1; \
	elif grep -qs "^ *$(SIM_CUT_CHAIN) .* FAIL$$" $$log && grep -qs "^scan shift: .* 1 failed$$" $$log; then \
	  grep -h "FAIL\|first mismatch\|^scan shift:" $$log; \
	  echo "scan shift in Verilator failed on chain $(SIM_CUT_CHAIN) alone, as it must"; \
	else test -f $$log && tail -20 $$log; echo "scan shift in Verilator failed, but not on chain $(SIM_CUT_CHAIN) alone"; exit 1; fi

# $(call run_reset_sim,LOG,PLUSARGS)
run_reset_sim = mkdir -p $(SIM_DIR)/reset && /usr/bin/time -f "reset: %e s" -o $(1:.log=.time) \
	$(SIM_CMD) --top reset_known_tb $(CELL_MODELS) $(SRAM_MODELS) $(SIM_DIR)/netlist.v $(RESET_TB) $(2) > $(1) 2>&1

reset-sim: sim-netlist
	@echo "reset, $(SIM_NETLIST)"
	@$(call run_reset_sim,$(SIM_DIR)/reset/reset_known.log); status=$$?; \
	  grep -h "^reset:\|ERROR\|FATAL\|error:" $(SIM_DIR)/reset/reset_known.log; \
	  cat $(SIM_DIR)/reset/reset_known.time; exit $$status

# With the resets never asserted, the check must fail on unknown outputs
reset-sim-fails: sim-netlist
	@log=$(SIM_DIR)/reset/reset_no_reset.log; \
	if $(call run_reset_sim,$(SIM_DIR)/reset/reset_no_reset.log,+no_reset); then \
	  echo "reset check passed with the resets never asserted"; exit 1; \
	elif grep -q "is unknown" $$log; then \
	  grep -h "ERROR\|FATAL" $$log; echo "reset check failed without the resets, as it must"; \
	else tail -20 $$log; echo "reset check failed, but not on an unknown output"; exit 1; fi

# Pixel bench on the RTL with the checkers of tb/bench_checks.sv bound in
# The sign-off bench may not reach inside the design, so it cannot carry these
# checkers, and they run here. The kit models the RVT clock gate only, so each copy
# of the RTL names that twin.
BENCH_DIR := $(BUILD)/bench
BENCH_FILES = tb/bench_checks.sv tb/sokcho_dm_tb.sv
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_CELL_MODELS = -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["timescale"])')

# $(call copy_rtl,DIR[,FILE,SED]): a copy of the RTL, with SED applied to FILE
copy_rtl = rm -rf $(1) && for file in $(RTL_FILES); do mkdir -p $(1)/$$(dirname $$file) && \
	  sed 's/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_R/' $$file > $(1)/$$file || exit 1; done \
	$(if $(2),&& sed -i "$(3)" $(1)/$(2) && { ! cmp -s $(2) $(1)/$(2) || { echo "damage to $(2) matched nothing"; exit 1; }; })

# $(call run_bench,DIR,PLUSARGS,LOG): passes on exit 0, no error and BENCH PASS as the bench's verdict
run_bench = $(SIM_CMD) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(BENCH_CELL_MODELS) $(SRAM_MODELS) \
	$(addprefix $(1)/,$(RTL_FILES)) $(BENCH_FILES) $(2) +period_ns=$(BENCH_PERIOD) < /dev/null > $(3) 2>&1 \
	&& ! grep -q "^ERROR" $(3) && grep "^BENCH " $(3) | tail -1 | grep -q "^BENCH PASS$$"

# Every run that design.json lists, then the clock gate table of the workload
bench-checks:
	@$(call copy_rtl,$(BENCH_DIR)/rtl_copy)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@status=0; while read -r plusargs; do \
	  log=$(BENCH_DIR)/$$(echo "$$plusargs" | sed 's/ +cases=[^ ]*//' | tr -d '+' | tr ' =' '_-').log; \
	  if $(call run_bench,$(BENCH_DIR)/rtl_copy,$$plusargs,$$log); then echo "PASS $$plusargs"; \
	  else grep -h "^ERROR\|^BENCH" $$log | head -5; echo "FAIL $$plusargs"; status=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	grep -h "^clock gate" $(BENCH_DIR)/test-workload.log; exit $$status

# The workload run of design.json alone, with the load shares that its bound counters print
bench-load-shares:
	@$(call copy_rtl,$(BENCH_DIR)/rtl_copy)
	@plusargs=$$(python3 -c 'import json; print(next(run for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if run.startswith("+test=workload ")))') \
	  && $(call run_bench,$(BENCH_DIR)/rtl_copy,$$plusargs,$(BENCH_DIR)/workload.log); status=$$?; \
	  grep -h "^load share\|^ERROR\|^BENCH" $(BENCH_DIR)/workload.log; \
	  grep -q "^load share" $(BENCH_DIR)/workload.log || { echo "no load shares in $(BENCH_DIR)/workload.log"; exit 1; }; exit $$status

# $(call run_activity,NETLIST,SAIF,LOG): the workload run of design.json on a netlist, with
# the toggles of the netlist's nets in SAIF. The bench alone is compiled, without the
# checkers that bind into RTL modules. Every cell takes its RVT twin's model.
ACTIVITY_BENCH ?= $(lastword $(BENCH_FILES))
ACTIVITY_SCOPE ?= dut
run_activity = plusargs=$$(python3 -c 'import json; print(next(run for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if run.startswith("+test=workload ")))') \
	&& sed -E 's/_ASAP7_75t_(L|SL|R) /_ASAP7_75t_R /' $(1) > $(1:.v=_rvt.v) \
	&& /usr/bin/time -f "activity run: %e s" -o $(3:.log=.time) \
	  $(SIM_CMD) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(CELL_MODELS) $(SRAM_MODELS) $(1:.v=_rvt.v) \
	  $(ACTIVITY_BENCH) $$plusargs +period_ns=$(BENCH_PERIOD) --activity $(2) --activity-scope $(BENCH_TOP).$(ACTIVITY_SCOPE) \
	  < /dev/null > $(3) 2>&1 \
	&& ! grep -q "^ERROR" $(3) && grep "^BENCH " $(3) | tail -1 | grep -q "^BENCH PASS$$" \
	|| { grep -h "^ERROR\|^BENCH\|rror" $(3) | head -10; echo "activity run failed, see $(3)"; exit 1; }

# The workload run alone, with its clock gate table
bench-gates:
	@$(call copy_rtl,$(BENCH_DIR)/rtl_copy)
	@$(call run_bench,$(BENCH_DIR)/rtl_copy,+test=workload,$(BENCH_DIR)/gates.log); status=$$?; \
	  grep -h "^clock gate\|^ERROR\|^BENCH" $(BENCH_DIR)/gates.log; exit $$status

# Damaged copies: the file, the damage and the checker's message that must follow
DAMAGE_gate_FILE = rtl/tone_curve.v
DAMAGE_gate_SED = /u_cg_bank0 (/,/);/s/(scan_en)/(1'b1)/
DAMAGE_gate_SAYS = u_cg_bank0.gate_check passed an edge with its enable low
DAMAGE_encode_FILE = rtl/pq_encode.v
DAMAGE_encode_SED = s/\(exponent_s05_q <= .*\);/\1 | 5'd24;/
DAMAGE_encode_SAYS = is past the 384-entry table
DAMAGE_sums_FILE = rtl/detail_block_sums.v
DAMAGE_sums_SED = s/ & (line_s08 != 3'd0);/;/
DAMAGE_sums_SAYS = block sums SRAM of .* read before any write
DAMAGE_means_FILE = rtl/detail_mean_ring.v
DAMAGE_means_SED = s/assign row_ge\[0\] = .*;/assign row_ge[0] = 1'b1;/
DAMAGE_means_SAYS = mean slots 0001 of .* read before any write

# unknown output pixels and read data, caught by the bench's === compares
DAMAGE_pixel_unknown_FILE = rtl/ictcp_to_lms.v
DAMAGE_pixel_unknown_SED = s/<= valid_s14 ? {s_code, m_code, l_code} :/<= valid_s14 ? 36'bx :/
DAMAGE_pixel_unknown_SAYS = beat [0-9]*: got xxxxxxxxx, expected
DAMAGE_idle_pixel_unknown_FILE = rtl/ictcp_to_lms.v
DAMAGE_idle_pixel_unknown_SED = s/: 36'd0;/: 36'bx;/
DAMAGE_idle_pixel_unknown_SAYS = m_axis_tdata xxxxxxxxx while m_axis_tvalid is low
DAMAGE_idle_pixel_unknown_RUN = gaps
DAMAGE_read_unknown_FILE = rtl/register_file.v
DAMAGE_read_unknown_SED = s/32'h5344_4D01/32'h5344_4Dx1/
DAMAGE_read_unknown_SAYS = read of 000 returned 53444dx1, expected 53444d01

# a reset tree one stage deeper (root_q to a new flop to leaf_q), so each reset acts
# at the sixth edge of its clock
DAMAGE_reset_stage_FILE = rtl/reset_sync.v
DAMAGE_reset_stage_SED = s/^\( *\)reg  *root_q;/\1reg root_q, stage_q;/; s/leaf_q <= {COPIES{root_q}};/stage_q <= root_q; leaf_q <= {COPIES{stage_q}};/
DAMAGE_reset_stage_SAYS = s_axis_tready high during a pixel clock reset
DAMAGE_reset_stage_RUN = reset_pixel

# $(call run_damage,NAME): the workload, or the run that DAMAGE_NAME_RUN names
run_damage = dir=$(BENCH_DIR)/damaged_$(1); run=$(or $(DAMAGE_$(1)_RUN),workload); log=$$dir/$$run.log; \
	$(call copy_rtl,$$dir,$(DAMAGE_$(1)_FILE),$(DAMAGE_$(1)_SED)) || exit 1; \
	if $(call run_bench,$$dir,--stop-after-errors 20 +test=$$run,$$log); then echo "$(1): the bench passed a damaged copy"; exit 1; fi; \
	grep -h -m 2 "$(DAMAGE_$(1)_SAYS)" $$log \
	  || { grep -h "^ERROR\|^BENCH" $$log | head -5; echo "$(1): the run failed without the checker's message"; exit 1; }; \
	echo "$(1): the checker failed the damaged copy, as it must"

# A clock gate whose test pin is tied high, an encode exponent of 24 or more, a
# block sums read and a mean slot read before any write in the frame, an
# unknown output pixel, idle output word and ID read, and a reset tree one stage
# deeper
bench-checks-fails:
	@$(call run_damage,gate)
	@$(call run_damage,encode)
	@$(call run_damage,sums)
	@$(call run_damage,means)
	@$(call run_damage,pixel_unknown)
	@$(call run_damage,idle_pixel_unknown)
	@$(call run_damage,read_unknown)
	@$(call run_damage,reset_stage)

# Register transfers raised in the first register clock cycle after a reset pulse, on a
# copy of the RTL. The bench takes the top and its lane count by macro, and the register
# map's revision (ID[3:0]) by plusarg, which tells it whether IRQ_ENABLE and COMMIT_DONE
# exist. Each configuration's settings name its own revision.
PORT_RESET_DIR = $(BUILD)/port_reset
PORT_RESET_TB ?= tb/port_reset_tb.sv
PORT_RESET_MAP ?= 1
design_top = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
design_period = $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"] if clock["port"] == "$(1)"))')

# $(call run_port_reset,DIR,LOG): passes on exit 0, no error and PORT RESET PASS as the bench's verdict
run_port_reset = /usr/bin/time -f "port reset: %e s" -o $(2:.log=.time) \
	$(SIM_CMD) --timescale $(BENCH_TIMESCALE) --top port_reset_tb +define+DUT=$(design_top) +define+LANES=$(LANES) \
	$(BENCH_CELL_MODELS) $(SRAM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) $(PORT_RESET_TB) \
	+pclk_ns=$(call design_period,pclk) +cfg_clk_ns=$(call design_period,cfg_clk) +map_revision=$(PORT_RESET_MAP) \
	< /dev/null > $(2) 2>&1 \
	&& ! grep -q "^ERROR" $(2) && grep "^PORT RESET " $(2) | tail -1 | grep -q "^PORT RESET PASS"

port-reset-bench:
	@$(call copy_rtl,$(PORT_RESET_DIR)/rtl_copy)
	@status=0; $(call run_port_reset,$(PORT_RESET_DIR)/rtl_copy,$(PORT_RESET_DIR)/port_reset.log) || status=1; \
	  grep -h -m 5 "^ERROR" $(PORT_RESET_DIR)/port_reset.log; \
	  grep -h "^port reset:\|^PORT RESET " $(PORT_RESET_DIR)/port_reset.log; cat $(PORT_RESET_DIR)/port_reset.time; exit $$status

# A register port that latches a request while a register clock reset is on its way,
# which carries out twice a write raised in the first cycle after a short pulse
PORT_RESET_DAMAGE_FILE = $(filter %rtl/register_port.v,$(RTL_FILES))
PORT_RESET_DAMAGE_SED = s/ & ~cfg_rst_coming//
PORT_RESET_DAMAGE_SAYS = carried out twice

port-reset-bench-fails:
	@test -n "$(PORT_RESET_DAMAGE_FILE)" || { echo "no register_port.v in $(DESIGN_JSON)"; exit 1; }
	@$(call copy_rtl,$(PORT_RESET_DIR)/damaged,$(PORT_RESET_DAMAGE_FILE),$(PORT_RESET_DAMAGE_SED))
	@log=$(PORT_RESET_DIR)/damaged.log; \
	if $(call run_port_reset,$(PORT_RESET_DIR)/damaged,$(PORT_RESET_DIR)/damaged.log); then \
	  echo "port reset: the bench passed a damaged copy"; exit 1; fi; \
	grep -h -m 3 "$(PORT_RESET_DAMAGE_SAYS)" $$log \
	  || { grep -h "^ERROR\|^PORT RESET " $$log | head -5; echo "port reset: the bench failed without its double write message"; exit 1; }; \
	grep -h "^PORT RESET " $$log; cat $(PORT_RESET_DIR)/damaged.time; \
	echo "port reset: the bench failed the damaged copy, as it must"
