# Tool commands and how each stage runs: gatesyn synthesizes, laypnr places and routes,
# eqcheck proves, KLayout streams the GDS and OpenROAD draws

PNR_THREADS := $(THREADS)

# Procedures of the layout scripts that use laypnr's own commands
export FLOW_HOOKS := tools/hooks.tcl

SYNTH_CMD = gatesyn
PNR_CMD = laypnr -exit -no_splash -threads $(PNR_THREADS)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
TIMER_CMD = sta -no_splash -exit
EQUIV_CMD = eqcheck
STREAM_CMD = klayout -zz

# The flow scripts of the machine image, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call run_synth,OUT_DIR,LOG): the netlist with its stages, then the reference for eqcheck
# The reference leaves scan_out out, since eqcheck compares the functional mode only.
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
SRAM_LIBERTY = $(addprefix $(LIBERTY_DIR)/,$(addsuffix .lib,$(SRAM_MACROS)))
# The top is TOP, with the parameters SYNTH_PARAMETERS (NAME=VALUE words, none for a top without any).
run_synth = $(SYNTH_CMD) tools/synth.tcl $(1) $(TOP) "$(SYNTH_PARAMETERS)" $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(2) 2>&1 \
	&& mkdir -p $(1)/reference \
	&& $(SYNTH_CMD) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --lib $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(addprefix --lib ,$(SRAM_LIBERTY)) \
	  --remove-port scan_out --findings $(1)/reference/findings.txt -o $(1)/reference/$(TOP).v \
	  $(RTL_FILES) >> $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# $(call run_pnr,SCRIPT,LOG): one flow or check script in a fresh session
run_pnr = $(PNR_CMD) $(1) > $(2) 2>&1 || { grep -E 'Error|ERROR|FAIL|MISS' $(2) | tail -20; exit 1; }

# $(call run_timer,SCRIPT,LOG): the static timer alone, as the top reads the timing models
run_timer = $(TIMER_CMD) $(1) > $(2) 2>&1 || { grep -E 'Error|MISS' $(2) | tail -20; exit 1; }

# $(call run_picture,SCRIPT,LOG)
run_picture = $(PICTURE_CMD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call run_equivalence,DIR,LOG): absolute LOG, DIR/inputs holds the reference with its findings, the netlist and the stages;
# EQUIV_JOB names the job template
# eqcheck refuses paths through links, so it runs in the real folder behind DIR.
comma := ,
space := $(subst ,, )
EQUIV_LIBERTY = $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) $(SRAM_LIBERTY)
EQUIV_JOB ?= tools/eqcheck_job.yaml.in
run_equivalence = golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/reference.findings && golden_x=dont_care; \
	sed -e 's|@DIR@|inputs|g' -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBERTY)))|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" $(EQUIV_JOB) > $(1)/job.yaml \
	&& cd $(1) && cd "$$(pwd -P)" && /usr/bin/time -f "equivalence: %e s" -o $(2:.log=.time) \
	$(EQUIV_CMD) --config job.yaml > $(2) 2>&1; \
	status=$$?; grep -h "Verdict" $(2); cat $(2:.log=.time); exit $$status

# $(call run_netlist_equivalence,DIR,LOG): absolute LOG, DIR/inputs holds golden.v and netlist.v
run_netlist_equivalence = sed -e 's|@DIR@|inputs|g' -e 's|@TOP@|$(TOP)|g' \
	  -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBERTY)))|' tools/eqcheck_netlists.yaml.in > $(1)/job.yaml \
	&& cd $(1) && cd "$$(pwd -P)" && /usr/bin/time -f "equivalence: %e s" -o $(2:.log=.time) \
	$(EQUIV_CMD) --config job.yaml > $(2) 2>&1; \
	status=$$?; grep -h "Verdict" $(2); cat $(2:.log=.time); exit $$status

# $(call run_stream,DEF,GDS,LOG)
run_stream = $(STREAM_CMD) -r flow/stream_gds.py -rd def_file=$(1) -rd gds_file=$(2) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }
