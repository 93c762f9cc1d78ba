#!/usr/bin/env python3
"""SLVT share of the standard cells in netlists or placed DEF files.

Fill, tap and decap cells and macros are not counted. A file that holds no
standard cell, or that can't be read, fails like a share over the limit.
"""

import argparse
import collections
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic"}


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def verilog_counts(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = collections.Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise ValueError("no module")
    used = {child for instances in modules.values() for child in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules")

    def flatten(name):
        cells = collections.Counter()
        for child, count in modules[name].items():
            if child in modules:
                for cell, inner in flatten(child).items():
                    cells[cell] += count * inner
            else:
                cells[child] += count
        return cells

    return flatten(tops[0])


def def_counts(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M))
    if sum(cells.values()) != int(section.group(1)):
        raise ValueError(f"COMPONENTS says {section.group(1)}, {sum(cells.values())} read")
    return cells


def share(path):
    text = read(path)
    cells = def_counts(text) if re.search(r"\.def(\.gz)?$", path) else verilog_counts(text)
    by_threshold = collections.Counter()
    for cell, count in cells.items():
        kind = STANDARD.search(cell)
        if kind and not PHYSICAL.match(cell):
            by_threshold[kind.group(1)] += count
    return by_threshold


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.files:
        try:
            by_threshold = share(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f"slvt: FAIL {path}: {error}")
            failed += 1
            continue
        total = sum(by_threshold.values())
        if total == 0:
            print(f"slvt: FAIL {path}: no standard cell")
            failed += 1
            continue
        percent = 100.0 * by_threshold["SL"] / total
        verdict = "pass" if percent <= arguments.limit else "FAIL"
        failed += verdict == "FAIL"
        mix = " ".join(f"{kind}VT {by_threshold[kind]}" for kind in ("R", "L", "SL", "SRAM") if by_threshold[kind])
        print(f"slvt: {verdict} {path}: {percent:.1f}% SLVT of {total} cells ({mix}), limit {arguments.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
