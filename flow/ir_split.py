#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys

DROP = re.compile(r"^([-+]?[0-9.]+(?:[eE][-+]?\d+)?) % \(at most [^)]*\)(?:, ([-+]?[0-9.]+(?:[eE][-+]?\d+)?) mV at (.*))?$")


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_report(signoff, level, layout):
    """The newest sign-off report that has an ir check and was run on the layout's own DEF."""
    definition = os.path.join(layout, "final.def")
    if not os.path.exists(definition):
        raise Fault(f"{level}: no layout at {definition}")
    current = sha256(definition)
    stale = []
    found = []
    for path in glob.glob(os.path.join(signoff, f"{level}*", "report.json")):
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            raise Fault(f"{level}: {path} cannot be read ({error})")
        if "ir" not in report.get("checks", {}):
            continue
        sums = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
        if current not in sums:
            stale.append(path)
            continue
        found.append((os.path.getmtime(path), path, report))
    if not found:
        words = f"; reports of other layouts: {', '.join(stale)}" if stale else ""
        raise Fault(f"{level}: no sign-off report with an ir check of {definition} under {signoff}{words}")
    return max(found, key=lambda entry: entry[0])[1:]


def net_drops(level, path, report, nets):
    """{net: (percent, millivolts, where)} from the ir check's drop items."""
    items = {item["name"]: item for item in report["checks"]["ir"].get("items", [])}
    drops = {}
    for net in nets:
        item = items.get(f"drop/{net}")
        if item is None:
            raise Fault(f"{level}: {path} has no ir drop for {net}")
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Fault(f"{level}: the ir drop of {net} in {path} has no value: {item.get('text', '')!r}")
        millivolts = float(match[2]) if match[2] else float("nan")
        drops[net] = (float(match[1]), millivolts, match[3] or "")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LAYOUT", "SHARE"))
    parser.add_argument("--total", type=float, required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    options = parser.parse_args()

    faults = []
    levels = []
    for name, layout, share in options.level:
        try:
            path, report = layout_report(options.signoff, name, layout)
            levels.append((name, float(share), path, net_drops(name, path, report, options.nets)))
        except Fault as fault:
            faults.append(str(fault))

    if len(levels) == len(options.level):
        for name, share, path, _ in levels:
            print(f"{name}: {path}, share {share:g} %")
        header = "".join(f"{name:>21}" for name, *_ in levels)
        print(f"{'rail':<6}{header}{'sum':>10}{'limit':>8}")
        for net in options.nets:
            total = 0.0
            cells = ""
            for name, share, path, drops in levels:
                percent, millivolts, where = drops[net]
                total += percent
                over = percent > share
                cells += f"{percent:7.3f} % {millivolts:6.2f} mV{' *' if over else '  '}"
                if over:
                    faults.append(f"{name} {net}: {percent:.3f} % is over its share of {share:g} % ({where})")
            print(f"{net:<6}{cells}{total:8.3f} %{options.total:6g} %")
            if total > options.total:
                faults.append(f"{net}: the levels add to {total:.3f} %, over {options.total:g} %")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"ir split: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
