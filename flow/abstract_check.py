import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="compare a block abstract with the block's layout")
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layers", nargs="+", required=True, help="layers that the abstract must draw")
parser.add_argument("--free-layers", nargs="*", default=[], help="layers on which the block must have no metal")
args = parser.parse_args()

GRID = 4000
STREAM = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
SHOWN = 5
faults = []


def fail(message):
    print(f"abstract check: FAIL {message}")
    sys.exit(1)


def micron(value):
    return f"{value / GRID:.3f}"


def where(box):
    return f"({micron(box.left)}, {micron(box.bottom)}) to ({micron(box.right)}, {micron(box.top)})"


def fault(kind, region):
    boxes = [polygon.bbox() for polygon in region.each_merged()]
    shown = "; ".join(where(box) for box in boxes[:SHOWN])
    more = f" and {len(boxes) - SHOWN} more" if len(boxes) > SHOWN else ""
    faults.append(f"{kind} at {shown}{more}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def rects(text, source):
    shapes = {}
    layer = None
    for line in text.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if named:
            layer = named.group(1)
        elif rect:
            if layer is None:
                fail(f"{source} has a rectangle before any layer")
            shapes.setdefault(layer, db.Region()).insert(db.Box(*(round(float(value) * GRID) for value in rect.groups())))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            fail(f"{source} has a shape that this check does not read: {line.strip()}")
    return {layer: region.merged() for layer, region in shapes.items()}


# spacing of each routing layer by the width of the wider shape, from the PRL table or the bare rule
def spacing_rules(text):
    rules = {}
    for layer in re.finditer(r"\nLAYER\s+(\S+)(.*?)\nEND\s+\1\b", text, re.S):
        body = re.sub(r"#[^\n]*", "", layer.group(2))
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        rows = []
        minimum = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", body)
        if minimum:
            rows.append((0, round(float(minimum.group(1)) * GRID)))
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)((?:\s*WIDTH\s+[\d.\s]+)+);", body)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+?)(?=\s*WIDTH|\s*$)", table.group(2)):
                values = [float(value) for value in row.split()]
                rows.append((round(values[0] * GRID), round(max(values[1:]) * GRID)))
        if rows:
            rules[layer.group(1)] = sorted(rows)
    return rules


lef = read(args.lef)
rules = spacing_rules(read(args.tech_lef))
size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef)
if size is None:
    fail(f"{args.lef} has no SIZE")
outline = db.Region(db.Box(0, 0, round(float(size.group(1)) * GRID), round(float(size.group(2)) * GRID)))
obstruction = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", lef, re.S)
if obstruction is None:
    fail(f"{args.lef} has no obstructions")
blocked = rects(obstruction.group(1), "the obstructions")
pins = {}
for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", lef, re.S):
    if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
        pins[pin.group(1)] = rects(pin.group(2), f"pin {pin.group(1)}")
if not pins:
    fail(f"{args.lef} has no signal pins")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
scale = db.ICplxTrans(layout.dbu * GRID)


def stream(layer, datatype):
    index = layout.find_layer(STREAM[layer], datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).transformed(scale)


def labels(layer):
    found = {}
    index = layout.find_layer(STREAM[layer], LABEL_DATATYPE)
    if index is None:
        return found
    for shape in top.shapes(index).each():
        if shape.is_text():
            point = scale * shape.text.trans.disp
            found.setdefault(shape.text.string, db.Region()).insert(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
    return found


for layer in args.layers + args.free_layers:
    if layer not in STREAM:
        fail(f"no stream layer is known for {layer}")
for layer in args.free_layers:
    if not (stream(layer, 0) + stream(layer, PIN_DATATYPE)).is_empty():
        faults.append(f"the block has metal on {layer}, which the abstract leaves free")

for layer in args.layers:
    if layer not in blocked:
        fail(f"the abstract has no obstruction on {layer}")
    metal = (stream(layer, 0) + stream(layer, PIN_DATATYPE)).merged()
    if metal.is_empty():
        fail(f"{args.gds} has no metal on {layer}")
    landing = stream(layer, PIN_DATATYPE).merged()
    named = labels(layer)
    obstructed = blocked[layer]
    on_layer = {name: shapes[layer] for name, shapes in pins.items() if layer in shapes}
    if on_layer and layer not in rules:
        fail(f"{args.tech_lef} gives {layer} no spacing")

    # every shape is under an obstruction or under a pin of its own net
    drawn = db.Region()
    for name, shapes in on_layer.items():
        if name not in named:
            faults.append(f"pin {name} has no label on {layer} in the layout")
            continue
        own = metal.interacting(named[name])
        if not (shapes - own).is_empty():
            fault(f"pin {name} on {layer} reaches off its own metal", shapes - own)
        if not (shapes & obstructed).is_empty():
            fault(f"pin {name} on {layer} lies under an obstruction", shapes & obstructed)
        drawn += shapes & own
    uncovered = metal - obstructed - drawn
    if not uncovered.is_empty():
        fault(f"{uncovered.count()} pieces of {layer} metal are neither obstructed nor part of their own pin", uncovered)

    # The top's wire lands on the pin's shape at the edge, so every obstruction must keep from it
    # the spacing that the layer's table gives for the obstruction's width. A piece at least as
    # wide as a row's width is what remains of the obstruction after opening by that width.
    close = db.Region()
    widths = []
    for width, spacing in rules.get(layer, []):
        margin = max(width // 2 - 1, 0)
        widths.append((width, spacing, obstructed.sized(-margin).sized(margin) if margin else obstructed))
    for name, shapes in on_layer.items():
        access = landing.interacting(named.get(name, db.Region())) & shapes
        for width, spacing, wide in widths:
            keep_out = access.sized(spacing - 1)
            near = wide & keep_out
            if not near.is_empty():
                close += access
                fault(f"an obstruction {micron(width)} um wide or more lies within {micron(spacing)} um "
                      f"of pin {name} on {layer}", near)
                break
    print(f"{layer}: {metal.count()} pieces of metal, {len(on_layer)} pins, {uncovered.count()} uncovered, "
          f"{close.count()} pins within an obstruction's spacing")

for message in faults[:40]:
    print(f"abstract check: FAIL {message}")
if len(faults) > 40:
    print(f"abstract check: FAIL {len(faults) - 40} faults more")
if faults:
    sys.exit(1)
print(f"abstract check: pass, {args.lef} draws every shape of {args.gds} on {' '.join(args.layers)}")
