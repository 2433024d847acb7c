# Tool commands and how each stage runs: gatesyn synthesizes, laypnr places, OpenROAD draws

PNR_THREADS := $(THREADS)

SYNTH_CMD = gatesyn
PNR_CMD = laypnr -exit -no_splash -threads $(PNR_THREADS)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call run_synth,OUT_DIR,LOG)
run_synth = $(SYNTH_CMD) tools/synth.tcl $(1) $(LANES) $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# $(call run_pnr,SCRIPT,LOG): one flow or check script in a fresh session
run_pnr = $(PNR_CMD) $(1) > $(2) 2>&1 || { grep -E 'Error|ERROR|FAIL|MISS' $(2) | tail -20; exit 1; }

# $(call run_picture,SCRIPT,LOG)
run_picture = $(PICTURE_CMD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
