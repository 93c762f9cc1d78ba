SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

BUILD := build
THREADS := 4
export THREADS

include tools/tools.mk

# content stamps
# A stage reruns when the sums of its inputs or its settings change, never on
# file dates alone, because the checkout is laid anew in every session while
# build/ is kept. $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP
# only when its text changes.
define content_stamp
@mkdir -p $(dir $(1)); fresh=$$(mktemp $(1).XXXXXX); \
{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } > $$fresh || { rm -f $$fresh; exit 1; }; \
if cmp -s $$fresh $(1); then rm $$fresh; else mv $$fresh $(1); echo "$(1): inputs changed"; fi
endef
.PHONY: FORCE
FORCE:

# fails when the inputs changed while the stage ran, as they can while others edit the sources
define stamp_still_holds
@{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } | cmp -s - $(1) \
  || { echo "$(1): inputs changed during the run, so its result is dropped"; rm -f $(1); exit 1; }
endef

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2) 2>/dev/null)

# run-time platform
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_DONE := $(BUILD)/platform/asap7.done
PLATFORM_SETTINGS = $(FLOW_HOME) $(shell find $(FLOW_HOME)/platforms/asap7 -type f -printf '%P %s %T@\n' | sort | sha256sum)
export PLATFORM_DIR

$(BUILD)/platform/asap7.sha256: FORCE
	$(call content_stamp,$@,flow/platform.sh,$(PLATFORM_SETTINGS))

$(PLATFORM_DONE): $(BUILD)/platform/asap7.sha256
	bash flow/platform.sh $(PLATFORM_DIR)
	touch $@

.PHONY: platform
platform: $(PLATFORM_DONE)

# libraries for synthesis: slow corner, RVT first so that it gives the flops
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_ORDER := R L SL
CELL_LIBS := $(foreach vt,$(VT_ORDER), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, flops come from the first threshold only, scan
# flops and further clock gates come only from scan insertion, and the small
# cells are barred as the platform bars them
SYNTH_DONT_USE := DFFHQx4* $(foreach vt,$(wordlist 2,9,$(VT_ORDER)),DFF*_ASAP7_75t_$(vt)) \
  SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

SLICE_MACROS := fakeregfile_64x64 fakeram_256x128
TOP_MACROS := fakeram_256x64 fakeram7_256x32
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

# designs
SLICE_JSON := designs/ule_slice.json
TOP_JSON := designs/ule_top.json
SLICE_FILES = $(call design_field,$(SLICE_JSON),files)
TOP_FILES = $(call design_field,$(TOP_JSON),files)
SLICE_SDC := constraints/ule_slice.sdc
TOP_SDC := constraints/ule_top.sdc

SYN := $(BUILD)/syn
SLICE_NETLIST := $(SYN)/ule_slice/ule_slice.v
TOP_NETLIST := $(SYN)/ule_top/ule_top.v
export SLICE_NETLIST TOP_NETLIST SLICE_SDC TOP_SDC

# the top reads the slice's own abstract and timing view once the slice's flow has written them
SLICE_LIB ?=
SLICE_LEF ?=

-include flow/flow.mk
-include flow/backend.mk
-include flow/top.mk
-include flow/top_backend.mk
-include flow/checks.mk
-include flow/checks_timing.mk
-include flow/views.mk
-include flow/rc.mk
-include model/model.mk
-include flow/power.mk
-include flow/top_cells.mk
-include flow/worst_paths.mk
include proof/proof.mk

# synthesis
SYNTH_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) top=$(SYNTH_TOP) boxes=$(SYNTH_BLACKBOXES) resets=$(SYNTH_RESETS) dont_use=$(SYNTH_DONT_USE)
SYNTH_INPUTS = $(SYNTH_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS)

$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_TOP = ule_slice
$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_OUT = $(SYN)/ule_slice
$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_FILES = $(SLICE_FILES)
$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_SDC = $(SLICE_SDC)
$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_LIBS = $(CELL_LIBS) $(call macro_libs,$(SLICE_MACROS))
$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_LEFS = $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_BLACKBOXES =
$(SYN)/ule_slice/inputs.sha256 $(SLICE_NETLIST): SYNTH_RESETS = rst_n

$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_TOP = ule_top
$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_OUT = $(SYN)/ule_top
$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_FILES = $(TOP_FILES)
$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_SDC = $(TOP_SDC)
$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_LIBS = $(CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(wildcard $(TOP_SLICE_LIB))
$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_LEFS = $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(wildcard $(TOP_SLICE_LEF))
$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_BLACKBOXES = ule_slice
$(SYN)/ule_top/inputs.sha256 $(TOP_NETLIST): SYNTH_RESETS = rst_n apb_presetn

$(SYN)/%/inputs.sha256: FORCE | $(PLATFORM_DONE)
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

define synth_recipe
@echo "synthesis of $(SYNTH_TOP)"
@test -n '$(SYNTH_FILES)' || { echo "synthesis: no RTL files for $(SYNTH_TOP) in its design file"; exit 1; }
mkdir -p $(SYNTH_OUT)
$(SYNTH_RUN)
$(call stamp_still_holds,$<,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
bash flow/check_withdrawn.sh $@
endef

$(SLICE_NETLIST): $(SYN)/ule_slice/inputs.sha256
	$(synth_recipe)

$(TOP_NETLIST): $(SYN)/ule_top/inputs.sha256
	$(synth_recipe)

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

# the slice at other scoreboard sizes, for sizing only: build/syn/ule_slice_sb16 and so on
$(SYN)/ule_slice_sb%/ule_pkg.sv: rtl/ule_pkg.sv FORCE
	mkdir -p $(@D)
	sed -E 's/(parameter int SB_ENTRIES = )[0-9]+;/\1$*;/' $< > $@.new
	grep -q 'SB_ENTRIES = $*;' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN)/ule_slice_sb%/ule_slice.v: SYNTH_TOP = ule_slice
$(SYN)/ule_slice_sb%/ule_slice.v: SYNTH_OUT = $(@D)
$(SYN)/ule_slice_sb%/ule_slice.v: SYNTH_FILES = $(@D)/ule_pkg.sv $(filter-out rtl/ule_pkg.sv,$(SLICE_FILES))
$(SYN)/ule_slice_sb%/ule_slice.v: SYNTH_SDC = $(SLICE_SDC)
$(SYN)/ule_slice_sb%/ule_slice.v: SYNTH_LIBS = $(CELL_LIBS) $(call macro_libs,$(SLICE_MACROS))
$(SYN)/ule_slice_sb%/ule_slice.v: SYNTH_LEFS = $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
$(SYN)/ule_slice_sb%/ule_slice.v: SYNTH_RESETS = rst_n
$(SYN)/ule_slice_sb%/ule_slice.v: $(SYN)/ule_slice_sb%/ule_pkg.sv $(SYN)/ule_slice/inputs.sha256
	$(SYNTH_RUN)

.PHONY: synth-entries
synth-entries: $(foreach entries,16 24 32,$(SYN)/ule_slice_sb$(entries)/ule_slice.v)

# withdrawn macro and threshold mix, on every netlist at hand, the routed ones included
PLACED_NETLISTS = $(wildcard $(SLICE_PLACED_NETLIST) $(TOP_PLACED_NETLIST) $(BUILD)/ule_slice/final.v $(BUILD)/ule_top/final.v)

.PHONY: check-withdrawn slvt
check-withdrawn: $(SLICE_NETLIST) $(TOP_NETLIST)
	bash flow/check_withdrawn.sh $^ $(PLACED_NETLISTS)

slvt: $(SLICE_NETLIST) $(TOP_NETLIST)
	python3 flow/slvt_share.py $^ $(PLACED_NETLISTS)

# placed cells by kind, from each level's final database
# The top's limit is its cell budget at hand-off; the slice's size follows from its locked outline.
CELL_COUNTS := $(BUILD)/checks/cell_count
CELL_LIMIT_TOP ?= 34000
.PHONY: cell-count
cell-count:
	@mkdir -p $(CELL_COUNTS)
	COUNT_DB=$(BUILD)/ule_slice/final.odb COUNT_OUT=$(CELL_COUNTS)/ule_slice.txt COUNT_LIMIT= $(PNR) -exit -no_splash flow/cell_count.tcl
	COUNT_DB=$(BUILD)/ule_top/final.odb COUNT_OUT=$(CELL_COUNTS)/ule_top.txt COUNT_LIMIT=$(CELL_LIMIT_TOP) $(PNR) -exit -no_splash flow/cell_count.tcl
	@for level in ule_slice ule_top; do echo $$level; cat $(CELL_COUNTS)/$$level.txt; done

# equivalence of the slice with its RTL
EQ := $(BUILD)/eq
EQ_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) wall=$(EQ_WALL_S) scan=$(EQ_SCAN)
EQ_INPUTS = $(EQ_NETLIST) $(EQ_FILES) $(EQ_LIBS) $(EQ_TOOL_FILES)

$(EQ)/ule_slice_synth/inputs.sha256 $(EQ)/ule_slice_synth/pass: EQ_NETLIST = $(SLICE_NETLIST)
$(EQ)/ule_slice_synth/inputs.sha256 $(EQ)/ule_slice_synth/pass: EQ_STAGES = $(SYN)/ule_slice/stages
$(EQ)/ule_slice_synth/inputs.sha256 $(EQ)/ule_slice_synth/pass: EQ_SCAN = 0
$(EQ)/ule_slice_placed/inputs.sha256 $(EQ)/ule_slice_placed/pass: EQ_NETLIST = $(SLICE_PLACED_NETLIST)
$(EQ)/ule_slice_placed/inputs.sha256 $(EQ)/ule_slice_placed/pass: EQ_STAGES = $(SYN)/ule_slice/stages
$(EQ)/ule_slice_placed/inputs.sha256 $(EQ)/ule_slice_placed/pass: EQ_SCAN = 1
$(EQ)/ule_slice_%/inputs.sha256 $(EQ)/ule_slice_%/pass: EQ_TOP = ule_slice
$(EQ)/ule_slice_%/inputs.sha256 $(EQ)/ule_slice_%/pass: EQ_DIR = $(@D)
$(EQ)/ule_slice_%/inputs.sha256 $(EQ)/ule_slice_%/pass: EQ_FILES = $(SLICE_FILES)
$(EQ)/ule_slice_%/inputs.sha256 $(EQ)/ule_slice_%/pass: EQ_LIBS = $(CELL_LIBS) $(call macro_libs,$(SLICE_MACROS))

$(EQ)/ule_slice_synth/inputs.sha256: FORCE | $(SLICE_NETLIST)
	$(call content_stamp,$@,$(EQ_INPUTS),$(EQ_SETTINGS))

$(EQ)/ule_slice_placed/inputs.sha256: FORCE | $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST)
	@test -n '$(SLICE_PLACED_NETLIST)' || { echo "equivalence: the flow names no placed netlist of the slice (SLICE_PLACED_NETLIST)"; exit 1; }
	$(call content_stamp,$@,$(EQ_INPUTS),$(EQ_SETTINGS))

$(EQ)/ule_slice_%/pass: $(EQ)/ule_slice_%/inputs.sha256
	rm -f $@
	$(EQ_RUN)
	$(call stamp_still_holds,$<,$(EQ_INPUTS),$(EQ_SETTINGS))
	touch $@

.PHONY: equiv-slice equiv-slice-synth equiv-slice-placed
equiv-slice-synth: $(EQ)/ule_slice_synth/pass
equiv-slice-placed: $(EQ)/ule_slice_placed/pass
equiv-slice: equiv-slice-synth equiv-slice-placed

# sign-off, one output folder for each run since a run empties its folder
SIGNOFF := signoff
SIGNOFF_OUT := $(BUILD)/signoff_runs
# whole runs renew runs/signoff.csv, which is committed with the layout that gave it
SIGNOFF_RECORD ?= --record

.PHONY: signoff-bench-slice signoff-bench-top signoff-early signoff-early-slice signoff-early-top
signoff-bench-slice:
	$(SIGNOFF) run signoff/ule_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/slice_bench

signoff-bench-top:
	$(SIGNOFF) run signoff/ule_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top_bench

signoff-early-slice: $(SLICE_PLACED_DEF)
	@test -n '$(SLICE_PLACED_DEF)' || { echo "signoff-early: the flow names no placed DEF of the slice (SLICE_PLACED_DEF)"; exit 1; }
	$(SIGNOFF) run signoff/ule_slice.toml -j $(THREADS) --early $(SLICE_PLACED_DEF) --out $(SIGNOFF_OUT)/slice_early

# the top is judged with the placed slice's first views, so that paths through the slices count too
signoff-early-top: $(TOP_NETLIST) abstract-slice
	@test -n '$(SLICE_BUILD)' || { echo "signoff-early: the flow names no folder of slice views (SLICE_BUILD)"; exit 1; }
	$(SIGNOFF) run signoff/ule_top.toml -j $(THREADS) -D slice_views=$(SLICE_BUILD) --early $(TOP_NETLIST) \
	  --out $(SIGNOFF_OUT)/top_early

signoff-early: signoff-early-slice signoff-early-top

# continuous integration
# Three lanes run side by side, four threads each: the two testbench runs and
# the slice's flow with the checks that follow it. Every step runs even when
# an earlier one failed, and the last line counts them.
PLACE_SLICE_TARGET ?= place-slice
FLOORPLAN_CHECK_TARGET ?= check-floorplan
TEST_FLOW := $(PLACE_SLICE_TARGET) equiv-slice-placed check-withdrawn slvt signoff-early $(FLOORPLAN_CHECK_TARGET)
TEST_LANES := signoff-bench-slice signoff-bench-top port-queue-proof "$(TEST_FLOW)"
TEST_STEPS := signoff-bench-slice signoff-bench-top port-queue-proof $(TEST_FLOW)
TEST_LOGS := $(BUILD)/test

.PHONY: test
test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	@for lane in $(TEST_LANES); do \
	  ( for step in $$lane; do \
	      echo "$$step: started $$(date +%T)"; \
	      if $(MAKE) --no-print-directory $$step > $(TEST_LOGS)/$$step.log 2>&1; \
	      then echo pass > $(TEST_LOGS)/$$step.status; else echo fail > $(TEST_LOGS)/$$step.status; fi; \
	      echo "$$step: $$(cat $(TEST_LOGS)/$$step.status) $$(date +%T)"; \
	    done ) & \
	done; wait
	@passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; tail -40 $(TEST_LOGS)/$$step.log; \
	  if [ "$$(cat $(TEST_LOGS)/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures+=" $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# whole build and sign-off of every level
# The top is laid out on the routed slice's views. Every step runs even when
# an earlier one failed, and the last line counts them.
ROUTED_SLICE_VIEWS = TOP_SLICE_LIB=$(BUILD)/ule_slice/views/ule_slice_SS.lib TOP_SLICE_LEF=$(BUILD)/ule_slice/views/ule_slice.lef
SIGNOFF_STEPS := backend-slice signoff-slice backend-top signoff-top views \
  scan-flush-slice scan-flush-top fourstate-slice fourstate-top \
  flat-timing clock-tree-slice clock-tree-top ir-split check-withdrawn slvt check-floorplan cell-count \
  top-cells power-groups power-duty power-duty-gated rc-correlation rc-slacks worst-paths
SIGNOFF_LOGS := $(BUILD)/signoff_all

# pictures of the routed levels; the top on the routed slice's views, as make signoff lays it out
# (plain make picture-top-routed builds the top on the placed slice's views)
.PHONY: pictures
pictures:
	$(MAKE) --no-print-directory picture-slice-routed
	$(MAKE) --no-print-directory picture-top-routed $(ROUTED_SLICE_VIEWS)

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "$$step: started $$(date +%T)"; \
	  case $$step in *top*|flat-timing|views|rc-*) views="$(ROUTED_SLICE_VIEWS)";; *) views="";; esac; \
	  if $(MAKE) --no-print-directory $$step $$views > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	  then passed=$$((passed + 1)); echo "$$step: pass"; \
	  else failed=$$((failed + 1)); failures+=" $$step"; echo "$$step: fail"; tail -20 $(SIGNOFF_LOGS)/$$step.log; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
