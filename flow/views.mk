ifndef PNR
$(error flow/views.mk needs PNR, the place-and-route command, from tools/tools.mk)
endif

# The views are collected from the routed layouts as they stand, and this file never starts a
# layout stage, so build the layouts first (make backend-slice, then backend-top on the slice's views).
VIEWS ?= $(BUILD)/views
VIEWS_SLICE_LAYOUT ?= $(BUILD)/ule_slice
VIEWS_TOP_LAYOUT ?= $(BUILD)/ule_top
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
# 1 hands off a layout whose stamps no longer match the checkout, with the mismatches listed in STALE
VIEWS_ACCEPT_STALE ?= 0

VIEWS_PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
VIEWS_SETTINGS = $(VIEWS_PNR_VERSION) threads=$(THREADS) stale=$(VIEWS_ACCEPT_STALE) \
  slice=$(VIEWS_SLICE_LAYOUT) top=$(VIEWS_TOP_LAYOUT)

# layout files and stamps of each level
VIEWS_SLICE_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_LAYOUT)/views/ule_slice_$(corner).lib)
VIEWS_SLICE_FILES = $(addprefix $(VIEWS_SLICE_LAYOUT)/,final.gds final.v final.spef final.odb views/ule_slice.lef) \
  $(VIEWS_SLICE_LIBS)
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP_LAYOUT)/,final.gds final.v final.spef final.odb)

VIEWS_SLICE_HANDOFF_STAMPS = $(addprefix $(VIEWS_SLICE_LAYOUT)/,final.sha256 gds.sha256 \
  $(foreach corner,$(VIEWS_CORNERS),views_$(corner).sha256))
VIEWS_TOP_HANDOFF_STAMPS = $(addprefix $(VIEWS_TOP_LAYOUT)/,final.sha256 gds.sha256)
VIEWS_SLICE_CHAIN = $(SYN)/ule_slice/inputs.sha256 $(addprefix $(VIEWS_SLICE_LAYOUT)/,$(addsuffix .sha256, \
  2_floorplan 3_scan 4_gplace 5_stitch 6_place 7_cts 8_groute 9_route)) $(VIEWS_SLICE_HANDOFF_STAMPS)
VIEWS_TOP_CHAIN = $(SYN)/ule_top/inputs.sha256 $(addprefix $(VIEWS_TOP_LAYOUT)/,$(addsuffix .sha256, \
  2_floorplan 3_scan 4_gplace 5_stitch 6_place 7_cts 7_shift 8_groute 9_route 9_shift)) $(VIEWS_TOP_HANDOFF_STAMPS)

VIEWS_SCRIPTS := $(VIEWS)/scripts/constraints.tcl $(VIEWS)/scripts/layout_check.py
VIEWS_COMMON = flow/views.mk flow/check_withdrawn.sh flow/abstract_check.py /opt/signoff/sdc.tcl $(PLATFORM_DONE)

$(VIEWS)/ule_slice.sha256 $(VIEWS)/ule_slice/SHA256SUMS: VIEWS_LEVEL = ule_slice
$(VIEWS)/ule_slice.sha256 $(VIEWS)/ule_slice/SHA256SUMS: VIEWS_LAYOUT = $(VIEWS_SLICE_LAYOUT)
$(VIEWS)/ule_slice.sha256 $(VIEWS)/ule_slice/SHA256SUMS: VIEWS_HANDOFF_STAMPS = $(VIEWS_SLICE_HANDOFF_STAMPS)
$(VIEWS)/ule_slice.sha256 $(VIEWS)/ule_slice/SHA256SUMS: VIEWS_CHAIN = $(VIEWS_SLICE_CHAIN)
$(VIEWS)/ule_slice.sha256 $(VIEWS)/ule_slice/SHA256SUMS: VIEWS_INPUTS = $(VIEWS_COMMON) $(VIEWS_SLICE_FILES) \
  $(VIEWS_SLICE_CHAIN) $(SLICE_SDC) $(addprefix flow/slice/,load.tcl settings.tcl settings_backend.tcl)

$(VIEWS)/ule_top.sha256 $(VIEWS)/ule_top/SHA256SUMS: VIEWS_LEVEL = ule_top
$(VIEWS)/ule_top.sha256 $(VIEWS)/ule_top/SHA256SUMS: VIEWS_LAYOUT = $(VIEWS_TOP_LAYOUT)
$(VIEWS)/ule_top.sha256 $(VIEWS)/ule_top/SHA256SUMS: VIEWS_HANDOFF_STAMPS = $(VIEWS_TOP_HANDOFF_STAMPS)
$(VIEWS)/ule_top.sha256 $(VIEWS)/ule_top/SHA256SUMS: VIEWS_CHAIN = $(VIEWS_TOP_CHAIN)
$(VIEWS)/ule_top.sha256 $(VIEWS)/ule_top/SHA256SUMS: VIEWS_INPUTS = $(VIEWS_COMMON) $(VIEWS_TOP_FILES) \
  $(VIEWS_TOP_CHAIN) $(VIEWS_SLICE_FILES) $(TOP_SDC) $(PNR_HOOKS) \
  $(addprefix flow/top/,load.tcl settings.tcl settings_backend.tcl)

# the flows write their stamps with paths under build/, which point into the layout folders given here
VIEWS_PATH_MAP = sed -e 's|  $(BUILD)/ule_slice/|  $(VIEWS_SLICE_LAYOUT)/|' -e 's|  $(BUILD)/ule_top/|  $(VIEWS_TOP_LAYOUT)/|'

$(VIEWS)/%.sha256: FORCE
	@missing=''; for file in $(VIEWS_INPUTS); do [ -e $$file ] || missing+=" $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "views: $(VIEWS_LEVEL) has no finished layout to hand off, missing:$$missing"; exit 1; fi
	$(call content_stamp,$@,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

# scripts of the views, written from the text below
# make expands a whole recipe before it runs, so the folder is made by a rule of its own
$(VIEWS)/scripts:
	mkdir -p $@

$(VIEWS)/scripts/constraints.tcl: flow/views.mk | $(VIEWS)/scripts
	$(file >$@,$(value views_constraints_tcl))

$(VIEWS)/scripts/layout_check.py: flow/views.mk | $(VIEWS)/scripts
	$(file >$@,$(value views_layout_check_py))

# the views of a level, written into a new folder that replaces the old one only when every step passed
VIEWS_NEW = $(VIEWS)/$(VIEWS_LEVEL).new

$(VIEWS)/%/SHA256SUMS: $(VIEWS)/%.sha256 $(VIEWS_SCRIPTS)
	@echo "views: $(VIEWS_LEVEL)"
	rm -rf $(VIEWS)/$* $(VIEWS_NEW)
	$(views_provenance)
	mkdir -p $(VIEWS_NEW)/logs
	@if [ -s $(VIEWS_STALE_FILE) ]; then cp $(VIEWS_STALE_FILE) $(VIEWS_NEW)/STALE; fi
	$(views_$*_collect)
	$(views_constraints)
	bash flow/check_withdrawn.sh $(VIEWS_NEW)/$*.v
	$(views_$*_layout_check)
	cd $(VIEWS_NEW) && sha256sum $$(ls | grep -v -e '^logs$$' -e '^SHA256SUMS$$') > SHA256SUMS
	$(call stamp_still_holds,$<,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))
	rm -rf $(VIEWS)/$*
	mv $(VIEWS_NEW) $(VIEWS)/$*

# Each stamp that a hand-off stage left must still hold for the layout files it names, so that the
# GDS, netlist, parasitics and views of a level come from one database, and the top's from the slice
# views and GDS handed off with it. Every stamp back to synthesis must also hold for the checkout's
# sources, unless VIEWS_ACCEPT_STALE is 1.
VIEWS_STALE_FILE = $(VIEWS)/$(VIEWS_LEVEL).stale
define views_provenance
@failed=0; \
for stamp in $(VIEWS_HANDOFF_STAMPS); do \
  [ -s $$stamp ] || { echo "views: no stamp $$stamp"; failed=1; continue; }; \
  tail -n +2 $$stamp | $(VIEWS_PATH_MAP) | grep -E '^[0-9a-f]{64}  ($(BUILD)|$(VIEWS_SLICE_LAYOUT)|$(VIEWS_TOP_LAYOUT))/' \
    | sha256sum --check --quiet - 2>&1 | sed -e '/^sha256sum: WARNING/d' -e "s#^#views: $$stamp names #" || failed=1; \
done; \
if [ $$failed -ne 0 ]; then echo "views: $(VIEWS_LEVEL) mixes files of different layout runs"; exit 1; fi; \
rm -f $(VIEWS_STALE_FILE); \
for stamp in $(VIEWS_CHAIN); do \
  [ -s $$stamp ] || { echo "views: no stamp $$stamp" | tee -a $(VIEWS_STALE_FILE); continue; }; \
  tail -n +2 $$stamp | $(VIEWS_PATH_MAP) | sha256sum --check --quiet - 2>&1 | sed -e '/^sha256sum: WARNING/d' -e "s#^#$$stamp: #" >> $(VIEWS_STALE_FILE) || true; \
done; \
if [ -s $(VIEWS_STALE_FILE) ]; then \
  cat $(VIEWS_STALE_FILE); \
  if [ '$(VIEWS_ACCEPT_STALE)' != 1 ]; then \
    echo "views: the $(VIEWS_LEVEL) layout was built from other sources than the checkout's; rebuild it, or set VIEWS_ACCEPT_STALE=1"; \
    exit 1; \
  fi; \
  echo "views: $(VIEWS_LEVEL) is handed off stale, as VIEWS_ACCEPT_STALE asks"; \
fi
endef

# slice views
define views_ule_slice_collect
cp $(VIEWS_LAYOUT)/final.gds $(VIEWS_NEW)/ule_slice.gds
cp $(VIEWS_LAYOUT)/final.v $(VIEWS_NEW)/ule_slice.v
cp $(VIEWS_LAYOUT)/views/ule_slice.lef $(VIEWS_NEW)/ule_slice.lef
for corner in $(VIEWS_CORNERS); do cp $(VIEWS_LAYOUT)/views/ule_slice_$$corner.lib $(VIEWS_NEW)/; done
$(views_parasitics)
endef

define views_ule_slice_layout_check
python3 $(VIEWS)/scripts/layout_check.py --level ule_slice --gds $(VIEWS_NEW)/ule_slice.gds \
  --lef $(VIEWS_NEW)/ule_slice.lef --lef-layers M1 M2 M3 M4 M5 M6 --power-layer M6 \
  --liberty $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NEW)/ule_slice_$(corner).lib) \
  --scan-inputs scan_en scan_in --scan-outputs scan_out | tee $(VIEWS_NEW)/logs/layout_check.txt
$(call abstract_check,$(VIEWS_NEW)/ule_slice.lef,$(VIEWS_NEW)/ule_slice.gds) | tee $(VIEWS_NEW)/logs/abstract_check.txt
endef

# the slice's abstract against its own layout, shape by shape
ABSTRACT_PYTHON := $(or $(PYTHON_EXE),python3)
ABSTRACT_CHECK_LEF ?= $(VIEWS_SLICE_LAYOUT)/views/ule_slice.lef
ABSTRACT_CHECK_GDS ?= $(VIEWS_SLICE_LAYOUT)/final.gds
define abstract_check
$(ABSTRACT_PYTHON) flow/abstract_check.py --lef $(1) --gds $(2) \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layers M1 M2 M3 M4 M5 M6 --free-layers M7 M8 M9
endef

.PHONY: abstract-check
abstract-check: | $(PLATFORM_DONE)
	$(call abstract_check,$(ABSTRACT_CHECK_LEF),$(ABSTRACT_CHECK_GDS))

# top views
define views_ule_top_collect
cp $(VIEWS_LAYOUT)/final.gds $(VIEWS_NEW)/ule_top.gds
cp $(VIEWS_LAYOUT)/final.v $(VIEWS_NEW)/ule_top.v
$(views_parasitics)
endef

define views_ule_top_layout_check
python3 $(VIEWS)/scripts/layout_check.py --level ule_top --gds $(VIEWS_NEW)/ule_top.gds \
  --slice-gds $(VIEWS_SLICE_LAYOUT)/final.gds --slice-count 4 | tee $(VIEWS_NEW)/logs/layout_check.txt
endef

# The extraction rules hold a single process model, so the flow extracts once and the corners
# differ in their cell libraries alone. The one extraction is handed off under each corner's name.
define views_parasitics
cp $(VIEWS_LAYOUT)/final.spef $(VIEWS_NEW)/$(VIEWS_LEVEL)_SS.spef
grep -q '^\*DESIGN "$(VIEWS_LEVEL)"' $(VIEWS_NEW)/$(VIEWS_LEVEL)_SS.spef
grep -q '^\*D_NET' $(VIEWS_NEW)/$(VIEWS_LEVEL)_SS.spef
for corner in $(filter-out SS,$(VIEWS_CORNERS)); do ln $(VIEWS_NEW)/$(VIEWS_LEVEL)_SS.spef $(VIEWS_NEW)/$(VIEWS_LEVEL)_$$corner.spef; done
endef

# Constraints of each mode, written by the router's timer from the level's SDC on the routed database.
# The port budgets' reference register and every helper are resolved, so the copy stands without the
# sign-off helper that the SDC sources. The driving cell's library name is dropped, as it names the
# slow corner. The copy is read back in a new session, and both must give the same slacks.
VIEWS_SESSION = $(PNR) -exit -no_splash -threads $(THREADS) $(VIEWS)/scripts/constraints.tcl
VIEWS_ule_slice_ENV = VIEWS_FLOW=flow/slice SLICE_BUILD=$(VIEWS_SLICE_LAYOUT) VIEWS_SDC_IN=$(SLICE_SDC)
VIEWS_ule_top_ENV = VIEWS_FLOW=flow/top TOP_BUILD=$(VIEWS_TOP_LAYOUT) VIEWS_SDC_IN=$(TOP_SDC) \
  TOP_SLICE_LEF=$(VIEWS_SLICE_LAYOUT)/views/ule_slice.lef TOP_SLICE_LIB=$(VIEWS_SLICE_LAYOUT)/views/ule_slice_SS.lib \
  TOP_SLICE_GDS=$(VIEWS_SLICE_LAYOUT)/final.gds

define views_constraints
@for mode in $(VIEWS_MODES); do \
  echo "views: $(VIEWS_LEVEL) constraints, $$mode"; \
  logs=$(VIEWS_NEW)/logs; written=$(VIEWS_NEW)/$(VIEWS_LEVEL)_$$mode.sdc; \
  $(VIEWS_$(VIEWS_LEVEL)_ENV) VIEWS_MODE=$$mode VIEWS_DATABASE=$(VIEWS_LAYOUT)/final.odb VIEWS_SPEF=$(VIEWS_LAYOUT)/final.spef \
    VIEWS_SDC_OUT=$$logs/$$mode.raw.sdc VIEWS_SUMMARY=$$logs/$${mode}_constraints.slack \
    $(VIEWS_SESSION) > $$logs/$${mode}_write.log 2>&1 || { tail -20 $$logs/$${mode}_write.log; exit 1; }; \
  sed -E 's/^(set_driving_cell) -library [^ ]+/\1/' $$logs/$$mode.raw.sdc > $$written; \
  ! grep -n -E 'at_mean_arrival|mean_clock_arrival|^source ' $$written || { echo "views: $$written still needs the helper"; exit 1; }; \
  $(VIEWS_$(VIEWS_LEVEL)_ENV) VIEWS_SDC_IN=$$written VIEWS_MODE=$$mode VIEWS_DATABASE=$(VIEWS_LAYOUT)/final.odb \
    VIEWS_SPEF=$(VIEWS_LAYOUT)/final.spef VIEWS_SUMMARY=$$logs/$${mode}_written.slack \
    $(VIEWS_SESSION) > $$logs/$${mode}_read.log 2>&1 || { tail -20 $$logs/$${mode}_read.log; exit 1; }; \
  cat $$logs/$${mode}_constraints.slack; \
  cmp -s $$logs/$${mode}_constraints.slack $$logs/$${mode}_written.slack || { \
    echo "views: $$written times the layout differently from the SDC it was written from"; \
    diff $$logs/$${mode}_constraints.slack $$logs/$${mode}_written.slack; exit 1; }; \
done
endef

# one session of the timer: the level's routed database at SS and FF, its constraints in one mode,
# and the worst slacks; with VIEWS_SDC_OUT set, the constraints are written out as the timer holds them
define views_constraints_tcl
source $::env(VIEWS_FLOW)/load.tcl
source $::env(VIEWS_FLOW)/settings_backend.tcl

set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# port budgets count from the built tree's mean arrival, and the slice keeps its input drivers
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::env(TIMING_VIEW) 0
read_sdc $::env(VIEWS_SDC_IN)
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
}

set lines {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  lappend lines [format "%s %s setup %.1f tns %.1f hold %.1f tns %.1f" $::env(VIEWS_MODE) $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
set channel [open $::env(VIEWS_SUMMARY) w]
puts $channel [join $lines \n]
close $channel
endef

# structure of the handed-off views: the memories are the only empty cells, the withdrawn macro is
# absent, the abstract keeps to its layers and leaves its signal pins clear, the timing views have
# their clock, port and scan arcs and the outline's area, and the top holds the slice's own layout
define views_layout_check_py
import argparse
import re
import sys

import klayout.db as db

MEMORIES = re.compile(r"^(fakeram|fakeregfile)")
WITHDRAWN = "fakeram7_64x256"

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef")
parser.add_argument("--lef-layers", nargs="*", default=[])
parser.add_argument("--power-layer")
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--scan-inputs", nargs="*", default=[])
parser.add_argument("--scan-outputs", nargs="*", default=[])
parser.add_argument("--slice-gds")
parser.add_argument("--slice-count", type=int, default=0)
args = parser.parse_args()
faults = []


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def rectangles(text):
    shapes = {}
    layer = None
    for line in text.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if named:
            layer = named.group(1)
        elif rect:
            shapes.setdefault(layer, db.Region()).insert(db.Box(*(round(float(value) * 1000) for value in rect.groups())))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            faults.append(f"the abstract has a shape that this check does not read: {line.strip()}")
    return shapes


def group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    return text[start:]


def children(cell):
    return sorted(cell.layout().cell(index).name for index in cell.each_child_cell())


layout = load(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.level]:
    faults.append(f"top cells are {tops}, not {args.level}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if not MEMORIES.match(name):
        faults.append(f"cell {name} is empty, so its layout was not merged")
if layout.has_cell(WITHDRAWN):
    faults.append(f"the withdrawn {WITHDRAWN} is in the layout")
print(f"{args.level}: {layout.cells()} cells, empty cells (memories, merged at integration): {' '.join(empty) or 'none'}")

if args.slice_gds:
    slice_layout = load(args.slice_gds)
    if not layout.has_cell("ule_slice"):
        faults.append("the top has no ule_slice cell")
    else:
        merged = layout.cell("ule_slice")
        original = slice_layout.cell("ule_slice")
        copies = sum(1 for instance in layout.cell(args.level).each_inst()
                     if layout.cell(instance.cell_index).name == "ule_slice")
        if copies != args.slice_count:
            faults.append(f"ule_slice is placed {copies} times, not {args.slice_count}")
        shapes = own_shapes(layout, merged)
        if shapes != own_shapes(slice_layout, original):
            faults.append("the merged ule_slice has other shapes than the slice's own layout")
        if merged.child_instances() != original.child_instances() or children(merged) != children(original):
            faults.append("the merged ule_slice has other instances than the slice's own layout")
        print(f"ule_slice placed {copies} times, with {sum(shapes.values())} shapes "
              f"and {merged.child_instances()} instances of its own ({original.child_instances()} in its layout)")

outline = None
if args.lef:
    layers = set()
    power = set()
    blocked = {}
    with open(args.lef) as lef:
        text = lef.read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if size is None:
        faults.append("the abstract has no size")
    else:
        outline = float(size.group(1)) * float(size.group(2))
    obstructions = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    if obstructions is None:
        faults.append("the abstract has no obstructions")
    else:
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1)))
        routing = {layer for layer in layers if layer.startswith("M")}
        if routing != set(args.lef_layers):
            faults.append(f"the abstract obstructs {sorted(routing)}, not {args.lef_layers}")
        blocked = rectangles(obstructions.group(1))

    # a signal pin must not lie under an obstruction of its own layer, or a router that honours
    # obstructions over pins cannot reach it
    signals = under = 0
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            power.update(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2)))
            continue
        signals += 1
        for layer, shapes in rectangles(pin.group(2)).items():
            if not (shapes & blocked.get(layer, db.Region())).is_empty():
                under += 1
                if under <= 5:
                    faults.append(f"pin {pin.group(1)} lies under an obstruction on {layer}")
                break
    if under > 5:
        faults.append(f"{under} signal pins in all lie under obstructions")
    if power != {args.power_layer}:
        faults.append(f"the abstract's power pins are on {sorted(power)}, not {args.power_layer}")
    print(f"abstract: obstructions on {' '.join(sorted(layers))}, power pins on {' '.join(sorted(power))}, "
          f"{signals - under} of {signals} signal pins clear of obstructions")

for path in args.liberty:
    with open(path) as liberty:
        text = liberty.read()
    name = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    kinds = {kind: len(re.findall(rf"timing_type\s*:\s*{kind}\s*;", text))
             for kind in ("min_clock_tree_path", "max_clock_tree_path", "setup_rising", "hold_rising", "rising_edge")}
    missing = [kind for kind, count in kinds.items() if count == 0]
    if name is None or missing:
        faults.append(f"{path} has no {' '.join(missing) or 'library name'}")
    else:
        print(f"{name.group(1)}: " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))

    # the block's area is its outline, and the scan pins carry the arcs that the shift mode times
    area = re.search(r"\n\s*cell\s*\(\s*\"?[^)\"]+\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)\s*;", text)
    if area is None:
        faults.append(f"{path} gives the cell no area")
    elif outline is not None and abs(float(area.group(1)) - outline) > 0.01:
        faults.append(f"{path} gives an area of {area.group(1)} um2, not the outline's {outline:.3f}")
    scan = [(port, kind) for port in args.scan_inputs for kind in ("setup_rising", "hold_rising")] + \
        [(port, "rising_edge") for port in args.scan_outputs]
    timed = 0
    for port, kind in scan:
        pins = list(re.finditer(rf"\bpin\s*\(\s*\"?({re.escape(port)}(\[\d+\])?)\"?\s*\)", text))
        if not pins:
            faults.append(f"{path} has no pin {port}")
        bare = [pin.group(1) for pin in pins
                if not re.search(rf"timing_type\s*:\s*{kind}\s*;", group(text, pin.start()))]
        if bare:
            faults.append(f"{path} has no {kind} arc at {' '.join(sorted(bare))}")
        timed += len(pins) - len(bare)
    if scan:
        print(f"{name.group(1) if name else path}: area {area.group(1) if area else 'none'}, "
              f"{timed} scan pin arcs of the kinds {' '.join(sorted(set(kind for port, kind in scan)))}")

for fault in faults:
    print(f"layout check: FAIL {fault}")
sys.exit(1 if faults else 0)
endef

.SECONDARY: $(VIEWS)/ule_slice.sha256 $(VIEWS)/ule_top.sha256
.PHONY: views handoff-slice handoff-top
handoff-slice: $(VIEWS)/ule_slice/SHA256SUMS
handoff-top: $(VIEWS)/ule_top/SHA256SUMS
views: handoff-slice handoff-top
