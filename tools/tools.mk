SYNTH := gatesyn
PNR := laypnr
export PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version)

# synthesis of one level, from target variables SYNTH_TOP, SYNTH_OUT, SYNTH_FILES,
# SYNTH_INCLUDES, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS, SYNTH_BLACKBOXES, SYNTH_RESETS and SYNTH_DONT_USE
SYNTH_SCRIPT := tools/synth.tcl
define SYNTH_RUN
@rm -rf $(SYNTH_OUT)/stages
@SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(SYNTH_OUT)' SYNTH_FILES='$(SYNTH_FILES)' \
SYNTH_INCLUDES='$(SYNTH_INCLUDES)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR=/opt/signoff \
SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_RESETS='$(SYNTH_RESETS)' SYNTH_THREADS=$(THREADS) \
$(SYNTH) --run-record $(SYNTH_OUT)/run.json $(SYNTH_SCRIPT) > $(SYNTH_OUT)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
@grep -h 'FLOW-04[0-2]' $(SYNTH_OUT)/synth.log || true
endef

# equivalence of a netlist with the RTL, from target variables EQ_TOP, EQ_DIR, EQ_NETLIST,
# EQ_FILES, EQ_INCLUDES, EQ_LIBS, EQ_STAGES and EQ_SCAN (1 for a netlist with stitched chains)
EQ_SCRIPT := tools/eqcheck/prove.sh
EQ_TOOL_FILES := $(EQ_SCRIPT) tools/eqcheck/job.yaml.in tools/eqcheck/drop_port.py
EQ_WALL_S ?= 1800
define EQ_RUN
@EQUIV='$(EQUIV)' SYNTH='$(SYNTH)' THREADS=$(THREADS) EQ_WALL_S=$(EQ_WALL_S) \
EQ_TOP='$(EQ_TOP)' EQ_NETLIST='$(EQ_NETLIST)' EQ_FILES='$(EQ_FILES)' EQ_INCLUDES='$(EQ_INCLUDES)' \
EQ_LIBS='$(EQ_LIBS)' EQ_STAGES='$(EQ_STAGES)' EQ_SCAN='$(EQ_SCAN)' \
bash $(EQ_SCRIPT) $(EQ_DIR)
endef

# simulation of a file list and top, for the four-state runs and the scan flush
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -f $(1) --top $(2)
SIM_NETLIST_OPTIONS := -nospecify
SIM_LINT_OPTIONS := --verilator-lints
SIM_DEFINE = -D$(1)
SIM_INCLUDE = -I$(1)
