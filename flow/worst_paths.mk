# the ten worst setup paths at SS of the slice alone, the top alone and the flat design, from the
# sign-off runs' netlists and parasitics, written as a run record
WORST_SLICE_SIGNOFF ?= $(SIGNOFF_SLICE_OUT)
WORST_TOP_SIGNOFF ?= $(SIGNOFF_TOP_OUT)
WORST_SLICE_VIEW ?= $(BUILD)/ule_slice/views/ule_slice_SS.lib
WORST_PATHS := $(BUILD)/checks/worst_paths
WORST_PATHS_RECORD ?= runs/worst_paths.rst
WORST_PATHS_LABEL ?= commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
# OpenSTA itself, as sign-off times: on the flat design the router's timer takes another register
# as the port budgets' reference than OpenSTA does (make flat-reference), which moves port slacks
WORST_PATHS_TIMER ?= sta -no_init -exit

.PHONY: worst-paths
worst-paths: | $(PLATFORM_DONE)
	@rm -rf $(WORST_PATHS)
	@mkdir -p $(WORST_PATHS)
	@for scope in slice top flat; do \
	  echo "worst paths: $$scope"; \
	  $(CHECK_ENV) WORST_SCOPE=$$scope WORST_SLICE_SIGNOFF=$(WORST_SLICE_SIGNOFF) WORST_TOP_SIGNOFF=$(WORST_TOP_SIGNOFF) \
	    WORST_SLICE_VIEW=$(WORST_SLICE_VIEW) WORST_OUT=$(WORST_PATHS)/$$scope \
	    $(WORST_PATHS_TIMER) flow/worst_paths.tcl > $(WORST_PATHS)/$$scope.log 2>&1 \
	    || { tail -20 $(WORST_PATHS)/$$scope.log; echo "worst paths: FAIL, $$scope session"; exit 1; }; \
	done
	python3 flow/worst_paths.py --runs $(WORST_SLICE_SIGNOFF) $(WORST_TOP_SIGNOFF) --label '$(WORST_PATHS_LABEL)' --out $(WORST_PATHS_RECORD) \
	  --table "Slice alone" $(WORST_PATHS)/slice.rpt $(WORST_PATHS)/slice.facts $(WORST_SLICE_SIGNOFF)/timing/func/SS/sta.tsv \
	  --table "Top alone, slices by their view" $(WORST_PATHS)/top.rpt $(WORST_PATHS)/top.facts $(WORST_TOP_SIGNOFF)/timing/func/SS/sta.tsv \
	  --table "Flat, the top with the four slices' netlists" $(WORST_PATHS)/flat.rpt $(WORST_PATHS)/flat.facts none
