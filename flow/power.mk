# power by group at each level, on the sign-off run's parasitics, activity and corner
# The sign-off folders default to those that the signoff target fills. Point
# them at another run to report its layouts, which must be the ones in build/.
POWER := $(BUILD)/power
POWER_CORNER := TT
POWER_LIBS = $(subst _SS_,_$(POWER_CORNER)_,$(CELL_LIBS))
POWER_SLICE_SIGNOFF ?= $(SIGNOFF_SLICE_OUT)
POWER_TOP_SIGNOFF ?= $(SIGNOFF_TOP_OUT)

# $(call power_groups,LEVEL,SIGNOFF,PARTITION OPTIONS)
define power_groups
@test -n '$(2)' || { echo "power groups: no sign-off folder for $(1)"; exit 1; }
@rm -rf $(POWER)/$(1)
@mkdir -p $(POWER)/$(1)
@echo "power groups of $(1) from $(2)"
@POWER_DB=$(BUILD)/$(1)/final.odb POWER_SIGNOFF=$(2) POWER_CORNER=$(POWER_CORNER) POWER_LIBS='$(POWER_LIBS)' \
POWER_OUT=$(POWER)/$(1) $(PNR) -exit -no_splash -threads $(THREADS) flow/power_groups.tcl > $(POWER)/$(1)/timer.log 2>&1 \
  || { grep -v '^read ' $(POWER)/$(1)/timer.log | tail -20; exit 1; }
@! grep -n '^\[ERROR' $(POWER)/$(1)/timer.log
python3 flow/power_groups.py --level $(1) --work $(POWER)/$(1) --signoff $(2) --config signoff/$(1).toml \
  --layout-def $(BUILD)/$(1)/final.def --corner $(POWER_CORNER) --libs $(POWER_LIBS) $(3)
endef

.PHONY: power-groups power-groups-slice power-groups-top
power-groups: power-groups-slice power-groups-top

power-groups-slice:
	$(call power_groups,ule_slice,$(POWER_SLICE_SIGNOFF),)

power-groups-top:
	$(call power_groups,ule_top,$(POWER_TOP_SIGNOFF),--partition ule_slice \
	  --partition-signoff $(POWER_SLICE_SIGNOFF) --partition-def $(BUILD)/ule_slice/final.def)

# access duty of the memory clock pins and register gating, on the same runs
POWER_SLICE_GROUPS ?= $(POWER)/ule_slice
POWER_TOP_GROUPS ?= $(POWER)/ule_top
POWER_DUTY = python3 flow/power_duty.py --slice-signoff $(POWER_SLICE_SIGNOFF) --top-signoff $(POWER_TOP_SIGNOFF) \
  --slice-power $(POWER_SLICE_GROUPS) --top-power $(POWER_TOP_GROUPS) --rtl rtl --out $(POWER)/duty

.PHONY: power-duty power-duty-gated
power-duty:
	$(POWER_DUTY)

# fails while any memory clock pin toggles away from its enable's duty
power-duty-gated:
	$(POWER_DUTY) --gated
