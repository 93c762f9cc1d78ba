ifndef PNR
$(error flow/checks_timing.mk needs PNR, the place-and-route command, from tools/tools.mk)
endif

# results of a run, one folder for each target
CHECKS_TIMING ?= $(BUILD)/checks_timing
CHECK_SLICE_LAYOUT ?= $(BUILD)/ule_slice
CHECK_TOP_LAYOUT ?= $(BUILD)/ule_top
CHECK_SLICE_SDC ?= constraints/ule_slice.sdc
CHECK_TOP_SDC ?= constraints/ule_top.sdc
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_ESTIMATES := $(CHECKS_TIMING)/estimates
CHECK_MODES := func shift
FLAT_CORNERS := SS FF
CLOCK_CORNERS := SS TT FF

# final: finished layouts only; latest: a level that has no finished layout yet is timed from its
# latest database from the clock tree on, with estimated parasitics
CHECK_STAGE ?= final

# clock-tree limits in ps, held at every corner: the slice alone, the top's own sinks, and all sinks of
# the flat design
CLOCK_SKEW_LIMIT_SLICE ?= 30
CLOCK_INSERTION_LIMIT_SLICE ?= 230
CLOCK_SKEW_LIMIT_TOP ?= 30
CLOCK_INSERTION_LIMIT_TOP ?= 400
CLOCK_SKEW_LIMIT_FLAT ?= 60
CLOCK_INSERTION_LIMIT_FLAT ?= 400
CLOCK_LIMITS = CLOCK_SKEW_LIMIT_SLICE='$(CLOCK_SKEW_LIMIT_SLICE)' CLOCK_INSERTION_LIMIT_SLICE='$(CLOCK_INSERTION_LIMIT_SLICE)' \
  CLOCK_SKEW_LIMIT_TOP='$(CLOCK_SKEW_LIMIT_TOP)' CLOCK_INSERTION_LIMIT_TOP='$(CLOCK_INSERTION_LIMIT_TOP)' \
  CLOCK_SKEW_LIMIT_FLAT='$(CLOCK_SKEW_LIMIT_FLAT)' CLOCK_INSERTION_LIMIT_FLAT='$(CLOCK_INSERTION_LIMIT_FLAT)'

# shares of the static drop on each rail, in percent of the supply
IR_SLICE_SHARE ?= 1.0
IR_TOP_SHARE ?= 2.0
IR_TOTAL ?= 3.0

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SIGNOFF=$(CHECK_SIGNOFF) CHECK_ESTIMATES=$(CHECK_ESTIMATES) \
  CHECK_STAGE=$(CHECK_STAGE) CHECK_SLICE_LAYOUT=$(CHECK_SLICE_LAYOUT) CHECK_TOP_LAYOUT=$(CHECK_TOP_LAYOUT) \
  CHECK_SLICE_SDC=$(CHECK_SLICE_SDC) CHECK_TOP_SDC=$(CHECK_TOP_SDC)

# one session of the router's timer for each mode and corner, then every summary; a session
# that leaves no summary or no PASS fails the target
# $(call check_sessions,TITLE,SCRIPT,FOLDER,CORNERS,SETTINGS)
define check_sessions
@rm -rf $(3)
@mkdir -p $(3)
@failed=0; \
for mode in $(CHECK_MODES); do for corner in $(4); do \
  echo "$(1): $$mode $$corner"; \
  $(CHECK_ENV) $(5) SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(3) \
    $(PNR) -exit -no_splash -threads $(THREADS) $(2) > $(3)/$${mode}_$$corner.log 2>&1 || failed=1; \
done; done; \
for mode in $(CHECK_MODES); do for corner in $(4); do \
  summary=$(3)/$${mode}_$$corner.summary; \
  if [ -s $$summary ]; then cat $$summary; \
  else echo "$(1) $$mode $$corner: FAIL, no summary"; tail -5 $(3)/$${mode}_$$corner.log; fi; \
  grep -q ': PASS$$' $$summary 2> /dev/null || failed=1; \
done; done; \
if [ $$failed -ne 0 ]; then echo "$(1): FAIL, logs and reports in $(3)"; exit 1; fi; \
echo "$(1): PASS"
endef

# estimated parasitics of the levels that have no finished layout, for CHECK_STAGE=latest
latest_database = $(lastword $(sort $(wildcard $(1)/[7-9]_*.odb)))

define estimate_level
@if [ -e $(2)/final.v ] && [ -e $(2)/final.spef ]; then \
  echo "$(1): finished, no estimate needed"; \
elif [ -z '$(call latest_database,$(2))' ]; then \
  echo "$(1): no database with a clock tree under $(2)"; exit 1; \
else \
  echo "$(1): estimate from $(call latest_database,$(2))"; \
  CHECK_ESTIMATE_DB=$(call latest_database,$(2)) CHECK_ESTIMATE_STEM=$(CHECK_ESTIMATES)/$(1) $(CHECK_ENV) \
    $(PNR) -exit -no_splash -threads $(THREADS) flow/timing_inputs.tcl > $(CHECK_ESTIMATES)/$(1).log 2>&1 \
    || { tail -20 $(CHECK_ESTIMATES)/$(1).log; exit 1; }; \
fi
endef

.PHONY: check-estimates
check-estimates: | $(PLATFORM_DONE)
	@rm -rf $(CHECK_ESTIMATES)
	@mkdir -p $(CHECK_ESTIMATES)
ifeq ($(CHECK_STAGE),latest)
	$(call estimate_level,ule_slice,$(CHECK_SLICE_LAYOUT))
	$(call estimate_level,ule_top,$(CHECK_TOP_LAYOUT))
else ifneq ($(CHECK_STAGE),final)
	@echo "CHECK_STAGE is $(CHECK_STAGE), not final or latest"; exit 1
endif

.PHONY: flat-timing clock-tree-slice clock-tree-top ir-split
flat-timing: check-estimates
	$(call check_sessions,flat timing,flow/flat_timing.tcl,$(CHECKS_TIMING)/flat,$(FLAT_CORNERS))

clock-tree-slice: check-estimates
	$(call check_sessions,clock tree of the slice,flow/clock_tree.tcl,$(CHECKS_TIMING)/clock_slice,$(CLOCK_CORNERS), \
	  CLOCK_SCOPE=slice $(CLOCK_LIMITS))

clock-tree-top: check-estimates
	$(call check_sessions,clock tree of the top,flow/clock_tree.tcl,$(CHECKS_TIMING)/clock_top,$(CLOCK_CORNERS), \
	  CLOCK_SCOPE=top $(CLOCK_LIMITS))

ir-split:
	python3 flow/ir_split.py --signoff $(CHECK_SIGNOFF) \
	  --level ule_slice $(CHECK_SLICE_LAYOUT) $(IR_SLICE_SHARE) --level ule_top $(CHECK_TOP_LAYOUT) $(IR_TOP_SHARE) \
	  --total $(IR_TOTAL) --nets VDD VSS

# one flat output path in the router's timer and in OpenSTA, with the register that its budget
# counts from in each (the two timers read flat port paths differently on the same inputs):
# setup at SS and hold at FF, each as CORNER:SIDE:PORT
FLAT_REFERENCE_CASES ?= SS:max:dram0_req_strb[11] FF:min:host_rsp_data[39]
FLAT_REFERENCE := $(CHECKS_TIMING)/flat_reference
.PHONY: flat-reference
flat-reference: check-estimates
	@rm -rf $(FLAT_REFERENCE)
	@mkdir -p $(FLAT_REFERENCE)
	@for case in $(FLAT_REFERENCE_CASES); do \
	  corner=$${case%%:*}; rest=$${case#*:}; side=$${rest%%:*}; port=$${rest#*:}; \
	  settings="FLAT_REFERENCE_CORNER=$$corner FLAT_REFERENCE_SIDE=$$side FLAT_REFERENCE_PORT=$$port"; \
	  echo "flat reference: $$port, $$side at $$corner"; \
	  env $(CHECK_ENV) $$settings $(PNR) -exit -no_splash -threads $(THREADS) flow/flat_reference.tcl \
	    > $(FLAT_REFERENCE)/$${corner}_router.rpt 2>&1 || { tail -20 $(FLAT_REFERENCE)/$${corner}_router.rpt; exit 1; }; \
	  env $(CHECK_ENV) $$settings $(WORST_PATHS_TIMER) flow/flat_reference.tcl \
	    > $(FLAT_REFERENCE)/$${corner}_opensta.rpt 2>&1 || { tail -20 $(FLAT_REFERENCE)/$${corner}_opensta.rpt; exit 1; }; \
	  python3 flow/flat_reference.py --port "$$port" \
	    router=$(FLAT_REFERENCE)/$${corner}_router.rpt opensta=$(FLAT_REFERENCE)/$${corner}_opensta.rpt || exit 1; \
	done
