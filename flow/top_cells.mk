ifndef PNR
$(error flow/top_cells.mk needs PNR, the place-and-route command, from tools/tools.mk)
endif

# repair, port and hold cells of the routed top by cause, net class, layer and stage
TOP_CELLS := $(BUILD)/checks/top_cells
TOP_CELLS_DB ?= $(BUILD)/ule_top/final.odb
TOP_CELLS_STAGE_LIST = 4_gplace 5_stitch 6_place 7_cts 7_shift 8_groute 9_route 9_shift final
TOP_CELLS_RUN = $(PNR) -exit -no_splash -threads $(THREADS) flow/top_cells.tcl

.PHONY: top-cells
top-cells:
	@mkdir -p $(TOP_CELLS)/names
	@for stage in $(TOP_CELLS_STAGE_LIST); do \
	  TOP_CELLS_MODE=names TOP_CELLS_DB=$(BUILD)/ule_top/$$stage.odb TOP_CELLS_OUT=$(TOP_CELLS)/names/$$stage.txt \
	    $(TOP_CELLS_RUN) > $(TOP_CELLS)/names/$$stage.log 2>&1 || { tail -3 $(TOP_CELLS)/names/$$stage.log; exit 1; }; \
	done
	TOP_CELLS_MODE=analyse TOP_CELLS_DB=$(TOP_CELLS_DB) TOP_CELLS_OUT=$(TOP_CELLS) \
	  TOP_CELLS_STAGES="$(foreach stage,$(TOP_CELLS_STAGE_LIST),$(stage) $(TOP_CELLS)/names/$(stage).txt)" \
	  $(TOP_CELLS_RUN) > $(TOP_CELLS)/analyse.log 2>&1 || { tail -3 $(TOP_CELLS)/analyse.log; exit 1; }
	@cat $(TOP_CELLS)/report.txt
