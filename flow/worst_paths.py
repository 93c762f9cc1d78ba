import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\(([^)]+)\)$")
LABEL_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(.+?)\s*$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)(.*)$")
ENDPOINT_KIND = re.compile(r"^\s+\((rising|falling) edge-triggered .+\)$")
COLUMNS = re.compile(r"^\s*Delay\s+Time\s+Description$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_LINES = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "clock gating setup time",
               "library recovery time")
# rounding of three-digit report lines, summed over a path
TOLERANCE = 0.05


class ReportError(Exception):
    pass


class Path:
    def __init__(self):
        self.start = self.end = self.group = None
        self.start_is_port = self.end_is_port = False
        self.launch_edge = self.capture_edge = 0.0
        self.launch_clock = self.capture_clock = 0.0
        self.input_budget = self.output_budget = 0.0
        self.cells = self.wires = self.checks = 0.0
        self.depth = 0
        self.start_pin = self.end_pin = None
        self.arrival = self.required = self.slack = None

    @property
    def port(self):
        return self.input_budget + self.output_budget

    @property
    def window(self):
        return self.capture_edge - self.launch_edge

    @property
    def used(self):
        return self.launch_clock + self.port + self.cells + self.wires


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def parse_path(block, report):
    path = Path()
    section = "launch"
    previous = None

    def fail(line, why):
        raise ReportError(f"{report}: {why}: {line.strip()!r}")

    for line in block:
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or ENDPOINT_KIND.match(line) or COLUMNS.match(line):
            continue
        header = HEADER_LINE.match(line)
        if header:
            key, value, rest = header.groups()
            if key == "Startpoint":
                path.start = value
                path.start_is_port = "input port" in rest
            elif key == "Endpoint":
                path.end = value
                path.end_is_port = "output port" in rest
            elif key == "Path Group":
                path.group = value
            elif value != "max":
                fail(line, "not a setup path")
            continue

        total = TOTAL_LINE.match(line)
        if total:
            value, label = float(total.group(1)), total.group(2)
            if label == "data arrival time" and section == "data":
                path.arrival = value
                section = "capture"
            elif label == "data required time" and section == "capture":
                path.required = value
                section = "summary"
            elif label.startswith("slack") and section == "summary":
                path.slack = value
                section = "done"
            elif section != "summary":
                fail(line, "total out of place")
            continue

        pin = PIN_LINE.match(line)
        if pin:
            delay, time, name, kind = float(pin.group(1)), float(pin.group(2)), pin.group(4), pin.group(5)
            instance = instance_of(name)
            if section == "launch":
                # the launch register's clock pin closes the clock path
                if not path.start_is_port and instance == path.start:
                    path.launch_clock = time - path.launch_edge
                    section = "data"
                    previous = instance
                continue
            if section == "data":
                path.start_pin = path.start_pin or name
                path.end_pin = name
                # the input's own line is its driving cell, outside the block like the budget
                if kind == "in":
                    path.input_budget += delay
                elif kind == "out" or instance != previous:
                    path.wires += delay
                else:
                    path.cells += delay
                    if instance != path.start:
                        path.depth += 1
                previous = instance
                continue
            if section == "capture":
                path.capture_clock = time - path.capture_edge
                continue
            fail(line, "pin line outside a path")

        label = LABEL_LINE.match(line)
        if not label:
            fail(line, "unparsed line")
        delay, time, text = float(label.group(1)), float(label.group(2)), label.group(3)
        if CLOCK_EDGE.match(text):
            if section == "launch":
                path.launch_edge = time
            elif section == "capture":
                path.capture_edge = time
            else:
                fail(line, "clock edge inside the data path")
        elif text == "clock source latency":
            if section not in ("launch", "capture"):
                fail(line, "clock latency inside the data path")
        elif text.startswith("clock network delay") and section in ("launch", "capture"):
            if section == "launch":
                path.launch_clock = time - path.launch_edge
            else:
                path.capture_clock = time - path.capture_edge
        elif text == "input external delay" and section == "launch":
            path.launch_clock = time - delay - path.launch_edge
            path.input_budget += delay
            section = "data"
        elif text == "output external delay" and section == "capture":
            path.output_budget -= delay
        elif text == "max_delay" and section == "capture":
            path.capture_edge = time
        elif text in CHECK_LINES and section == "capture":
            path.checks += delay
        else:
            fail(line, "unparsed line")

    for field in ("start", "end", "group", "start_pin", "end_pin", "arrival", "required", "slack"):
        if getattr(path, field) is None:
            raise ReportError(f"{report}: a path without its {field}")
    if section != "done":
        raise ReportError(f"{report}: path to {path.end} ends before its slack")

    # the parts must add up to the report's own totals
    arrival = path.launch_edge + path.launch_clock + path.input_budget + path.cells + path.wires
    required = path.capture_edge + path.capture_clock + path.checks - path.output_budget
    for label, parts, reported in (("arrival", arrival, path.arrival), ("required", required, path.required),
                                   ("slack", path.required - path.arrival, path.slack)):
        if abs(parts - reported) > TOLERANCE:
            raise ReportError(f"{report}: path to {path.end}: {label} {parts:.3f} ps from its parts, {reported:.3f} reported")
    return path


def parse_report(report):
    try:
        with open(report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"no report {report}: {error.strerror}")
    blocks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            blocks.append([])
        elif not blocks:
            if line.strip():
                raise ReportError(f"{report}: unparsed line before the first path: {line.strip()!r}")
            continue
        blocks[-1].append(line)
    if not blocks:
        raise ReportError(f"{report}: no paths")
    return [parse_path(block, report) for block in blocks]


def read_facts(path):
    facts = {"source": []}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"no facts {path}: {error.strerror}")
    for line in lines:
        match = re.match(rf"^(scope|mode|corner) (\S+)$|^worst setup slack ({NUMBER}) ps$|^source (\S+)$", line)
        if not match:
            raise ReportError(f"{path}: unparsed line: {line!r}")
        key, value, worst, source = match.groups()
        if key:
            facts[key] = value
        elif worst:
            facts["worst"] = float(worst)
        else:
            facts["source"].append(source)
    for key in ("scope", "mode", "corner", "worst"):
        if key not in facts:
            raise ReportError(f"{path}: no {key}")
    return facts


# setup slack of each endpoint in a sign-off run's timing table, in ps
def signoff_slacks(table):
    slacks = {}
    try:
        with open(table) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"no sign-off timing table {table}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) != 7 or not re.fullmatch(NUMBER, fields[4]):
            raise ReportError(f"{table}: unparsed slack line: {line!r}")
        value = float(fields[4]) * 1e3
        slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    if not slacks:
        raise ReportError(f"{table}: no setup slack")
    return slacks


def share(value, whole):
    return f"{value:.1f} ({100.0 * value / whole:.0f}%)" if whole > 0 else f"{value:.1f}"


def table(paths, count, signoff):
    rows = [["Rank", "Start point", "End point", "Depth", "Slack", "Cells", "Wires", "Port budget", "Launch clock",
             "Capture clock", "Window", "Checks"]]
    if signoff is not None:
        rows[0].append("Sign-off slack")
    for rank, path in enumerate(paths[:count], 1):
        used = path.used
        row = [str(rank), f"``{path.start_pin}``", f"``{path.end_pin}``", str(path.depth), f"{path.slack:.1f}",
               share(path.cells, used), share(path.wires, used), share(path.port, used),
               share(path.launch_clock, used), f"{path.capture_clock:.1f}", f"{path.window:.0f}",
               f"{path.checks:.1f}"]
        if signoff is not None:
            if path.end_pin not in signoff:
                raise ReportError(f"the sign-off run has no setup slack at {path.end_pin}")
            row.append(f"{signoff[path.end_pin]:.1f}")
        rows.append(row)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def short(path):
    parts = os.path.normpath(path).split(os.sep)
    return os.sep.join(parts[-3:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", nargs=4, action="append", required=True,
                        metavar=("TITLE", "REPORT", "FACTS", "SIGNOFF"), help="SIGNOFF is a sign-off timing table or none")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--label", required=True, help="the release and run that the sign-off folders belong to")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sections = []
    for title, report, facts_file, signoff_table in args.table:
        facts = read_facts(facts_file)
        signoff = None if signoff_table == "none" else signoff_slacks(signoff_table)
        paths = sorted(parse_report(report), key=lambda path: path.slack)
        if len(paths) < args.count:
            raise ReportError(f"{report}: {len(paths)} paths, {args.count} asked for")
        if abs(paths[0].slack - facts["worst"]) > TOLERANCE:
            raise ReportError(f"{report}: worst path {paths[0].slack:.3f} ps, the timer's worst slack {facts['worst']:.3f} ps")
        sections.append((title, facts, paths, signoff))

    lines = [
        ".. Generated by flow/worst_paths.py from the reports of flow/worst_paths.tcl (make worst-paths)",
        f".. on the sign-off runs {' and '.join(os.path.basename(os.path.normpath(run)) for run in args.runs)} of {args.label}.",
        "",
        f"Worst setup paths of {args.label}",
        "=" * len(f"Worst setup paths of {args.label}"),
        "",
        f"Each table lists the {args.count} worst setup paths in the functional mode at SS, one for each endpoint,",
        "timed on the netlists and parasitics of the sign-off runs named above. Times are in ps.",
        "",
        "Depth counts the cells between the start and end points, the launch register left out. Cells and",
        "wires are the delays of the cell arcs (the launch register's included) and of the nets on the data",
        "path. The port budget is the input or output delay of a port, with the input's driving cell. The",
        "launch clock is the clock's arrival at the launch register, or at the reference register of an",
        "input's budget. The shares in parentheses are of the path's time, which is the sum of these four.",
        "The capture clock is the arrival at the capturing register and counts in the path's favour. The",
        "window is the time between launch and capture edges, or the bound of a maximum delay. Checks are the",
        "clock uncertainty, the setup time and the pessimism removed, with their signs. The slack is the",
        "window plus the capture clock and checks, less the path's time. The sign-off slack is the sign-off",
        "run's own setup slack at the same end point, where sign-off times that level.",
        "",
    ]
    for title, facts, paths, signoff in sections:
        lines += [title, "-" * len(title), ""]
        lines += [f"Inputs: {', '.join(f'``{short(source)}``' for source in facts['source'])}.", ""]
        lines += table(paths, args.count, signoff)
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"worst paths: {len(sections)} tables in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"worst paths: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
