import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="open the obstructions of a block abstract around its signal pins")
parser.add_argument("--lef", required=True, help="abstract with every used layer obstructed over the block")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--gds", required=True, help="the block's layout, for the metal that lies beside the pins")
parser.add_argument("--out", required=True)
args = parser.parse_args()

GRID = 4000
LEF_GRID = 1000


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


with open(args.lef) as lef:
    text = lef.read()
rules = routing_rules(args.tech_lef)

size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if size is None:
    sys.exit(f"abstract access: {args.lef} has no SIZE")
outline = box(("0", "0", size.group(1), size.group(2)))

# signal pin shapes by layer
pins = {}
for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
        continue
    layer = None
    for line in pin.group(2).splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if named:
            layer = named.group(1)
        elif rect:
            pins.setdefault(layer, db.Region()).insert(box(rect.groups()))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            sys.exit(f"abstract access: pin {pin.group(1)} has a shape other than a rectangle")

obstructions = re.search(r"(\n\s*OBS\b)(.*?)(\n\s*END\b)", text, re.S)
if obstructions is None:
    sys.exit(f"abstract access: {args.lef} has no obstructions")
layers = re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", obstructions.group(2))

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"abstract access: {args.gds} has {len(tops)} top cells")
scale = layout.dbu * GRID


def drawn(layer_name):
    numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
    index = layout.find_layer(numbers[layer_name], 0)
    if index is None:
        return db.Region()
    region = db.Region(tops[0].begin_shapes_rec(index))
    return region.transformed(db.ICplxTrans(scale)).merged()


lines = []
opened = 0
for layer, body in layers:
    if layer not in pins:
        lines.append(f"    LAYER {layer} ;{body}")
        continue
    if layer not in rules:
        sys.exit(f"abstract access: {args.tech_lef} gives {layer} no pitch or spacing")
    pitch, spacing = rules[layer]
    pin_shapes = pins[layer].merged()

    # Each pin gets the layer's spacing and one track of room on every side. Other nets' metal in
    # that room stays obstructed, grown by the spacing. The pins' own wires are left open, because an
    # obstruction that abuts a pin's inner end breaks the end-of-line keep-out of every wire that
    # reaches the pin, and such a wire joins the pin's own metal anyway.
    room = (pin_shapes.sized(spacing + pitch) & db.Region(outline)).merged()
    metal = drawn(layer)
    own = metal.interacting(pin_shapes)
    other = metal - own
    kept = (other.sized(spacing) - pin_shapes) & room
    blocked = ((db.Region(outline) - room) + kept).merged()
    opened += 1

    rects = []
    for polygon in blocked.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                sys.exit(f"abstract access: the {layer} obstruction is not rectilinear")
            shape = piece.bbox()
            # the LEF counts 1000 units a micron, so every edge moves out onto that grid
            step = GRID // LEF_GRID
            left, bottom = (shape.left // step) * step, (shape.bottom // step) * step
            right, top = -((-shape.right) // step) * step, -((-shape.top) // step) * step
            rects.append((left, bottom, right, top))
    coverage = db.Region([db.Box(*rect) for rect in rects]).merged()
    if not (coverage & pin_shapes).is_empty():
        sys.exit(f"abstract access: an obstruction on {layer} still covers a pin")
    body = "".join(f"\n     RECT  {' '.join(f'{value / GRID:g}' for value in rect)} ;" for rect in sorted(rects))
    lines.append(f"    LAYER {layer} ;{body}")
    print(f"{layer}: {pin_shapes.count()} pin shapes, {len(rects)} obstruction rectangles, "
          f"{other.interacting(room).count()} shapes of other nets and {own.count()} of the pins' own nets in reach")

if opened != len(pins):
    sys.exit(f"abstract access: pins on {sorted(pins)} but obstructions opened on {opened} of them")
text = text[:obstructions.start(2)] + "\n" + "\n".join(lines) + text[obstructions.end(2):]
with open(args.out, "w") as lef:
    lef.write(text)
