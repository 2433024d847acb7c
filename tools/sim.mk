# Gate-level simulations of a netlist with poppy and Verilator: scan shift and reset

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
SRAM_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: scan-sim scan-sim-fails scan-sim-verilator scan-sim-verilator-fails reset-sim reset-sim-fails \
	sim-netlist scan-chains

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
	@python3 scripts/scan_chains.py $(SIM_DIR)/netlist.v --include $(SIM_DIR)/scan/scan_chains.svh \
	  --order $(SIM_DIR)/scan/chain_order.txt > $(SIM_DIR)/scan/chains.txt 2>&1 \
	  || { cat $(SIM_DIR)/scan/chains.txt; rm -f $(SIM_DIR)/scan/scan_chains.svh; exit 1; }

# $(call run_scan_sim,NETLIST,LOG)
run_scan_sim = /usr/bin/time -f "scan shift: %e s" -o $(2:.log=.time) \
	$(SIM_CMD) +incdir+$(SIM_DIR)/scan --top scan_shift_tb $(CELL_MODELS) $(SRAM_MODELS) $(1) tb/scan_shift_tb.sv > $(2) 2>&1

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
# fraction of a second, so the C++ is built unoptimized.
VERILATOR_CMD = verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	--x-initial unique --x-assign unique -Wno-SPECIFYIGN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
VERILATOR_CELL_MODELS = $(COMBINATIONAL_MODELS) tb/models/asap7_sequential_cells.v

# $(call run_scan_verilator,NETLIST,DIR)
run_scan_verilator = rm -rf $(2)/obj && mkdir -p $(2) && \
	$(VERILATOR_CMD) -Mdir $(2)/obj +incdir+$(SIM_DIR)/scan --top-module scan_shift_tb \
	  $(VERILATOR_CELL_MODELS) $(SRAM_MODELS) $(1) tb/scan_shift_tb.sv > $(2)/build.log 2>&1 \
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
	$(SIM_CMD) --top reset_known_tb $(CELL_MODELS) $(SRAM_MODELS) $(SIM_DIR)/netlist.v tb/reset_known_tb.sv $(2) > $(1) 2>&1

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
