ifndef PNR
$(error flow/backend.mk needs PNR, the place-and-route command, from tools/tools.mk)
endif

BACKEND_BUILD := $(BUILD)/ule_slice
BACKEND_FLOW := flow/slice
BACKEND_VIEWS := $(BACKEND_BUILD)/views
BACKEND_CORNERS := SS TT FF
BACKEND_PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
BACKEND_SETTINGS = $(BACKEND_PNR_VERSION) threads=$(THREADS)
BACKEND_COMMON = $(BACKEND_FLOW)/settings.tcl $(BACKEND_FLOW)/settings_backend.tcl flow/backend_common.tcl $(BACKEND_FLOW)/load.tcl \
  $(SLICE_SDC) /opt/signoff/sdc.tcl $(BUILD)/platform/asap7.sha256

# one session of the router on a stage script, from the previous stage's database
define backend_run
@echo "slice: $(1)$(3)"
@mkdir -p $(BACKEND_BUILD)/logs
SLICE_BUILD=$(BACKEND_BUILD) $(2) $(PNR) -exit -no_splash -threads $(THREADS) $(BACKEND_FLOW)/$(1).tcl \
  > $(BACKEND_BUILD)/logs/$(1)$(3).log 2>&1 || { tail -40 $(BACKEND_BUILD)/logs/$(1)$(3).log; exit 1; }
endef

# stage inputs
$(BACKEND_BUILD)/7_cts.%: BACKEND_INPUTS = $(BACKEND_COMMON) $(BACKEND_BUILD)/6_place.odb $(BACKEND_FLOW)/cts.tcl flow/scan_order.tcl $(PNR_HOOKS)
$(BACKEND_BUILD)/8_groute.%: BACKEND_INPUTS = $(BACKEND_COMMON) $(BACKEND_BUILD)/7_cts.odb $(BACKEND_FLOW)/route.tcl
$(BACKEND_BUILD)/9_route.%: BACKEND_INPUTS = $(BACKEND_COMMON) $(BACKEND_BUILD)/8_groute.odb $(BACKEND_FLOW)/route.tcl
$(BACKEND_BUILD)/final.%: BACKEND_INPUTS = $(BACKEND_COMMON) $(BACKEND_BUILD)/9_route.odb $(BACKEND_FLOW)/finish.tcl
$(BACKEND_BUILD)/views_%.sha256 $(BACKEND_VIEWS)/ule_slice_%.lib: BACKEND_INPUTS = $(BACKEND_COMMON) \
  $(BACKEND_BUILD)/final.odb $(BACKEND_BUILD)/final.spef $(BACKEND_BUILD)/final.gds $(BACKEND_FLOW)/views.tcl \
  flow/abstract_access.py

# content stamps, each behind the stage that it follows
$(BACKEND_BUILD)/7_cts.sha256: FORCE | $(BACKEND_BUILD)/6_place.odb
	$(call content_stamp,$@,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))
$(BACKEND_BUILD)/8_groute.sha256: FORCE | $(BACKEND_BUILD)/7_cts.odb
	$(call content_stamp,$@,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))
$(BACKEND_BUILD)/9_route.sha256: FORCE | $(BACKEND_BUILD)/8_groute.odb
	$(call content_stamp,$@,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))
$(BACKEND_BUILD)/final.sha256: FORCE | $(BACKEND_BUILD)/9_route.odb
	$(call content_stamp,$@,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))
$(BACKEND_BUILD)/views_%.sha256: FORCE | $(BACKEND_BUILD)/final.odb $(BACKEND_BUILD)/final.gds
	$(call content_stamp,$@,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))

# stages
$(BACKEND_BUILD)/7_cts.odb $(BACKEND_BUILD)/7_cts.def $(BACKEND_BUILD)/7_cts.v &: $(BACKEND_BUILD)/7_cts.sha256
	$(call backend_run,cts)
	$(call stamp_still_holds,$<,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))

# this stage fails, and detailed routing waits, while global routing overflows or timing is far off
$(BACKEND_BUILD)/8_groute.odb $(BACKEND_BUILD)/8_groute.def &: $(BACKEND_BUILD)/8_groute.sha256
	$(call backend_run,route,SLICE_ROUTE_STEP=global,_global)
	$(call stamp_still_holds,$<,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))

$(BACKEND_BUILD)/9_route.odb $(BACKEND_BUILD)/9_route.def $(BACKEND_BUILD)/9_route.v &: $(BACKEND_BUILD)/9_route.sha256
	$(call backend_run,route,SLICE_ROUTE_STEP=detailed,_detailed)
	$(call stamp_still_holds,$<,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))

$(BACKEND_BUILD)/final.odb $(BACKEND_BUILD)/final.def $(BACKEND_BUILD)/final.v $(BACKEND_BUILD)/final.spef &: \
    $(BACKEND_BUILD)/final.sha256
	$(call backend_run,finish)
	$(call stamp_still_holds,$<,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))

# layout stream, the platform's cells merged into the final DEF
# the memories have no layout in the platform and stay empty cells (GDS_ALLOW_EMPTY), and KLayout
# finds the LEF files from the DEF's folder, so the technology file names them from there
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
GDS_EMPTY := fake.*
GDS_INPUTS = $(BACKEND_BUILD)/final.def $(GDS_CELLS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_SETTINGS = $(FLOW_HOME) $(shell klayout -v) empty=$(GDS_EMPTY)

$(BACKEND_BUILD)/gds.sha256: FORCE | $(BACKEND_BUILD)/final.def $(PLATFORM_DONE)
	$(call content_stamp,$@,$(GDS_INPUTS),$(GDS_SETTINGS))

$(BACKEND_BUILD)/final.gds: $(BACKEND_BUILD)/gds.sha256
	@echo "slice: gds"
	@mkdir -p $(BACKEND_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BACKEND_BUILD)/final.lyt --lef-files $(GDS_LEFS) --reference-dir $(BACKEND_BUILD)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=ule_slice -rd in_def=$(BACKEND_BUILD)/final.def \
	  -rd in_files='$(GDS_CELLS)' -rd seal_file= -rd layer_map= -rd tech_file=$(BACKEND_BUILD)/final.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_BUILD)/logs/gds.log; exit 1; }
	$(call stamp_still_holds,$<,$(GDS_INPUTS),$(GDS_SETTINGS))

# hand-off views, one session a corner
# the slow corner's session also writes the abstract, whose obstructions are then opened around the pins
$(BACKEND_VIEWS)/ule_slice_%.lib: $(BACKEND_BUILD)/views_%.sha256
	$(call backend_run,views,SLICE_CORNER=$*,_$*)
	$(if $(filter SS,$*),python3 flow/abstract_access.py --lef $(BACKEND_VIEWS)/ule_slice_whole.lef \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --gds $(BACKEND_BUILD)/final.gds \
	  --out $(BACKEND_VIEWS)/ule_slice.lef > $(BACKEND_BUILD)/logs/views_abstract.log \
	  || { cat $(BACKEND_BUILD)/logs/views_abstract.log; rm -f $(BACKEND_VIEWS)/ule_slice.lef; exit 1; })
	$(call stamp_still_holds,$<,$(BACKEND_INPUTS),$(BACKEND_SETTINGS))

$(BACKEND_VIEWS)/ule_slice.lef: $(BACKEND_VIEWS)/ule_slice_SS.lib
.SECONDARY: $(foreach corner,$(BACKEND_CORNERS),$(BACKEND_BUILD)/views_$(corner).sha256)

# the whole sign-off run of the routed slice, alone on the machine
SIGNOFF_SLICE_OUT := $(BUILD)/signoff/ule_slice_full

.PHONY: cts-slice groute-slice route-slice finish-slice gds-slice views-slice backend-slice signoff-slice
cts-slice: $(BACKEND_BUILD)/7_cts.odb
groute-slice: $(BACKEND_BUILD)/8_groute.odb
route-slice: $(BACKEND_BUILD)/9_route.odb
finish-slice: $(BACKEND_BUILD)/final.odb
gds-slice: $(BACKEND_BUILD)/final.gds
views-slice: $(BACKEND_VIEWS)/ule_slice.lef $(foreach corner,$(BACKEND_CORNERS),$(BACKEND_VIEWS)/ule_slice_$(corner).lib)
backend-slice: gds-slice views-slice

signoff-slice: $(BACKEND_BUILD)/final.def $(BACKEND_BUILD)/final.gds $(SLICE_NETLIST)
	$(SIGNOFF) run signoff/ule_slice.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_SLICE_OUT)

# picture of the routed slice, small enough to keep with the run records
$(BACKEND_BUILD)/ule_slice_routed.png: $(BACKEND_BUILD)/final.def flow/picture.tcl
	@mkdir -p $(BACKEND_BUILD)/logs
	PICTURE_DEF=$(BACKEND_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIRES=0 PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(BACKEND_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(BACKEND_BUILD)/logs/picture_routed.log; exit 1; }
	test -s $@

.PHONY: picture-slice-routed
picture-slice-routed: $(BACKEND_BUILD)/ule_slice_routed.png
