#!/usr/bin/env python3
"""Net-by-net comparison of wire parasitics with sign-off's, and the fit of the flow's wire values."""

import argparse
import json
import re
import sys

import numpy

PICO_TO_FEMTO = 1e3
OHM_TO_KILO = 1e-3
SHORT_NET_UM = 20.0
CLASSES = ("spine broadcast", "responses and credits", "clock", "short local", "other")
KINDS = ("placement", "groute", "extraction")
KIND_TITLES = {"placement": "placement estimate", "groute": "global-route estimate",
               "extraction": "flow extraction"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_spef(path):
    """Net name to [total capacitance in fF, sum of resistors in ohm]."""
    names = {}
    nets = {}
    section = None
    net = None
    with open_text(path) as spef:
        first = spef.readline()
        if not first.startswith("*SPEF"):
            raise InputError(f"{path}: not a SPEF file")
        for number, line in enumerate(spef, 2):
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    fields = line.split()
                    if len(fields) != 3:
                        raise InputError(f"{path}:{number}: unparsed *D_NET line")
                    key = fields[1]
                    name = names.get(key[1:], key) if key.startswith("*") else key
                    net = [float(fields[2]) * PICO_TO_FEMTO, 0.0]
                    nets[plain(name)] = net
                    section = None
                elif word in ("*NAME_MAP", "*CAP", "*RES", "*PORTS"):
                    section = word
                elif word in ("*CONN", "*END", "*INDUCT"):
                    section = None
                elif section == "*NAME_MAP":
                    fields = line.split()
                    if len(fields) != 2:
                        raise InputError(f"{path}:{number}: unparsed name map line")
                    names[fields[0][1:]] = fields[1]
                continue
            fields = line.split()
            if not fields:
                continue
            try:
                if section == "*RES" and len(fields) == 4:
                    net[1] += float(fields[3])
                elif section == "*CAP" and len(fields) in (3, 4):
                    float(fields[-1])
                elif section == "*PORTS" and len(fields) >= 2:
                    pass
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_lef_vias(path):
    """Cut layers of the technology and the cut layer of each of its vias."""
    cuts = []
    vias = {}
    layer = None
    via = None
    with open_text(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and via is None and len(fields) == 2:
                layer = fields[1]
            elif fields[0] == "TYPE" and layer and fields[1].rstrip(";") == "CUT":
                cuts.append(layer)
            elif fields[0] == "VIA" and len(fields) >= 2:
                via = fields[1]
            elif fields[0] == "LAYER" and via is not None:
                name = fields[1].rstrip(";")
                if name in cuts:
                    vias[via] = name
            elif fields[0] == "END" and via is not None and len(fields) == 2 and fields[1] == via:
                via = None
    if not cuts:
        raise InputError(f"{path}: no cut layers")
    return cuts, vias


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, cuts, vias):
    """Per net: routed length per layer in um, vias per cut layer, connections and use."""
    units = None
    nets = {}
    text = None
    with open_text(path) as source:
        text = source.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise InputError(f"{path}: no UNITS line")
    units = float(match.group(1))
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";"):
            fields = entry.split()
            if len(fields) < 2:
                continue
            layers = [word for word in fields if word in cuts]
            if not layers:
                raise InputError(f"{path}: via {fields[1]} has no cut layer")
            vias[fields[1]] = layers[0]
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not block:
        raise InputError(f"{path}: no NETS section")
    for entry in block.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise InputError(f"{path}: unparsed net entry '{entry[:60]}'")
        head, _, rest = entry[2:].partition("+")
        name = head.split(None, 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(name):])
        use = re.search(r"\+ USE (\w+)", entry)
        lengths = {}
        via_counts = {}
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", entry, re.S)
        if routed:
            for piece in re.split(r"\bNEW\b", routed.group(1)):
                piece = re.sub(r"\+ .*", "", piece, flags=re.S)
                piece = re.sub(r"RECT \([^)]*\)", "", piece)
                piece = re.sub(r"\b(MASK|STYLE) \S+", "", piece)
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                points = []
                for point in POINT.finditer(piece):
                    x, y = point.group(1), point.group(2)
                    last = points[-1] if points else (None, None)
                    points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
                tail = POINT.sub(" ", piece).split()[1:]
                for word in tail:
                    if word in ("VIRTUAL", "TAPER", "NOSHIELD") or word.startswith("TAPERRULE"):
                        continue
                    if word not in vias:
                        raise InputError(f"{path}: net {name}: unknown via or keyword {word}")
                    cut = vias[word]
                    via_counts[cut] = via_counts.get(cut, 0) + 1
        nets[plain(name)] = {"lengths": lengths, "vias": via_counts,
                             "connections": [(plain(a), plain(b)) for a, b in connections],
                             "use": use.group(1) if use else "SIGNAL"}
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


SLICE_INSTANCE = re.compile(r"^u_slice\d+$")


def net_class(net):
    """Spine broadcast and responses and credits by the slice's port names, at either level."""
    if net["use"] == "CLOCK":
        return "clock"
    spine = responses = False
    for component, pin in net["connections"]:
        if component != "PIN" and not SLICE_INSTANCE.match(component):
            continue
        if pin.startswith("rsp_") or pin == "req_credit":
            responses = True
        elif pin.startswith("req_"):
            spine = True
    if spine:
        return "spine broadcast"
    if responses:
        return "responses and credits"
    if sum(net["lengths"].values()) < SHORT_NET_UM:
        return "short local"
    return "other"


def percentile(values, share):
    if not values:
        return float("nan")
    return float(numpy.percentile(numpy.array(values), share))


def nonnegative_least_squares(matrix, target):
    """Lawson and Hanson's active set method."""
    columns = matrix.shape[1]
    solution = numpy.zeros(columns)
    passive = numpy.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(3 * columns + 10):
        free = ~passive & (gradient > 1e-12 * max(1.0, numpy.abs(gradient).max()))
        if not free.any():
            break
        passive[numpy.argmax(numpy.where(~passive, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            steps = solution[blocked] / (solution[blocked] - trial[blocked])
            solution = solution + steps.min() * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def layer_fit(records, layers, cuts, field):
    """Capacitance per um of each layer and, for resistance, ohm per um and ohm per via."""
    columns = list(layers) + (list(cuts) if field == "resistance" else [])
    matrix = numpy.array([[record["lengths"].get(layer, 0.0) for layer in layers]
                          + ([record["vias"].get(cut, 0) for cut in cuts] if field == "resistance" else [])
                          for record in records])
    index = 0 if field == "capacitance" else 1
    target = numpy.array([record["signoff"][index] for record in records])
    used = matrix.sum(axis=0) > 0
    values = numpy.zeros(len(columns))
    values[used] = nonnegative_least_squares(matrix[:, used], target)
    return dict(zip(columns, values.tolist()))


def compare(arguments):
    cuts, vias = read_lef_vias(arguments.lef)
    routes = read_def(arguments.def_file, cuts, vias)
    sources = {"placement": arguments.placement, "groute": arguments.groute,
               "extraction": arguments.extraction, "signoff": arguments.signoff}
    parasitics = {kind: read_spef(path) for kind, path in sources.items()}
    names = sorted(set(routes).intersection(*parasitics.values()))
    names = [name for name in names if parasitics["signoff"][name][0] > 0 and routes[name]["lengths"]]
    if len(names) < 100:
        raise InputError(f"only {len(names)} routed nets are common to the DEF and the four SPEF files")
    records = []
    for name in names:
        route = routes[name]
        record = {"name": name, "class": net_class(route), "lengths": route["lengths"], "vias": route["vias"]}
        for kind in sources:
            record[kind] = parasitics[kind][name]
        records.append(record)
    with open(arguments.out, "w") as output:
        json.dump({"level": arguments.level, "records": records}, output)
    report(arguments.level, records, cuts)


def differences(records, kind):
    return [100.0 * (record[kind][0] / record["signoff"][0] - 1.0) for record in records]


def spread_row(label, records):
    row = [label, str(len(records))]
    for kind in KINDS:
        values = differences(records, kind)
        row.append(f"{percentile(values, 50):+.1f} ({percentile(values, 10):+.1f} .. {percentile(values, 90):+.1f})")
    return row


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def report(level, records, cuts):
    print(f"{level}: {len(records)} nets common to the routed DEF and the four SPEF files")
    print("capacitance against sign-off, % per net: median (10th .. 90th percentile)")
    rows = [spread_row("all", records)]
    for name in CLASSES:
        members = [record for record in records if record["class"] == name]
        if members:
            rows.append(spread_row(name, members))
    print(table(["class", "nets"] + [KIND_TITLES[kind] for kind in KINDS], rows))
    rows = []
    for name in ("all",) + CLASSES:
        members = [record for record in records if name in ("all", record["class"])]
        if members:
            total = sum(record["signoff"][0] for record in members)
            rows.append([name, f"{total / 1000:.2f}"] + [f"{100 * (sum(record[kind][0] for record in members) / total - 1):+.1f}"
                                                     for kind in KINDS])
    print("summed capacitance: sign-off's in pF, and the others' difference to it in %")
    print(table(["class", "sign-off pF"] + [KIND_TITLES[kind] for kind in KINDS], rows))

    layers = sorted({layer for record in records for layer in record["lengths"]}, key=lambda name: int(name[1:]))
    signoff = {field: layer_fit(records, layers, cuts, field) for field in ("capacitance", "resistance")}
    flow = {field: layer_fit([dict(record, signoff=record["extraction"]) for record in records], layers, cuts, field)
            for field in ("capacitance", "resistance")}
    rows = []
    for layer in layers:
        length = sum(record["lengths"].get(layer, 0.0) for record in records)
        rows.append([layer, f"{length:.0f}", f"{signoff['resistance'][layer]:.2f}", f"{flow['resistance'][layer]:.2f}",
                     f"{signoff['capacitance'][layer]:.4f}", f"{flow['capacitance'][layer]:.4f}"])
    print("fit per routing layer, ohm/um and fF/um")
    print(table(["layer", "length um", "R sign-off", "R flow", "C sign-off", "C flow"], rows))
    rows = []
    for cut in cuts:
        count = sum(record["vias"].get(cut, 0) for record in records)
        if count:
            rows.append([cut, str(count), f"{signoff['resistance'][cut]:.2f}", f"{flow['resistance'][cut]:.2f}"])
    print("fit per cut layer, ohm per via")
    print(table(["cut", "vias", "R sign-off", "R flow"], rows))


def read_wire_values(path):
    """set_wire_rc values of the file that the estimates used, in fF/um and kohm/um."""
    values = {}
    layers = {}
    with open_text(path) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["set_layer_rc"] and "-layer" in fields:
                layer = fields[fields.index("-layer") + 1]
                layers[layer] = (float(fields[fields.index("-capacitance") + 1]) if "-capacitance" in fields else None,
                                 float(fields[fields.index("-resistance") + 1]))
            if fields[:1] != ["set_wire_rc"]:
                continue
            kinds = [kind for kind in ("clock", "signal") if "-" + kind in fields] or ["clock", "signal"]
            if "-layer" in fields:
                capacitance, resistance = layers[fields[fields.index("-layer") + 1]]
            else:
                capacitance = float(fields[fields.index("-capacitance") + 1])
                resistance = float(fields[fields.index("-resistance") + 1])
            for kind in kinds:
                values[kind] = (capacitance, resistance)
    for kind in ("clock", "signal"):
        if kind not in values:
            raise InputError(f"{path}: no set_wire_rc value for {kind} wires")
    return values


def ratio_fit(records, index):
    estimate = numpy.array([record["placement"][index] for record in records])
    target = numpy.array([record["signoff"][index] for record in records])
    return float((estimate * target).sum() / (estimate * estimate).sum())


def fit(arguments):
    records = []
    levels = []
    for path in arguments.data:
        with open_text(path) as source:
            try:
                data = json.load(source)
                records += data["records"]
                levels.append(data["level"])
            except (ValueError, KeyError):
                raise InputError(f"{path}: not the data of a comparison")
    cuts, _ = read_lef_vias(arguments.lef)
    layers = sorted({layer for record in records for layer in record["lengths"]}, key=lambda name: int(name[1:]))
    capacitance = layer_fit(records, layers, cuts, "capacitance")
    resistance = layer_fit(records, layers, cuts, "resistance")
    wires = read_wire_values(arguments.estimate_file)
    lines = [f"# generated by flow/rc_fit.py (make rc-fit) from {len(records)} nets of "
             + " and ".join(sorted(set(levels))) + " against sign-off's extraction; do not edit",
             "", "# routing layers, kohm/um and fF/um"]
    for layer in layers:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer] * OHM_TO_KILO:.5e} "
                     f"-capacitance {max(capacitance[layer], 1e-10):.5e}")
    lines += ["", "# vias, kohm"]
    for cut in cuts:
        if resistance.get(cut, 0.0) > 0:
            lines.append(f"set_layer_rc -via {cut} -resistance {resistance[cut] * OHM_TO_KILO:.5e}")
    lines += ["", "# wires of placement estimates, scaled to sign-off's extraction"]
    for kind, members in (("signal", [record for record in records if record["class"] != "clock"]),
                          ("clock", [record for record in records if record["class"] == "clock"])):
        old_capacitance, old_resistance = wires[kind]
        scale_capacitance = ratio_fit(members, 0)
        scale_resistance = ratio_fit(members, 1)
        lines.append(f"set_wire_rc -{kind} -resistance {old_resistance * scale_resistance:.5e} "
                     f"-capacitance {old_capacitance * scale_capacitance:.5e}")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def signoff_slacks(path, check, count):
    """The worst endpoints of one check in sign-off's table of slacks, in ns."""
    kind = {"setup": "max", "hold": "min"}[check]
    slacks = []
    with open_text(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == kind and fields[2] == check:
                if len(fields) < 6:
                    raise InputError(f"{path}: unparsed slack line")
                slacks.append((float(fields[4]), fields[5]))
    if not slacks:
        raise InputError(f"{path}: no {check} slacks")
    return sorted(slacks)[:count]


def endpoints(arguments):
    with open(arguments.out, "w") as output:
        for slack, name in signoff_slacks(arguments.table, arguments.check, arguments.count):
            output.write(f"{arguments.check}\t{name}\n")


def slacks(arguments):
    signoff = {name: slack for slack, name in signoff_slacks(arguments.table, arguments.check, arguments.count)}
    flow = {}
    with open_text(arguments.flow) as table:
        for line in table:
            fields = line.split("\t")
            try:
                flow[fields[1]] = float(fields[2])
            except (IndexError, ValueError):
                raise InputError(f"{arguments.flow}: unparsed line '{line.strip()[:60]}'")
    missing = set(signoff) - set(flow)
    if missing:
        raise InputError(f"{arguments.flow}: no slack for {len(missing)} of sign-off's endpoints")
    # the router reports in the libraries' unit (ps), sign-off's table in ns
    gaps = [flow[name] - 1000.0 * signoff[name] for name in signoff]
    worst_flow = min(flow.values())
    worst_signoff = 1000.0 * min(signoff.values())
    if abs(worst_flow - worst_signoff) > 500.0:
        raise InputError(f"{arguments.flow}: worst slack {worst_flow:.1f} ps against sign-off's {worst_signoff:.1f} ps, so units differ")
    print(f"{arguments.label} {arguments.check}: {len(gaps)} endpoints, worst slack flow {worst_flow:.1f} ps, "
          f"sign-off {worst_signoff:.1f} ps, flow minus sign-off median {percentile(gaps, 50):+.1f} ps, "
          f"range {min(gaps):+.1f} .. {max(gaps):+.1f} ps, within 5 ps {sum(abs(gap) <= 5 for gap in gaps)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--level", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    for kind in ("placement", "groute", "extraction", "signoff"):
        command.add_argument("--" + kind, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("fit")
    command.add_argument("--lef", required=True)
    command.add_argument("--estimate-file", required=True,
                         help="the wire values that the estimates of the data were made with")
    command.add_argument("--out", required=True)
    command.add_argument("data", nargs="+")
    for name in ("endpoints", "slacks"):
        command = commands.add_parser(name)
        command.add_argument("--table", required=True, help="sign-off's sta.tsv of one mode and corner")
        command.add_argument("--check", choices=("setup", "hold"), required=True)
        command.add_argument("--count", type=int, default=100)
        if name == "endpoints":
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--flow", required=True)
            command.add_argument("--label", required=True)
    arguments = parser.parse_args()
    try:
        {"compare": compare, "fit": fit, "endpoints": endpoints, "slacks": slacks}[arguments.command](arguments)
    except InputError as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
