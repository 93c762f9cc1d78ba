import argparse
import gzip
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("ule_slice", "ule_top")

# the enable that decides each macro clock pin's access
ACCESS_ENABLE = {"wclk": "wen_in", "rclk": "ren_in", "clk": "ce_in"}

BANK_BITS = 32
GATED_TOLERANCE = 0.05
GATED_FLOOR = 0.005
PIN_POWER_TOLERANCE = 0.02
CYCLE_TOLERANCE = 0.01


class Failure(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing input {path}")
    return path


def read_text(path):
    path = require(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# liberty

def read_liberty(path, energy=False):
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    power_kind = None
    values = None
    for line in read_text(path).splitlines():
        text = line.split("//")[0]
        group = re.match(r"\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text)
        if group:
            kind, name = group.groups()
            if kind == "cell" and cell is None:
                cell = cells.setdefault(name, {"pins": {}, "clock_gate": False})
                cell_depth = depth + 1
            elif kind == "pin" and cell is not None and pin is None:
                pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "energy": []})
                pin_depth = depth + 1
            elif kind in ("rise_power", "fall_power") and pin is not None:
                power_kind = kind
        elif cell is not None:
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;?", text)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell" and pin is None:
                    cell["clock_gate"] = True
                elif pin is not None and depth == pin_depth and key == "direction":
                    pin["direction"] = value
                elif pin is not None and depth == pin_depth and key == "clock":
                    pin["clock"] = value == "true"
        if energy and power_kind and pin is not None and pin["clock"] and re.match(r"\s*values\s*\(", text):
            values = ""
        if values is not None:
            values += text
            if ")" in text:
                numbers = re.findall(r"[-+0-9.eE]+", values.split("(", 1)[1])
                try:
                    pin["energy"].append(sum(float(number) for number in numbers) / len(numbers))
                except (ValueError, ZeroDivisionError):
                    raise Failure(f"{path}: values of {power_kind} not understood")
                values = None
                power_kind = None
        depth += text.count("{") - text.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
            power_kind = None
        if cell is not None and depth < cell_depth:
            cell = None
    if not cells:
        raise Failure(f"{path} holds no cells")
    return cells


def signoff_libraries(signoff):
    script = read_text(Path(signoff) / "power" / "power.tcl")
    paths = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', script)
    macros = [path for path in paths if re.fullmatch(r"macro[0-9]+\.lib", Path(path).name)]
    cells = [path for path in paths if path not in macros]
    if not cells or not macros:
        raise Failure(f"{signoff}/power/power.tcl names no cell or no macro Liberty")
    # the macro Liberty is read from the sign-off folder given, wherever it was written
    return cells, [Path(signoff) / "power" / Path(path).name for path in macros]


# workload activity

def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            if not match:
                raise ValueError
            density, high = float(match.group(2)), float(match.group(3))
            if not (math.isfinite(density) and 0.0 <= high <= 1.0):
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: line not understood: {line[:120]}")
        activity[match.group(1).replace("\\", "")] = (density, high)
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"SIGNOFF clock (\S+) (\S+) (\d+)", line.strip())
        if match:
            clocks[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    if not clocks:
        raise Failure(f"{path} states no clock of the workload run")
    return clocks


def plusargs(path):
    words = read_text(path).split()
    return sorted(word for word in words if word.startswith("+") and not re.match(r"\+(so_counts|verilator\+coverage\+file)", word))


# netlist

def read_netlist(path):
    text = read_text(path)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit and not re.match(r"\d+'", bit):
                        pins[f"{pin}[{index}]"] = bit.lstrip("\\")
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise Failure(f"{path} holds no instances")
    return instances


def net_drivers(instances, libraries):
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = libraries.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin, {}).get("direction") == "output":
                drivers[net] = (name, pin)
    return drivers


def clock_source(net, instances, libraries, drivers, memo):
    # back through single-input cells to a clock gate or to the root
    path = []
    while True:
        if net in memo:
            found = memo[net]
            break
        driver = drivers.get(net)
        if driver is None:
            found = None
            break
        name, _ = driver
        master, pins = instances[name]
        cell = libraries[master]
        if cell["clock_gate"]:
            found = name
            break
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or inputs[0] not in pins:
            raise Failure(f"the clock path at net {net} passes through {name} ({master}), "
                          "which is neither a buffer, an inverter nor a clock gate")
        path.append(net)
        net = pins[inputs[0]]
    for step in path:
        memo[step] = found
    return found


# power groups

def read_instances(path):
    columns = ["instance", "master", "block", "register", "clock_gate", "clock_net",
               "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"]
    rows = {}
    with require(path).open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError
                row = dict(zip(columns, fields))
                for key in ("block", "register", "clock_gate", "clock_net"):
                    if row[key] not in ("0", "1"):
                        raise ValueError
                    row[key] = row[key] == "1"
                for key in columns[6:]:
                    row[key] = float(row[key])
                    if not math.isfinite(row[key]):
                        raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line[:120].rstrip()}")
            rows[row["instance"]] = row
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


# line coverage of the RTL workload run

def read_coverage(path):
    points = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise Failure(f"{path}:{number}: line not understood: {line[:120]}")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        lines = set()
        for part in fields.get("S", "").split(","):
            if not part:
                continue
            first, _, last = part.partition("-")
            lines.update(range(int(first), int(last or first) + 1))
        try:
            points.append({"file": Path(fields["f"]).name, "line": int(fields["l"]), "kind": fields["o"],
                           "lines": lines, "scope": fields["h"], "count": int(match.group(2))})
        except (KeyError, ValueError):
            raise Failure(f"{path}:{number}: line not understood: {line[:120]}")
    if not points:
        raise Failure(f"{path} holds no coverage points")
    return points


class Coverage:
    def __init__(self, points, level, rtl):
        self.rtl = Path(rtl)
        # the design's scope is the longest one that holds every RTL scope
        scopes = [point["scope"].split(".") for point in points
                  if (self.rtl / point["file"]).is_file() and "." in point["scope"]]
        if not scopes:
            raise Failure(f"the coverage of the workload run holds no point of the RTL in {rtl}")
        common = scopes[0]
        for scope in scopes[1:]:
            while scope[:len(common)] != common:
                common = common[:-1]
        if len(common) < 2:
            raise Failure(f"the coverage of the workload run does not place {level} under one scope")
        self.prefix = ".".join(common)
        self.scopes = defaultdict(list)
        for point in points:
            if point["scope"].startswith(self.prefix):
                self.scopes[point["scope"][len(self.prefix):]].append(point)
        self.sources = {}

    def source(self, name):
        if name not in self.sources:
            self.sources[name] = read_text(self.rtl / name).splitlines()
        return self.sources[name]

    def candidates(self, path):
        exact = self.scopes.get(path)
        if exact:
            yield exact
        for scope, points in self.scopes.items():
            if "*" in scope and re.fullmatch(re.escape(scope).replace(r"\*", ".*"), path):
                yield points

    def assignments(self, points, register):
        files = {point["file"] for point in points}
        if len(files) != 1:
            return None, []
        name = files.pop()
        lines = self.source(name)
        index = r"\[(?:[^\[\]]|\[[^\]]*\])*\]"
        pattern = re.compile(rf"(?:^|;|\bbegin\b|\belse\b|\))\s*(\{{[^}}]*\}}|[A-Za-z_][\w.]*(?:\s*{index})*(?:\.\w+)*)\s*<=")
        found = []
        for number, text in enumerate(lines, start=1):
            code = text.split("//")[0]
            for lhs in pattern.findall(code):
                if re.search(rf"(?<![\w.]){re.escape(register)}\b", lhs):
                    found.append(number)
                    break
        return name, found

    def duty(self, path, register, rows, cycles):
        # Counts add over the generate copies and merged instances of a scope,
        # so the duty found is the mean of one row.
        components = path.split(".") if path else []
        scopes = ["." + ".".join(components[:length]) for length in range(len(components), 0, -1)] + [""]
        for scope in scopes:
            for points in self.candidates(scope):
                name, found = self.assignments(points, register)
                if not found:
                    continue
                lines = self.source(name)
                chosen = {}
                blocks = set()
                for line in found:
                    start = next((number for number in range(line, 0, -1)
                                  if re.search(r"\balways(_ff|_comb|_latch)?\b", lines[number - 1].split("//")[0])), None)
                    if start is None or "always_ff" not in lines[start - 1]:
                        raise Failure(f"{name}:{line}: an assignment to {register} outside an always_ff block")
                    holders = [point for point in points if line in point["lines"] and not point["kind"].startswith("cond")]
                    if not holders:
                        raise Failure(f"{name}:{line}: no coverage point holds the assignment to {register}")
                    innermost = max(point["line"] for point in holders)
                    counts = {point["count"] for point in holders if point["line"] == innermost}
                    if len(counts) != 1:
                        raise Failure(f"{name}:{line}: coverage points disagree on the count of the assignment to {register}")
                    chosen[innermost] = counts.pop()
                    blocks.add(start)
                block_counts = set()
                for start in blocks:
                    counts = {point["count"] for point in points if point["line"] == start and point["kind"] == "block"}
                    if len(counts) != 1:
                        raise Failure(f"{name}:{start}: no single coverage count for the always_ff block")
                    block_counts |= counts
                if len(block_counts) != 1:
                    raise Failure(f"{register} is assigned in always_ff blocks that run at different counts")
                edges = block_counts.pop()
                # the block may run on any clock of the workload run
                copies = None
                for count in cycles:
                    multiple = max(1, round(edges / count))
                    if abs(edges - multiple * count) <= CYCLE_TOLERANCE * multiple * count:
                        copies = multiple
                        break
                if copies is None:
                    raise Failure(f"{name}: always_ff block of {register} ran {edges} times, "
                                  f"not a whole number of cycles of any clock of the run ({cycles})")
                # generate copies of one scope are rows of the bank, even where
                # the netlist names them as one vector
                merged = "*" in points[0]["scope"]
                if not merged:
                    rows = max(rows, copies)
                per_copy = max(1, rows // copies)
                loads = sum(chosen.values())
                return {"file": name, "lines": found, "scope": scope[1:] or "(level)", "loads": loads, "edges": edges,
                        "copies": copies, "merged": merged, "rows": rows, "duty": loads / (edges * per_copy)}
        raise Failure(f"no assignment to {register} found under {path} in the RTL the coverage was made from")


# memories

def memory_pins(level, netlist, macros, activity, powers, clock_rate):
    rows = []
    for name, (master, pins) in sorted(netlist.items()):
        if master not in macros:
            continue
        if name not in powers:
            raise Failure(f"{level}: memory {name} is not in the instance list")
        clock_pins = [pin for pin, info in macros[master]["pins"].items() if info["clock"]]
        if not clock_pins:
            raise Failure(f"{level}: {master} has no clock pin in its Liberty")
        entries = []
        for pin in clock_pins:
            enable = ACCESS_ENABLE.get(pin)
            if enable is None or enable not in macros[master]["pins"]:
                raise Failure(f"{level}: no access enable known for {master}.{pin}")
            energy = macros[master]["pins"][pin]["energy"]
            if not energy:
                raise Failure(f"{level}: {master}.{pin} has no clock energy in its Liberty")
            for key in (f"{name}.{pin}", f"{name}.{enable}"):
                if key not in activity:
                    raise Failure(f"{level}: memory pin {key} has no workload activity")
            density = activity[f"{name}.{pin}"][0]
            entries.append({"level": level, "instance": name, "master": master, "pin": pin, "enable": enable,
                            "net": pins.get(pin, ""), "energy_pj": sum(energy) / len(energy),
                            "rate": density / clock_rate, "density": density,
                            "duty": activity[f"{name}.{enable}"][1]})
        # the instance's clock pin power is split by energy times toggle rate
        weights = [entry["energy_pj"] * entry["density"] for entry in entries]
        measured = powers[name]["clock_pin_w"]
        expected = sum(weights) * 1e-12
        if expected <= 0.0 or abs(measured - expected) > PIN_POWER_TOLERANCE * expected:
            raise Failure(f"{level}: clock pin power of {name} is {measured * 1e3:.4f} mW, "
                          f"the Liberty energy gives {expected * 1e3:.4f} mW")
        for entry, weight in zip(entries, weights):
            entry["power_w"] = measured * weight / sum(weights)
            entry["gated_w"] = entry["power_w"] * entry["duty"] / entry["rate"] if entry["rate"] else 0.0
            rows.append(entry)
    if not rows:
        raise Failure(f"{level}: no memory found in the netlist")
    return rows


# registers

def register_banks(level, netlist, libraries, powers, drivers):
    memo = {}
    flops = []
    for name, row in powers.items():
        if not row["register"] or row["clock_gate"] or row["block"]:
            continue
        if name not in netlist:
            raise Failure(f"{level}: register {name} of the instance list is not in the netlist")
        master, pins = netlist[name]
        cell = libraries.get(master)
        if cell is None:
            raise Failure(f"{level}: no Liberty for {master} of {name}")
        clock = [pin for pin, info in cell["pins"].items() if info["clock"]]
        if len(clock) != 1 or clock[0] not in pins:
            raise Failure(f"{level}: register {name} has no single connected clock pin")
        gate = clock_source(pins[clock[0]], netlist, libraries, drivers, memo)
        flops.append({"name": name, "gate": gate, "power_w": row["clock_pin_w"]})
    gates = [row for row in powers.values() if row["clock_gate"] and not row["block"]]
    if not flops or not gates:
        raise Failure(f"{level}: no registers or no clock gates in the instance list")
    return flops, sum(row["total_w"] for row in gates) / len(gates)


def bank_of(name):
    base = name.split("$", 1)[0]
    match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", base)
    stem, indices = match.group(1), re.findall(r"\d+", match.group(2))
    # The last index is the bit. Every other index, in the name or in a
    # generate scope, selects a row of the same RTL register.
    row_part = indices[:-1] if indices else []
    scope_rows = re.findall(r"\[(\d+)\]", stem)
    key = re.sub(r"\[\d+\]", "[*]", stem) + "[*]" * len(row_part)
    return key, tuple(scope_rows + row_part)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name.split("$", 1)[0] else "(level)"


# reports

def table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def level_inputs(level, signoff, power):
    signoff = Path(signoff)
    cell_paths, macro_paths = signoff_libraries(signoff)
    libraries = {}
    for path in cell_paths:
        libraries.update(read_liberty(path))
    macros = {}
    for path in macro_paths:
        macros.update(read_liberty(path, energy=True))
    libraries.update(macros)
    # a hardened partition's timing view is no memory
    macros = {name: cell for name, cell in macros.items() if name not in LEVELS}
    activity = read_activity(signoff / "activity" / "activity.tcl")
    clocks = read_clocks(signoff / "activity" / "run.log")
    clock_name = max(clocks, key=lambda name: clocks[name][1])
    period_ns = clocks[clock_name][0]
    if clock_name not in activity:
        raise Failure(f"{level}: the clock port {clock_name} has no workload activity")
    clock_rate = activity[clock_name][0]
    if abs(clock_rate - 2e9 / period_ns) > CYCLE_TOLERANCE * clock_rate:
        raise Failure(f"{level}: clock {clock_name} toggles {clock_rate:g} times a second, not twice each {period_ns} ns")
    netlist = read_netlist(signoff / "layout" / "final.v")
    powers = read_instances(Path(power) / "instances.tsv")
    return {"libraries": libraries, "macros": macros, "activity": activity, "clock_rate": clock_rate,
            "cycles": sorted((count for _, count in clocks.values()), reverse=True),
            "netlist": netlist, "powers": powers}


def release_mode(args, inputs):
    report = []
    data = {"memories": [], "units": [], "banks": []}

    # memories
    memory_rows = []
    for level in LEVELS:
        level_data = inputs[level]
        pins = memory_pins(level, level_data["netlist"], level_data["macros"], level_data["activity"],
                           level_data["powers"], level_data["clock_rate"])
        data["memories"] += pins
        for entry in pins:
            memory_rows.append([level, entry["instance"], entry["pin"], entry["enable"], f"{entry['duty']:.4f}",
                                f"{entry['rate']:.4f}", mw(entry["power_w"]), mw(entry["gated_w"])])
        memory_rows.append([level, "sum", "", "", "", "", mw(sum(entry["power_w"] for entry in pins)),
                            mw(sum(entry["gated_w"] for entry in pins))])
    report.append(table(["Level", "Instance", "Pin", "Enable", "Duty", "Rate", "Pin mW", "Gated mW"], memory_rows))

    # registers by unit
    unit_rows = []
    bank_rows = []
    for level in LEVELS:
        level_data = inputs[level]
        drivers = net_drivers(level_data["netlist"], level_data["libraries"])
        flops, gate_power = register_banks(level, level_data["netlist"], level_data["libraries"],
                                           level_data["powers"], drivers)
        units = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for flop in flops:
            unit = units[unit_of(flop["name"])]
            index = 0 if flop["gate"] else 2
            unit[index] += 1
            unit[index + 1] += flop["power_w"]
        for name in sorted(units):
            gated, gated_w, plain, plain_w = units[name]
            unit_rows.append([level, name, gated, mw(gated_w), plain, mw(plain_w)])
            data["units"].append({"level": level, "unit": name, "gated": gated, "gated_w": gated_w,
                                  "ungated": plain, "ungated_w": plain_w})
        totals = [sum(units[name][index] for name in units) for index in range(4)]
        unit_rows.append([level, "sum", totals[0], mw(totals[1]), totals[2], mw(totals[3])])

        # ungated banks
        banks = defaultdict(lambda: {"bits": 0, "power_w": 0.0, "rows": set(), "names": []})
        for flop in flops:
            if flop["gate"]:
                continue
            key, row = bank_of(flop["name"])
            bank = banks[key]
            bank["bits"] += 1
            bank["power_w"] += flop["power_w"]
            bank["rows"].add(row)
            bank["names"].append(flop["name"])
        coverage = Coverage(read_coverage(Path(inputs[level]["signoff"]) / "coverage" / "line0" / "test=workload.dat"),
                            level, args.rtl)
        for key in sorted(banks):
            bank = banks[key]
            rows = len(bank["rows"])
            if bank["bits"] / rows < BANK_BITS:
                continue
            stem = key
            while stem.endswith("[*]"):
                stem = stem[:-3]
            path, _, register = stem.rpartition(".")
            register = re.sub(r"\[\*\]", "", register)
            example = bank["names"][0].split("$", 1)[0]
            concrete = ".".join(example.split(".")[:len(path.split("."))]) if path else ""
            measured = coverage.duty(concrete, register, rows, level_data["cycles"])
            duty = measured["duty"]
            rows = measured["rows"]
            if bank["bits"] / rows < BANK_BITS:
                continue
            saving = bank["power_w"] * (1.0 - min(duty, 1.0)) - rows * gate_power
            flag = " ".join(word for word, shown in (("idle", duty < 0.5), ("shared", measured["merged"])) if shown)
            bank_rows.append([level, key, rows, bank["bits"], f"{duty:.4f}", mw(bank["power_w"]), mw(saving), flag])
            data["banks"].append({"level": level, "bank": key, "rows": rows, "bits": bank["bits"], "duty": duty,
                                  "power_w": bank["power_w"], "saving_w": saving, "idle": duty < 0.5,
                                  "gate_w": gate_power, "coverage": measured})
            if duty > 1.0 + 1e-9:
                raise Failure(f"{level}: {key} loads {duty:.3f} times a cycle a row, so its rows are not as the names give")
    report.append(table(["Level", "Unit", "Gated", "Gated mW", "Ungated", "Ungated mW"], unit_rows))
    report.append(table(["Level", "Bank", "Rows", "Bits", "Duty", "Pin mW", "Saving mW", "Flag"], bank_rows))
    return report, data


def gated_mode(args, inputs):
    report = []
    data = {"memories": [], "unannotated": {}}
    rows = []
    problems = []
    for level in LEVELS:
        level_data = inputs[level]
        netlist, activity = level_data["netlist"], level_data["activity"]
        drivers = net_drivers(netlist, level_data["libraries"])
        pins = memory_pins(level, netlist, level_data["macros"], activity, level_data["powers"], level_data["clock_rate"])
        memo = {}
        for entry in pins:
            gate = clock_source(entry["net"], netlist, level_data["libraries"], drivers, memo) if entry["net"] else None
            difference = entry["rate"] - entry["duty"]
            agrees = abs(difference) <= max(GATED_TOLERANCE * entry["duty"], GATED_FLOOR)
            rows.append([level, f"{entry['instance']}.{entry['pin']}", gate or "none", f"{entry['duty']:.4f}",
                         f"{entry['rate']:.4f}", "yes" if agrees else "no"])
            data["memories"].append(dict(entry, gate=gate, agrees=agrees))
            if not agrees:
                problems.append(f"{level} {entry['instance']}.{entry['pin']}: toggle rate {entry['rate']:.4f}, "
                                f"enable duty {entry['duty']:.4f}, gate {gate or 'none'}")

        # pins on nets without workload activity
        missing = [f"{name}.{pin}" for name, (master, connections) in netlist.items()
                   for pin in connections if f"{name}.{pin}" not in activity]
        theirs = [line for line in read_text(Path(level_data["signoff"]) / "power" / "unannotated.txt").splitlines()
                  if line.strip()]
        data["unannotated"][level] = {"pins": len(missing), "signoff": len(theirs)}
        report_line = f"{level}: pins on nets without workload activity {len(missing)}, in sign-off's power run {len(theirs)}"
        report.append(report_line)
        if len(missing) > len(theirs):
            problems.append(report_line + f" (first {missing[0]})")
    report.insert(0, table(["Level", "Pin", "Gate", "Duty", "Rate", "Agrees"], rows))
    return report, data, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-signoff", default="build/signoff/ule_slice_full")
    parser.add_argument("--top-signoff", default="build/signoff/ule_top_full")
    parser.add_argument("--slice-power", default="build/power/ule_slice")
    parser.add_argument("--top-power", default="build/power/ule_top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gated", action="store_true", help="check a build whose memory clocks are gated")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    inputs = {}
    folders = {"ule_slice": (args.slice_signoff, args.slice_power), "ule_top": (args.top_signoff, args.top_power)}
    for level, (signoff, power) in folders.items():
        inputs[level] = level_inputs(level, signoff, power)
        inputs[level]["signoff"] = signoff
        if not args.gated and plusargs(Path(signoff) / "activity" / "run.log.cmd") != \
                plusargs(Path(signoff) / "coverage" / "line0" / "test=workload.log.cmd"):
            raise Failure(f"{level}: the RTL coverage run and the activity run differ in their plusargs")

    if args.gated:
        report, data, problems = gated_mode(args, inputs)
        name = "gated"
    else:
        report, data = release_mode(args, inputs)
        problems = []
        name = "duty"
    text = "\n\n".join(report) + "\n"
    (out / f"{name}.rst").write_text(text)
    (out / f"{name}.json").write_text(json.dumps(data, indent=1) + "\n")
    print(text, end="")
    if problems:
        raise Failure(f"{len(problems)} problems:\n  " + "\n  ".join(problems))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power duty: {failure}", file=sys.stderr)
        sys.exit(1)
