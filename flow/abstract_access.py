import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="open the obstructions of a block abstract around its signal pins")
parser.add_argument("--lef", required=True, help="abstract with every used layer obstructed over the block")
parser.add_argument("--tech-lef", required=True)
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--gds", help="the routed block's layout, for the metal that lies beside the pins")
source.add_argument("--shapes", help="the placed block's wires, one 'LAYER x0 y0 x1 y1' line each, in microns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

GRID = 4000
LEF_GRID = 1000
STEP = GRID // LEF_GRID
DRAWN = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_DATATYPE = 251


def to_grid(value):
    return round(float(value) * GRID)


def box(values):
    return db.Box(*(to_grid(value) for value in values))


def routing_rules(path):
    with open(path) as tech:
        text = tech.read()
    rules = {}
    for layer in re.finditer(r"\nLAYER\s+(\S+)(.*?)\nEND\s+\1\b", text, re.S):
        body = layer.group(2)
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        pitch = re.search(r"\n\s*PITCH\s+([\d.]+)", body)
        spacing = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", body)
        if pitch and spacing:
            rules[layer.group(1)] = (to_grid(pitch.group(1)), to_grid(spacing.group(1)))
    return rules


def rectangles(region, inward):
    rects = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                sys.exit("abstract access: a shape is not rectilinear")
            shape = piece.bbox()
            # the LEF counts 1000 units a micron: obstructions grow onto that grid, pins shrink onto it
            low = [(-((-value) // STEP) if inward else value // STEP) * STEP for value in (shape.left, shape.bottom)]
            high = [((value // STEP) if inward else -((-value) // STEP)) * STEP for value in (shape.right, shape.top)]
            if low[0] < high[0] and low[1] < high[1]:
                rects.append((low[0], low[1], high[0], high[1]))
    return sorted(rects)


def rect_lines(rects, indent):
    return "".join(f"\n{indent}RECT  {' '.join(f'{value / GRID:g}' for value in rect)} ;" for rect in rects)


with open(args.lef) as lef:
    text = lef.read()
rules = routing_rules(args.tech_lef)

size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if size is None:
    sys.exit(f"abstract access: {args.lef} has no SIZE")
outline = box(("0", "0", size.group(1), size.group(2)))

# signal pin shapes by layer and name
PIN_PATTERN = r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)"
pins = {}
for pin in re.finditer(PIN_PATTERN, text, re.S):
    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
        continue
    layer = None
    for line in pin.group(2).splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if named:
            layer = named.group(1)
        elif rect:
            pins.setdefault(layer, {}).setdefault(pin.group(1), db.Region()).insert(box(rect.groups()))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            sys.exit(f"abstract access: pin {pin.group(1)} has a shape other than a rectangle")

obstructions = re.search(r"(\n\s*OBS\b)(.*?)(\n\s*END\b)", text, re.S)
if obstructions is None:
    sys.exit(f"abstract access: {args.lef} has no obstructions")
layers = re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", obstructions.group(2))

# metal of the block on each layer, drawn and pin shapes together
if args.gds:
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"abstract access: {args.gds} has {len(tops)} top cells")
    scale = layout.dbu * GRID


def drawn(layer_name):
    region = db.Region()
    if args.shapes:
        with open(args.shapes) as shapes:
            for number, line in enumerate(shapes, 1):
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"abstract access: {args.shapes}:{number} is not 'LAYER x0 y0 x1 y1'")
                if fields[0] == layer_name:
                    region.insert(box(fields[1:]))
        return region.merged()
    for datatype in (0, PIN_DATATYPE):
        index = layout.find_layer(DRAWN[layer_name], datatype)
        if index is not None:
            region += db.Region(tops[0].begin_shapes_rec(index))
    return region.transformed(db.ICplxTrans(scale)).merged()


lines = []
geometry = {}
opened = 0
for layer, body in layers:
    if layer not in pins:
        lines.append(f"    LAYER {layer} ;{body}")
        continue
    if layer not in rules:
        sys.exit(f"abstract access: {args.tech_lef} gives {layer} no pitch or spacing")
    pitch, spacing = rules[layer]
    pin_shapes = db.Region()
    for shapes in pins[layer].values():
        pin_shapes += shapes
    pin_shapes.merge()

    # Each pin gets the layer's spacing and one track of room on every side. Inside that room
    # the block's metal is given as it is drawn: a pin's own wire becomes part of the pin, and
    # other nets' metal is obstructed exactly, not grown. The router keeps each obstruction's
    # spacing by its own width, so a grown wire would look wide and push the pin's own wire
    # out by the wide-metal spacing.
    room = (pin_shapes.sized(spacing + pitch) & db.Region(outline)).merged()
    metal = drawn(layer)
    own = metal.interacting(pin_shapes)
    other = metal.not_interacting(pin_shapes)
    blocked = ((db.Region(outline) - room) + (other & room)).merged()
    opened += 1

    claimed = db.Region()
    for name, shapes in pins[layer].items():
        extended = (shapes + (own.interacting(shapes) & room)).merged()
        if not (extended & claimed).is_empty():
            sys.exit(f"abstract access: the {layer} metal of pin {name} touches another pin's")
        claimed += extended
        geometry.setdefault(name, {})[layer] = rect_lines(rectangles(extended, inward=True), "        ")

    rects = rectangles(blocked, inward=False)
    coverage = db.Region([db.Box(*rect) for rect in rects]).merged()
    if not (coverage & claimed).is_empty():
        sys.exit(f"abstract access: an obstruction on {layer} covers a pin")
    lines.append(f"    LAYER {layer} ;{rect_lines(rects, '     ')}")
    print(f"{layer}: {pin_shapes.count()} pin shapes, {len(rects)} obstruction rectangles, "
          f"{other.interacting(room).count()} shapes of other nets and {own.count()} of the pins' own nets in reach")

if opened != len(pins):
    sys.exit(f"abstract access: pins on {sorted(pins)} but obstructions opened on {opened} of them")


def extend_pin(match):
    name, body = match.group(1), match.group(2)
    for layer, rects in geometry.get(name, {}).items():
        body, count = re.subn(rf"(\n\s*LAYER\s+{layer}\s*;)(?:\s*RECT[^;]*;)+", lambda port: port.group(1) + rects, body)
        if count != 1:
            sys.exit(f"abstract access: pin {name} has {count} ports on {layer}")
    return f"\n  PIN {name}{body}\n  END {name}"


pins_text = re.sub(PIN_PATTERN, extend_pin, text[:obstructions.start(2)], flags=re.S)
text = pins_text + "\n" + "\n".join(lines) + text[obstructions.end(2):]
with open(args.out, "w") as lef:
    lef.write(text)
