ifndef SIM
$(error flow/checks.mk needs SIM, the simulator, from tools/tools.mk)
endif

# time limit of one simulation
SIM_CHECK_SECONDS ?= 1800

SIM_CHECKS := $(BUILD)/checks
OWN_CELL_MODELS := models/ICGx1_ASAP7_75t_R.v
SLICE_MACRO_MODELS := models/fakeregfile_64x64.v models/fakeram_256x128.v
TOP_MACRO_MODELS := models/fakeram_256x64.v models/fakeram7_256x32.v $(SLICE_MACRO_MODELS)

# cell models for gate-level runs, from the run-time platform
GATE_CELLS := $(SIM_CHECKS)/cells/cells.f

$(GATE_CELLS): flow/scan_flush.py $(OWN_CELL_MODELS) | $(PLATFORM_DONE)
	python3 flow/scan_flush.py cells --kit $(PLATFORM_DIR)/verilog/stdcell \
	  $(addprefix --own ,$(OWN_CELL_MODELS)) --out $(@D)

# scan flush
# Each level's newest netlist, final or placed, is taken as it stands. The
# top's chains 0 to 31 run through the slices, so the top is flushed with the
# slice's netlist in u_slice0 to u_slice3.
newest_netlist = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null))
SCAN_FLUSH_SLICE_NETLIST ?= $(call newest_netlist,$(BUILD)/ule_slice/final.v $(BUILD)/ule_slice/6_place.v)
SCAN_FLUSH_TOP_NETLIST ?= $(call newest_netlist,$(BUILD)/ule_top/final.v $(BUILD)/ule_top/6_place.v)
SCAN_FLUSH_SLICE_OUT ?= $(SIM_CHECKS)/flush_slice
SCAN_FLUSH_TOP_OUT ?= $(SIM_CHECKS)/flush_top

scan-flush-slice: FLUSH_OUT = $(SCAN_FLUSH_SLICE_OUT)
scan-flush-slice: FLUSH_TOP = ule_slice
scan-flush-slice: FLUSH_NETLISTS = $(SCAN_FLUSH_SLICE_NETLIST)
scan-flush-slice: FLUSH_WANTED = 1
scan-flush-slice: FLUSH_CLOCKS = clk
scan-flush-slice: FLUSH_TIES = scan_en=1 rst_n=1
scan-flush-slice: FLUSH_BLOCKS =
scan-flush-slice: FLUSH_MODELS = $(SLICE_MACRO_MODELS)

scan-flush-top: FLUSH_OUT = $(SCAN_FLUSH_TOP_OUT)
scan-flush-top: FLUSH_TOP = ule_top
scan-flush-top: FLUSH_NETLISTS = $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_SLICE_NETLIST)
scan-flush-top: FLUSH_WANTED = 2
scan-flush-top: FLUSH_CLOCKS = clk apb_pclk
scan-flush-top: FLUSH_TIES = scan_en=1 test_mode=1 rst_n=1 apb_presetn=1
scan-flush-top: FLUSH_BLOCKS = u_slice0 u_slice1 u_slice2 u_slice3
scan-flush-top: FLUSH_MODELS = $(TOP_MACRO_MODELS)

.PHONY: scan-flush-slice scan-flush-top
scan-flush-slice scan-flush-top: $(GATE_CELLS)
	@test $(words $(FLUSH_NETLISTS)) -eq $(FLUSH_WANTED) \
	  || { echo "scan flush: FAIL $(FLUSH_TOP) needs $(FLUSH_WANTED) placed or final netlists, found '$(strip $(FLUSH_NETLISTS))'"; exit 1; }
	@echo "scan flush: $(FLUSH_TOP) from $(strip $(FLUSH_NETLISTS))"
	@rm -rf $(FLUSH_OUT)
	@mkdir -p $(FLUSH_OUT)
	@python3 flow/scan_flush.py prepare $(addprefix --netlist ,$(FLUSH_NETLISTS)) --top $(FLUSH_TOP) \
	  $(addprefix --clock ,$(FLUSH_CLOCKS)) $(addprefix --tie ,$(FLUSH_TIES)) $(addprefix --block ,$(FLUSH_BLOCKS)) \
	  $(addprefix --model ,$(FLUSH_MODELS)) --model-list $(GATE_CELLS) \
	  --template tests/scan/flush_tb.sv.in --out $(FLUSH_OUT) > $(FLUSH_OUT)/trace.log 2>&1 \
	  || { grep -v '^chain' $(FLUSH_OUT)/trace.log | tail -20; exit 1; }
	@tail -1 $(FLUSH_OUT)/trace.log
	timeout $(SIM_CHECK_SECONDS) $(call SIM_RUN,$(FLUSH_OUT)/files.f,scan_flush_tb) $(SIM_NETLIST_OPTIONS) $(SIM_LINT_OPTIONS) > $(FLUSH_OUT)/sim.log 2>&1 \
	  || { grep -E '^(chain|scan flush|ERROR|FATAL)|: error:' $(FLUSH_OUT)/sim.log | tail -30; \
	       echo "scan flush: FAIL the simulation of $(FLUSH_TOP) ended in an error or ran out of time"; exit 1; }
	@python3 flow/scan_flush.py judge --out $(FLUSH_OUT) --log $(FLUSH_OUT)/sim.log

# four-state reset check of each level's RTL and synthesized netlist
# The simulator's lints are errors here, so that a top netlist run against a
# slice netlist with other port widths fails instead of truncating them.
FOURSTATE_SLICE_RTL ?= $(SLICE_FILES)
FOURSTATE_TOP_RTL ?= $(TOP_FILES)
FOURSTATE_SLICE_NETLIST ?= $(SLICE_NETLIST)
FOURSTATE_TOP_NETLIST ?= $(TOP_NETLIST)
FOURSTATE_OUT ?= $(SIM_CHECKS)/fourstate

fourstate-slice-rtl fourstate-slice-netlist: FOURSTATE_BENCH = tests/fourstate/ule_slice_fourstate_tb.sv
fourstate-top-rtl fourstate-top-netlist: FOURSTATE_BENCH = tests/fourstate/ule_top_fourstate_tb.sv
fourstate-slice-rtl fourstate-top-rtl: FOURSTATE_OPTIONS = $(SIM_LINT_OPTIONS)
fourstate-slice-netlist fourstate-top-netlist: FOURSTATE_OPTIONS = $(SIM_NETLIST_OPTIONS) $(SIM_LINT_OPTIONS)

fourstate-slice-rtl: FOURSTATE_RUN = slice_rtl
fourstate-slice-rtl: FOURSTATE_SOURCES = $(FOURSTATE_SLICE_RTL)
fourstate-slice-rtl: FOURSTATE_MODELS = $(addprefix --model ,$(SLICE_MACRO_MODELS) $(OWN_CELL_MODELS))
fourstate-slice-netlist: FOURSTATE_RUN = slice_netlist
fourstate-slice-netlist: FOURSTATE_SOURCES = $(FOURSTATE_SLICE_NETLIST)
fourstate-slice-netlist: FOURSTATE_MODELS = $(addprefix --model ,$(SLICE_MACRO_MODELS)) --model-list $(GATE_CELLS)
fourstate-top-rtl: FOURSTATE_RUN = top_rtl
fourstate-top-rtl: FOURSTATE_SOURCES = $(FOURSTATE_TOP_RTL)
# the top's RTL instantiates library cells in its reset synchronizers, so it takes the cell models too
fourstate-top-rtl: FOURSTATE_MODELS = $(addprefix --model ,$(TOP_MACRO_MODELS)) --model-list $(GATE_CELLS)
fourstate-top-netlist: FOURSTATE_RUN = top_netlist
fourstate-top-netlist: FOURSTATE_SOURCES = $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST)
fourstate-top-netlist: FOURSTATE_MODELS = $(addprefix --model ,$(TOP_MACRO_MODELS)) --model-list $(GATE_CELLS)

.PHONY: fourstate-slice fourstate-top fourstate-slice-rtl fourstate-slice-netlist fourstate-top-rtl fourstate-top-netlist
fourstate-slice: fourstate-slice-rtl fourstate-slice-netlist
fourstate-top: fourstate-top-rtl fourstate-top-netlist
fourstate-slice-netlist: $(GATE_CELLS) $(FOURSTATE_SLICE_NETLIST)
fourstate-top-netlist: $(GATE_CELLS) $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST)
fourstate-top-rtl: $(GATE_CELLS)

fourstate-slice-rtl fourstate-slice-netlist fourstate-top-rtl fourstate-top-netlist:
	@test -n '$(strip $(FOURSTATE_SOURCES))' || { echo "fourstate: FAIL no sources for $(FOURSTATE_RUN)"; exit 1; }
	@mkdir -p $(FOURSTATE_OUT)
	@rm -f $(FOURSTATE_OUT)/$(FOURSTATE_RUN).f $(FOURSTATE_OUT)/$(FOURSTATE_RUN).log
	@python3 flow/fourstate.py files $(addprefix --source ,$(FOURSTATE_SOURCES)) $(FOURSTATE_MODELS) \
	  --bench $(FOURSTATE_BENCH) --out $(FOURSTATE_OUT)/$(FOURSTATE_RUN).f
	timeout $(SIM_CHECK_SECONDS) $(call SIM_RUN,$(FOURSTATE_OUT)/$(FOURSTATE_RUN).f,$(basename $(notdir $(FOURSTATE_BENCH)))) $(FOURSTATE_OPTIONS) \
	  > $(FOURSTATE_OUT)/$(FOURSTATE_RUN).log 2>&1 \
	  || { grep -E '^(fourstate|ERROR|FATAL)|: error:' $(FOURSTATE_OUT)/$(FOURSTATE_RUN).log | grep -v 'unknown in 0 ' | tail -30; \
	       echo "fourstate: FAIL the simulation of $(FOURSTATE_RUN) ended in an error or ran out of time"; exit 1; }
	@python3 flow/fourstate.py judge --log $(FOURSTATE_OUT)/$(FOURSTATE_RUN).log --label $(FOURSTATE_RUN)

# the top testbench's workload built at other scoreboard sizes, outside CI
WORKLOAD_ENTRIES ?= 24 32
WORKLOAD_OUT ?= $(SIM_CHECKS)/workload
TOP_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_JSON))

.PHONY: workload-entries
workload-entries: $(GATE_CELLS)
	@mkdir -p $(WORKLOAD_OUT)
	@{ printf '%s\n' $(TOP_MACRO_MODELS); cat $(GATE_CELLS); printf '%s\n' $(TOP_FILES) $(TOP_BENCH_FILES); } > $(WORKLOAD_OUT)/files.f
	@for entries in $(WORKLOAD_ENTRIES); do \
	  timeout $(SIM_CHECK_SECONDS) $(call SIM_RUN,$(WORKLOAD_OUT)/files.f,ule_top_tb) \
	    $(call SIM_DEFINE,ULE_SB_ENTRIES=$$entries) $(call SIM_INCLUDE,.) $(call SIM_INCLUDE,tests/cases/top) +test=workload \
	    > $(WORKLOAD_OUT)/entries_$$entries.log 2>&1 \
	    || { grep -E '^(ERROR|FATAL)|: error:' $(WORKLOAD_OUT)/entries_$$entries.log | tail -20; \
	         echo "workload: FAIL at $$entries scoreboard entries"; exit 1; }; \
	  echo "workload at $$entries scoreboard entries:"; \
	  grep -E '^(FIGURE|first stores at .* worst slice|host reads: slice 0|BENCH)' $(WORKLOAD_OUT)/entries_$$entries.log; \
	  grep -q '^BENCH PASS' $(WORKLOAD_OUT)/entries_$$entries.log || { echo "workload: FAIL at $$entries scoreboard entries"; exit 1; }; \
	done
