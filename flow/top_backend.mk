ifndef TOP_BUILD
$(error flow/top_backend.mk needs flow/top.mk, which sets TOP_BUILD and the top's placement)
endif

# the slice's layout and its views at the corners that the top repairs, beside the slow one that placement reads
TOP_SLICE_GDS ?= $(BUILD)/ule_slice/final.gds
TOP_REPAIR_CORNERS := SS FF
TOP_SLICE_VIEWS = $(foreach corner,$(TOP_REPAIR_CORNERS),$(subst _SS.lib,_$(corner).lib,$(TOP_SLICE_LIB)))
export TOP_SLICE_GDS

TOP_BACKEND_COMMON = $(TOP_COMMON) $(TOP_FLOW)/settings_backend.tcl flow/backend_common.tcl $(filter-out $(TOP_SLICE_LIB),$(TOP_SLICE_VIEWS))

# one session of the router on a stage script, with settings in the environment and a log of its own
define top_backend_run
@echo "top: $(1)$(3)"
@test -n '$(TOP_SLICE_LEF)' -a -n '$(TOP_SLICE_LIB)' \
  || { echo "top: no slice abstract (TOP_SLICE_LEF, TOP_SLICE_LIB)"; exit 1; }
@mkdir -p $(TOP_BUILD)/logs
$(2) $(PNR) -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/$(1).tcl \
  > $(TOP_BUILD)/logs/$(1)$(3).log 2>&1 || { tail -40 $(TOP_BUILD)/logs/$(1)$(3).log; exit 1; }
endef

# stage inputs
$(TOP_BUILD)/7_cts.%: TOP_INPUTS = $(TOP_BACKEND_COMMON) $(TOP_BUILD)/6_place.odb $(TOP_FLOW)/cts.tcl flow/scan_order.tcl
$(TOP_BUILD)/7_shift.%: TOP_INPUTS = $(TOP_BACKEND_COMMON) $(TOP_BUILD)/7_cts.odb $(TOP_BUILD)/7_cts.guard $(TOP_FLOW)/shift_hold.tcl
$(TOP_BUILD)/8_groute.%: TOP_INPUTS = $(TOP_BACKEND_COMMON) $(TOP_BUILD)/7_shift.odb $(TOP_FLOW)/route.tcl
$(TOP_BUILD)/9_route.%: TOP_INPUTS = $(TOP_BACKEND_COMMON) $(TOP_BUILD)/8_groute.odb $(TOP_FLOW)/route.tcl
$(TOP_BUILD)/9_shift.%: TOP_INPUTS = $(TOP_BACKEND_COMMON) $(TOP_BUILD)/9_route.odb $(TOP_BUILD)/9_route.guard $(TOP_FLOW)/shift_hold.tcl
$(TOP_BUILD)/final.%: TOP_INPUTS = $(TOP_BACKEND_COMMON) $(TOP_BUILD)/9_shift.odb $(TOP_FLOW)/finish.tcl
$(TOP_BUILD)/gds.sha256 $(TOP_BUILD)/final.gds: TOP_INPUTS = $(TOP_BACKEND_COMMON) $(TOP_BUILD)/final.odb $(TOP_FLOW)/finish.tcl $(TOP_SLICE_GDS)

# content stamps, each behind the stage that it follows
$(TOP_BUILD)/7_cts.sha256: FORCE | $(TOP_BUILD)/6_place.odb $(TOP_SLICE_VIEWS)
$(TOP_BUILD)/7_shift.sha256: FORCE | $(TOP_BUILD)/7_cts.odb
$(TOP_BUILD)/8_groute.sha256: FORCE | $(TOP_BUILD)/7_shift.odb
$(TOP_BUILD)/9_route.sha256: FORCE | $(TOP_BUILD)/8_groute.odb
$(TOP_BUILD)/9_shift.sha256: FORCE | $(TOP_BUILD)/9_route.odb
$(TOP_BUILD)/final.sha256: FORCE | $(TOP_BUILD)/9_shift.odb
$(TOP_BUILD)/gds.sha256: FORCE | $(TOP_BUILD)/final.odb $(TOP_SLICE_GDS)

# stages
$(TOP_BUILD)/7_cts.odb $(TOP_BUILD)/7_cts.def $(TOP_BUILD)/7_cts.v $(TOP_BUILD)/7_cts.guard &: $(TOP_BUILD)/7_cts.sha256
	$(call top_backend_run,cts)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/7_shift.odb $(TOP_BUILD)/7_shift.def $(TOP_BUILD)/7_shift.v &: $(TOP_BUILD)/7_shift.sha256
	$(call top_backend_run,shift_hold,TOP_SHIFT_STEP=tree,_tree)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

# this stage fails, and detailed routing waits, while global routing overflows or timing is far off
$(TOP_BUILD)/8_groute.odb $(TOP_BUILD)/8_groute.def &: $(TOP_BUILD)/8_groute.sha256
	$(call top_backend_run,route,TOP_ROUTE_STEP=global,_global)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/9_route.odb $(TOP_BUILD)/9_route.def $(TOP_BUILD)/9_route.v $(TOP_BUILD)/9_route.guard &: $(TOP_BUILD)/9_route.sha256
	$(call top_backend_run,route,TOP_ROUTE_STEP=detailed,_detailed)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/9_shift.odb $(TOP_BUILD)/9_shift.def $(TOP_BUILD)/9_shift.v &: $(TOP_BUILD)/9_shift.sha256
	$(call top_backend_run,shift_hold,TOP_SHIFT_STEP=routed,_routed)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: $(TOP_BUILD)/final.sha256
	$(call top_backend_run,finish,TOP_FINISH_STEP=final,_final)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

# layout stream: the platform's cells and the slice's layout merged into the final database
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sha256
	$(call top_backend_run,finish,TOP_FINISH_STEP=gds,_gds)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

# the whole sign-off run of the top, alone on the machine
SIGNOFF_TOP_OUT := $(BUILD)/signoff/ule_top_full

.PHONY: cts-top route-top finish-top gds-top backend-top signoff-top
cts-top: $(TOP_BUILD)/7_cts.odb
route-top: $(TOP_BUILD)/9_route.odb
finish-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/final.gds
backend-top: gds-top

signoff-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_NETLIST)
	$(SIGNOFF) run signoff/ule_top.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_TOP_OUT)

# picture of the routed top, small enough to keep with the run records
$(TOP_BUILD)/ule_top_routed.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	@mkdir -p $(TOP_BUILD)/logs
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.8 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }
	test -s $@

.PHONY: picture-top-routed
picture-top-routed: $(TOP_BUILD)/ule_top_routed.png
