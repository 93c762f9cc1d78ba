import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUP_SUM_TOLERANCE = 0.001
SIGNOFF_TOLERANCE = 0.01

# first match wins, by master and then by instance name
TAPS_AND_FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD = re.compile(r"^hold")
PORT = re.compile(r"^(input[0-9]|output[0-9]|port_buffer|scan_out_buffer)")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|remap|gate_clone)")

COLUMNS = ["instance", "master", "block", "register", "clock_gate", "clock_net",
           "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"]


class Failure(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing input {path}")
    return path


def read_allowances(path):
    config = tomllib.loads(require(path).read_text())
    included = config.get("include", [])
    allowances = {}
    for name in [included] if isinstance(included, str) else included:
        allowances.update(read_allowances(name))
    allowances.update(config.get("power", {}).get("macro_mw", {}))
    return allowances


def read_report(signoff):
    report = json.loads(require(Path(signoff) / "report.json").read_text())
    values = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(values.get(key), (int, float)):
            raise Failure(f"{signoff}/report.json has no figure {key}")
    return report


def check_layout(report, signoff, layout_def):
    digest = hashlib.sha256(require(layout_def).read_bytes()).hexdigest()
    recorded = [value for key, value in report.get("inputs", {}).items() if key.endswith("/final.def")]
    if len(recorded) != 1:
        raise Failure(f"{signoff}/report.json does not record exactly one final.def among its inputs")
    if recorded[0] != digest:
        raise Failure(f"the sign-off run in {signoff} was made on another layout than {layout_def}")


def check_power_inputs(signoff, corner, libraries):
    # the sign-off power run must have read the same corner and cell libraries
    script = require(Path(signoff) / "power" / "power.tcl").read_text()
    if f"parasitics/{corner}.spef" not in script:
        raise Failure(f"{signoff}/power/power.tcl did not read the {corner} parasitics")
    theirs = {Path(path).name for path in re.findall(r'"([^"]+\.lib(?:\.gz)?)"', script)}
    theirs = {name for name in theirs if not re.fullmatch(r"macro[0-9]+\.lib", name)}
    ours = {Path(path).name for path in libraries}
    if theirs != ours:
        missing = sorted(theirs - ours)
        extra = sorted(ours - theirs)
        raise Failure(f"cell libraries differ from the sign-off power run: missing {missing}, extra {extra}")


def read_instances(path):
    rows = []
    with require(path).open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                row = dict(zip(COLUMNS, fields))
                for key in ("block", "register", "clock_gate", "clock_net"):
                    if row[key] not in ("0", "1"):
                        raise ValueError
                    row[key] = row[key] == "1"
                for key in COLUMNS[6:]:
                    row[key] = float(row[key])
                    if not math.isfinite(row[key]):
                        raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line[:120].rstrip()}")
            rows.append(row)
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


def new_group(label):
    return {"label": label, "cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0}


def add(group, internal=0.0, switching=0.0, leakage=0.0, fixed=0.0, cells=0):
    group["cells"] += cells
    group["internal"] += internal
    group["switching"] += switching
    group["leakage"] += leakage
    group["fixed"] += fixed


def total(group):
    return group["internal"] + group["switching"] + group["leakage"] + group["fixed"]


def classify(rows, partition, allowances, slice_power):
    labels = {
        "tree": "Clock tree buffers and inverters",
        "gates": "Clock gates",
        "register_pins": "Register clock pins",
        "memory_pins": "Memory clock pins",
        "memories": "Memories, other pins",
        "allowance": "Memory allowance",
        "sequential": "Registers, other pins",
        "combinational": "Logic from synthesis",
        "repair": "Repair buffers",
        "hold": "Hold buffers",
        "port": "Port buffers",
        "fill": "Taps and fill",
        "outputs": "Nets driven by the partitions",
    }
    groups = {key: new_group(label) for key, label in labels.items()}
    slices = {}
    for row in rows:
        watts = (row["internal_w"], row["switching_w"], row["leakage_w"])
        name = row["instance"]
        master = row["master"]
        if TAPS_AND_FILL.match(master):
            add(groups["fill"], *watts, cells=1)
        elif row["block"] and master == partition:
            if watts[0] or watts[2]:
                raise Failure(f"{name}: the partition's own timing view carries power, which would count it twice")
            add(groups["outputs"], switching=watts[1])
            power = slice_power
            slices[name] = new_group(name)
            add(slices[name], power["internal"], power["switching"], power["leakage"], power["fixed"], cells=1)
        elif row["block"]:
            pin = row["clock_pin_w"]
            add(groups["memory_pins"], internal=pin)
            add(groups["memories"], watts[0] - pin, watts[1], watts[2], cells=1)
            if master in allowances:
                add(groups["allowance"], fixed=allowances[master] * 1e-3)
        elif row["clock_net"]:
            add(groups["gates" if row["clock_gate"] else "tree"], *watts, cells=1)
        elif HOLD.match(name):
            add(groups["hold"], *watts, cells=1)
        elif PORT.match(name):
            add(groups["port"], *watts, cells=1)
        elif REPAIR.match(name):
            add(groups["repair"], *watts, cells=1)
        elif row["register"]:
            pin = row["clock_pin_w"]
            add(groups["register_pins"], internal=pin)
            add(groups["sequential"], watts[0] - pin, watts[1], watts[2], cells=1)
        else:
            add(groups["combinational"], *watts, cells=1)
    return groups, slices


def format_row(label, group, reference, cells=True):
    values = [group["internal"], group["switching"], group["leakage"], group["fixed"], total(group)]
    share = 100.0 * total(group) / reference if reference else 0.0
    count = str(group["cells"]) if cells and group["cells"] else ""
    return [label, count] + [f"{value * 1e3:.3f}" for value in values] + [f"{share:.1f}"]


def rst_table(rows):
    header = ["Group", "Cells", "Internal", "Switching", "Leakage", "Fixed", "Total", "Share %"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder with the timer's instances.tsv, design.json and unannotated.txt")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--partition", default="")
    parser.add_argument("--partition-signoff", default="")
    parser.add_argument("--partition-def", default="")
    args = parser.parse_args()
    work = Path(args.work)

    report = read_report(args.signoff)
    check_layout(report, args.signoff, args.layout_def)
    check_power_inputs(args.signoff, args.corner, args.libs)
    allowances = read_allowances(args.config)

    # a hardened partition counts with its own run's power, as in sign-off
    slice_power = None
    if args.partition:
        partition_report = read_report(args.partition_signoff)
        check_layout(partition_report, args.partition_signoff, args.partition_def)
        values = partition_report["figures"]
        slice_power = {key: values[f"{key}_power_mw"] * 1e-3 for key in ("internal", "switching", "leakage")}
        slice_power["fixed"] = values["power_mw"] * 1e-3 - sum(slice_power.values())
        if args.partition in allowances:
            slice_power = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": allowances[args.partition] * 1e-3}

    # activity left unannotated, against what sign-off itself left
    ours = [line for line in require(work / "unannotated.txt").read_text().splitlines() if line.strip()]
    theirs = [line for line in require(Path(args.signoff) / "power" / "unannotated.txt").read_text().splitlines() if line.strip()]
    if len(ours) > len(theirs):
        raise Failure(f"{len(ours)} pins without workload activity, where sign-off left {len(theirs)} (see {work}/unannotated.txt)")

    rows = read_instances(work / "instances.tsv")
    design = json.loads(require(work / "design.json").read_text())
    try:
        timer = {key: float(design["Total"][key]) for key in ("internal", "switching", "leakage", "total")}
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{work}/design.json has no total of the timer's power report")

    groups, slices = classify(rows, args.partition, allowances, slice_power)
    if args.partition and len(slices) == 0:
        raise Failure(f"no instance of the partition {args.partition} in {work}/instances.tsv")
    if args.partition and slices and len({total(group) for group in slices.values()}) != 1:
        raise Failure("the partitions were given different power")

    # the groups against the timer's own total and the sign-off figure
    own = new_group("own")
    for group in groups.values():
        add(own, group["internal"], group["switching"], group["leakage"], group["fixed"], group["cells"])
    whole = new_group("whole")
    add(whole, own["internal"], own["switching"], own["leakage"], own["fixed"], own["cells"])
    for group in slices.values():
        add(whole, group["internal"], group["switching"], group["leakage"], group["fixed"], group["cells"])
    pins = sum(row["clock_pin_w"] for row in rows)
    counted = groups["register_pins"]["internal"] + groups["memory_pins"]["internal"]
    if abs(pins - counted) > GROUP_SUM_TOLERANCE * timer["total"]:
        raise Failure(f"clock pins hold {pins * 1e3:.4f} mW, of which the groups count {counted * 1e3:.4f} mW")
    expected = timer["total"] + groups["allowance"]["fixed"] + sum(total(group) for group in slices.values())
    problems = []
    for key in ("internal", "switching", "leakage"):
        if abs(own[key] - timer[key]) > GROUP_SUM_TOLERANCE * timer["total"]:
            problems.append(f"{key} power of the groups {own[key] * 1e3:.4f} mW, the timer's total {timer[key] * 1e3:.4f} mW")
    if abs(total(whole) - expected) > GROUP_SUM_TOLERANCE * expected:
        problems.append(f"groups add up to {total(whole) * 1e3:.4f} mW, the total is {expected * 1e3:.4f} mW")
    signoff_mw = report["figures"]["power_mw"]
    difference = (total(whole) * 1e3 - signoff_mw) / signoff_mw
    if abs(difference) > SIGNOFF_TOLERANCE:
        problems.append(f"total {total(whole) * 1e3:.3f} mW differs from the sign-off figure {signoff_mw:.3f} mW by {100 * difference:.2f}%")

    # tables
    reference = total(whole)
    clock = new_group("clock")
    for key in ("tree", "gates", "register_pins", "memory_pins"):
        add(clock, groups[key]["internal"], groups[key]["switching"], groups[key]["leakage"], groups[key]["fixed"], groups[key]["cells"])
    table = [format_row("Clock network", clock, reference)]
    for key in ("tree", "gates", "register_pins", "memory_pins"):
        table.append(format_row("  " + groups[key]["label"], groups[key], reference, cells=key in ("tree", "gates")))
    for key in ("memories", "allowance", "sequential", "combinational", "repair", "hold", "port", "fill", "outputs"):
        if key == "outputs" and not slices:
            continue
        table.append(format_row(groups[key]["label"], groups[key], reference))
    if slices:
        table.append(format_row(f"Top level without the {args.partition} instances", own, reference))
        for name in sorted(slices):
            table.append(format_row(f"{name} ({args.partition})", slices[name], reference))
    table.append(format_row("Total", whole, reference))
    text = rst_table(table)
    summary = (f"{args.level}: {total(whole) * 1e3:.3f} mW by groups, sign-off {signoff_mw:.3f} mW "
               f"({100 * difference:+.3f}%), timer {timer['total'] * 1e3:.3f} mW, fixed {groups['allowance']['fixed'] * 1e3:.3f} mW, "
               f"{len(ours)} pins without activity (sign-off {len(theirs)})")
    (work / "groups.rst").write_text(text + "\n")
    (work / "groups.json").write_text(json.dumps({
        "level": args.level,
        "signoff_mw": signoff_mw,
        "total_mw": total(whole) * 1e3,
        "own_mw": total(own) * 1e3,
        "groups": {key: dict(group, total=total(group)) for key, group in groups.items()},
        "partitions": {key: dict(group, total=total(group)) for key, group in slices.items()},
    }, indent=1) + "\n")
    print(text)
    print(summary)
    if problems:
        raise Failure("; ".join(problems))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power groups: {failure}", file=sys.stderr)
        sys.exit(1)
