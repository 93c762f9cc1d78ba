ifndef PNR
$(error flow/flow.mk needs PNR, the place-and-route command, from tools/tools.mk)
endif

SLICE_BUILD := $(BUILD)/ule_slice
SLICE_FLOW := flow/slice
SLICE_PLACED_DEF := $(SLICE_BUILD)/6_place.def
SLICE_PLACED_NETLIST := $(SLICE_BUILD)/6_place.v
SLICE_LIB := $(SLICE_BUILD)/ule_slice_SS.lib
SLICE_LEF := $(SLICE_BUILD)/ule_slice.lef
SLICE_CORNERS := SS TT FF
PICTURE_TOOL ?= openroad

PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
SLICE_SETTINGS = $(PNR_VERSION) threads=$(THREADS)
SLICE_COMMON = $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/load.tcl $(SLICE_SDC) /opt/signoff/sdc.tcl \
  $(BUILD)/platform/asap7.sha256

# one session of the router on a stage script, from the previous stage's database
define slice_run
@echo "slice: $(1)"
@mkdir -p $(SLICE_BUILD)/logs
SLICE_BUILD=$(SLICE_BUILD) $(2) $(PNR) -exit -no_splash -threads $(THREADS) $(SLICE_FLOW)/$(1).tcl \
  > $(SLICE_BUILD)/logs/$(1)$(3).log 2>&1 || { tail -40 $(SLICE_BUILD)/logs/$(1)$(3).log; exit 1; }
endef

# stage inputs
$(SLICE_BUILD)/2_floorplan.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_NETLIST) \
  $(addprefix $(SLICE_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
$(SLICE_BUILD)/3_scan.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOW)/scan_swap.tcl
$(SLICE_BUILD)/4_gplace.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_BUILD)/3_scan.odb $(SLICE_FLOW)/gplace.tcl
$(SLICE_BUILD)/5_stitch.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_BUILD)/4_gplace.odb $(SLICE_FLOW)/scan_stitch.tcl
$(SLICE_BUILD)/6_place.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_BUILD)/5_stitch.odb $(SLICE_FLOW)/place.tcl
$(SLICE_BUILD)/checks.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_BUILD)/6_place.odb $(SLICE_FLOW)/checks.tcl
$(SLICE_BUILD)/6_view_tree.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_BUILD)/6_place.odb $(SLICE_FLOW)/view_tree.tcl
$(SLICE_BUILD)/abstract_% $(SLICE_BUILD)/ule_slice_%.lib $(SLICE_LEF): SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_BUILD)/6_view_tree.odb \
  $(SLICE_FLOW)/abstract.tcl flow/abstract_access.py
$(SLICE_BUILD)/floorplan_check.%: SLICE_INPUTS = $(SLICE_COMMON) $(SLICE_PLACED_DEF) flow/check_floorplan.tcl

# content stamps, each behind the stage that it follows
$(SLICE_BUILD)/2_floorplan.sha256: FORCE | $(PLATFORM_DONE) $(SLICE_NETLIST)
$(SLICE_BUILD)/3_scan.sha256: FORCE | $(SLICE_BUILD)/2_floorplan.odb
$(SLICE_BUILD)/4_gplace.sha256: FORCE | $(SLICE_BUILD)/3_scan.odb
$(SLICE_BUILD)/5_stitch.sha256: FORCE | $(SLICE_BUILD)/4_gplace.odb
$(SLICE_BUILD)/6_place.sha256: FORCE | $(SLICE_BUILD)/5_stitch.odb
$(SLICE_BUILD)/checks.sha256: FORCE | $(SLICE_BUILD)/6_place.odb
$(SLICE_BUILD)/6_view_tree.sha256: FORCE | $(SLICE_BUILD)/6_place.odb
$(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/abstract_$(corner).sha256): FORCE | $(SLICE_BUILD)/6_view_tree.odb
$(SLICE_BUILD)/floorplan_check.sha256: FORCE | $(SLICE_PLACED_DEF)
$(SLICE_BUILD)/%.sha256:
	$(call content_stamp,$@,$(SLICE_INPUTS),$(SLICE_SETTINGS))

# stages
$(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/2_floorplan.def &: $(SLICE_BUILD)/2_floorplan.sha256
	$(call slice_run,floorplan)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

$(SLICE_BUILD)/3_scan.odb $(SLICE_BUILD)/3_scan.def &: $(SLICE_BUILD)/3_scan.sha256
	$(call slice_run,scan_swap)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

$(SLICE_BUILD)/4_gplace.odb $(SLICE_BUILD)/4_gplace.def &: $(SLICE_BUILD)/4_gplace.sha256
	$(call slice_run,gplace)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

$(SLICE_BUILD)/5_stitch.odb $(SLICE_BUILD)/5_stitch.def &: $(SLICE_BUILD)/5_stitch.sha256
	$(call slice_run,scan_stitch)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

$(SLICE_BUILD)/6_place.odb $(SLICE_BUILD)/6_place.def $(SLICE_PLACED_NETLIST) &: $(SLICE_BUILD)/6_place.sha256
	$(call slice_run,place)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

# constraints, macros and supplies of the placed slice
$(SLICE_BUILD)/checks.pass: $(SLICE_BUILD)/checks.sha256
	rm -f $@
	$(call slice_run,checks)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))
	touch $@

# abstract and timing views, one session a corner, estimates until the slice is routed
$(SLICE_BUILD)/6_view_tree.odb $(SLICE_BUILD)/6_view_tree.def &: $(SLICE_BUILD)/6_view_tree.sha256
	$(call slice_run,view_tree)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

# the slow corner's session also writes the abstract
$(SLICE_LIB) $(SLICE_LEF) &: $(SLICE_BUILD)/abstract_SS.sha256
	$(call slice_run,abstract,SLICE_CORNER=SS,_SS)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

$(SLICE_BUILD)/ule_slice_%.lib: $(SLICE_BUILD)/abstract_%.sha256
	$(call slice_run,abstract,SLICE_CORNER=$*,_$*)
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))

# floorplan and scan targets of the placed slice
$(SLICE_BUILD)/floorplan_check.pass: $(SLICE_BUILD)/floorplan_check.sha256
	rm -f $@
	@mkdir -p $(SLICE_BUILD)/reports $(SLICE_BUILD)/logs
	SLICE_BUILD=$(SLICE_BUILD) CHECK_DEF=$(SLICE_PLACED_DEF) CHECK_REPORT=$(SLICE_BUILD)/reports/floorplan_check.rpt \
	  $(PNR) -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { tail -40 $(SLICE_BUILD)/logs/check_floorplan.log; exit 1; }
	$(call stamp_still_holds,$<,$(SLICE_INPUTS),$(SLICE_SETTINGS))
	touch $@

$(SLICE_BUILD)/ule_slice.png: $(SLICE_PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(SLICE_PLACED_DEF) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/logs/picture.log; exit 1; }

.PHONY: floorplan-slice scan-slice gplace-slice stitch-slice place-slice abstract-slice check-floorplan picture-slice
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
scan-slice: $(SLICE_BUILD)/3_scan.odb
gplace-slice: $(SLICE_BUILD)/4_gplace.odb
stitch-slice: $(SLICE_BUILD)/5_stitch.odb
place-slice: $(SLICE_BUILD)/checks.pass
abstract-slice: $(SLICE_LEF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/ule_slice_$(corner).lib)
check-floorplan: $(SLICE_BUILD)/floorplan_check.pass
picture-slice: $(SLICE_BUILD)/ule_slice.png
