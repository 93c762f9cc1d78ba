ifndef PNR
$(error flow/top.mk needs PNR, the place-and-route command, from tools/tools.mk)
endif

TOP_BUILD := $(BUILD)/ule_top
TOP_FLOW := flow/top
TOP_PLACED_DEF := $(TOP_BUILD)/6_place.def
TOP_PLACED_NETLIST := $(TOP_BUILD)/6_place.v
# the slice's abstract and slow-corner view, as its flow writes them
TOP_SLICE_LEF ?= $(SLICE_LEF)
TOP_SLICE_LIB ?= $(SLICE_LIB)
PICTURE_TOOL ?= openroad
export TOP_BUILD TOP_SLICE_LEF TOP_SLICE_LIB

TOP_PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
TOP_SETTINGS = $(TOP_PNR_VERSION) threads=$(THREADS)
TOP_COMMON = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(PNR_HOOKS) $(TOP_SDC) /opt/signoff/sdc.tcl \
  $(BUILD)/platform/asap7.sha256 $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

# one session of the router on a stage script, from the previous stage's database
define top_run
@echo "top: $(1)"
@test -n '$(TOP_SLICE_LEF)' -a -n '$(TOP_SLICE_LIB)' \
  || { echo "top: no slice abstract (TOP_SLICE_LEF, TOP_SLICE_LIB)"; exit 1; }
@mkdir -p $(TOP_BUILD)/logs
$(PNR) -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/$(1).tcl \
  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

# stage inputs
$(TOP_BUILD)/2_floorplan.%: TOP_INPUTS = $(TOP_COMMON) $(TOP_NETLIST) \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl)
$(TOP_BUILD)/3_scan.%: TOP_INPUTS = $(TOP_COMMON) $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/scan_swap.tcl
$(TOP_BUILD)/4_gplace.%: TOP_INPUTS = $(TOP_COMMON) $(TOP_BUILD)/3_scan.odb $(TOP_FLOW)/gplace.tcl
$(TOP_BUILD)/5_stitch.%: TOP_INPUTS = $(TOP_COMMON) $(TOP_BUILD)/4_gplace.odb $(TOP_FLOW)/scan_stitch.tcl
$(TOP_BUILD)/6_place.%: TOP_INPUTS = $(TOP_COMMON) $(TOP_BUILD)/5_stitch.odb $(TOP_FLOW)/place.tcl

# content stamps, each behind the stage that it follows
$(TOP_BUILD)/2_floorplan.sha256: FORCE | $(PLATFORM_DONE) $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
$(TOP_BUILD)/3_scan.sha256: FORCE | $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/4_gplace.sha256: FORCE | $(TOP_BUILD)/3_scan.odb
$(TOP_BUILD)/5_stitch.sha256: FORCE | $(TOP_BUILD)/4_gplace.odb
$(TOP_BUILD)/6_place.sha256: FORCE | $(TOP_BUILD)/5_stitch.odb
$(TOP_BUILD)/%.sha256:
	$(call content_stamp,$@,$(TOP_INPUTS),$(TOP_SETTINGS))

# stages
$(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.def &: $(TOP_BUILD)/2_floorplan.sha256
	$(call top_run,floorplan)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/3_scan.odb $(TOP_BUILD)/3_scan.def &: $(TOP_BUILD)/3_scan.sha256
	$(call top_run,scan_swap)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/4_gplace.odb $(TOP_BUILD)/4_gplace.def &: $(TOP_BUILD)/4_gplace.sha256
	$(call top_run,gplace)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/5_stitch.odb $(TOP_BUILD)/5_stitch.def &: $(TOP_BUILD)/5_stitch.sha256
	$(call top_run,scan_stitch)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/6_place.odb $(TOP_PLACED_DEF) $(TOP_PLACED_NETLIST) &: $(TOP_BUILD)/6_place.sha256
	$(call top_run,place)
	$(call stamp_still_holds,$<,$(TOP_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/ule_top.png: $(TOP_PLACED_DEF) $(TOP_FLOW)/picture.tcl
	@mkdir -p $(TOP_BUILD)/logs
	PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	test -s $@

.PHONY: floorplan-top scan-top gplace-top stitch-top place-top picture-top
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
scan-top: $(TOP_BUILD)/3_scan.odb
gplace-top: $(TOP_BUILD)/4_gplace.odb
stitch-top: $(TOP_BUILD)/5_stitch.odb
place-top: $(TOP_PLACED_DEF)
picture-top: $(TOP_BUILD)/ule_top.png
