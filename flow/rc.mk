ifndef PNR
$(error flow/rc.mk needs PNR, the place-and-route command, from tools/tools.mk)
endif

# the stages rerun when the wire values or the extraction settings change
RC_FILES := flow/rc_layers.tcl flow/rc_extraction.tcl flow/rc_handoff.tcl
SLICE_COMMON += $(RC_FILES)
BACKEND_COMMON += $(RC_FILES)
TOP_COMMON += $(RC_FILES)

# parasitic correlation of each level's routed layout with sign-off's extraction of the same layout
RC_BUILD := $(BUILD)/rc
RC_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RC_SIGNOFF_SLICE ?= $(SIGNOFF_SLICE_OUT)
RC_SIGNOFF_TOP ?= $(SIGNOFF_TOP_OUT)
# a Tcl file of other wire values for the estimates, sourced after the level's own
RC_ESTIMATE ?=

define rc_compare
@echo "$(1): parasitic correlation"
@mkdir -p $(RC_BUILD)/$(1)
@for file in $(2)/8_groute.odb $(2)/final.def $(2)/final.spef $(3) $(RC_TECH_LEF) $(RC_ESTIMATE); do \
  test -s $$file || { echo "$(1) parasitic correlation: no input $$file"; exit 1; }; done
RC_LEVEL=$(4) RC_OUT=$(RC_BUILD)/$(1) RC_ESTIMATE='$(RC_ESTIMATE)' SLICE_BUILD=$(BUILD)/ule_slice \
  $(PNR) -exit -no_splash -threads $(THREADS) flow/rc_compare.tcl > $(RC_BUILD)/$(1)/estimates.log 2>&1 \
  || { tail -20 $(RC_BUILD)/$(1)/estimates.log; exit 1; }
python3 flow/rc_fit.py compare --level $(1) --lef $(RC_TECH_LEF) --def $(2)/final.def \
  --placement $(RC_BUILD)/$(1)/placement.spef --groute $(RC_BUILD)/$(1)/groute.spef \
  --extraction $(2)/final.spef --signoff $(3) --out $(RC_BUILD)/$(1)/compare.json | tee $(RC_BUILD)/$(1)/compare.txt
endef

.PHONY: rc-correlation rc-correlation-slice rc-correlation-top rc-fit
rc-correlation-slice: $(PLATFORM_DONE)
	$(call rc_compare,ule_slice,$(BUILD)/ule_slice,$(RC_SIGNOFF_SLICE)/parasitics/SS.spef,slice)

rc-correlation-top: $(PLATFORM_DONE)
	$(call rc_compare,ule_top,$(TOP_BUILD),$(RC_SIGNOFF_TOP)/parasitics/SS.spef,top)

rc-correlation: rc-correlation-slice rc-correlation-top

# the wire values of the estimates, fitted anew on both levels' comparisons, which were made with flow/rc_layers.tcl
rc-fit: rc-correlation
	@test -z '$(RC_ESTIMATE)' || { echo "rc-fit: the fit needs estimates made with flow/rc_layers.tcl alone, not RC_ESTIMATE"; exit 1; }
	python3 flow/rc_fit.py fit --lef $(RC_TECH_LEF) --estimate-file flow/rc_layers.tcl --out $(RC_BUILD)/rc_layers.tcl \
	  $(RC_BUILD)/ule_slice/compare.json $(RC_BUILD)/ule_top/compare.json
	mv $(RC_BUILD)/rc_layers.tcl flow/rc_layers.tcl

# the routed stage's slacks on its own parasitics against sign-off's, on sign-off's worst endpoints:
# setup at SS and hold at FF, in the functional mode
define rc_slacks
@mkdir -p $(RC_BUILD)/$(1)
@for file in $(2)/final.odb $(2)/final.spef $(3)/timing/func/SS/sta.tsv $(3)/timing/func/FF/sta.tsv; do \
  test -s $$file || { echo "$(1) slack correlation: no input $$file"; exit 1; }; done
@set -e; for pair in setup:SS hold:FF; do \
  check=$${pair%:*}; corner=$${pair#*:}; \
  python3 flow/rc_fit.py endpoints --table $(3)/timing/func/$$corner/sta.tsv --check $$check \
    --out $(RC_BUILD)/$(1)/endpoints_$$check.txt; \
  RC_LEVEL=$(4) RC_CORNER=$$corner RC_ENDPOINTS=$(RC_BUILD)/$(1)/endpoints_$$check.txt \
    RC_SLACKS=$(RC_BUILD)/$(1)/slacks_$$check.txt SLICE_BUILD=$(BUILD)/ule_slice \
    $(PNR) -exit -no_splash -threads $(THREADS) flow/rc_slacks.tcl > $(RC_BUILD)/$(1)/slacks_$$check.log 2>&1 \
    || { tail -20 $(RC_BUILD)/$(1)/slacks_$$check.log; exit 1; }; \
  python3 flow/rc_fit.py slacks --table $(3)/timing/func/$$corner/sta.tsv --check $$check \
    --flow $(RC_BUILD)/$(1)/slacks_$$check.txt --label $(1); done
endef

.PHONY: rc-slacks rc-slacks-slice rc-slacks-top
rc-slacks-slice: $(PLATFORM_DONE)
	$(call rc_slacks,ule_slice,$(BUILD)/ule_slice,$(RC_SIGNOFF_SLICE),slice)

rc-slacks-top: $(PLATFORM_DONE)
	$(call rc_slacks,ule_top,$(TOP_BUILD),$(RC_SIGNOFF_TOP),top)

rc-slacks: rc-slacks-slice rc-slacks-top
