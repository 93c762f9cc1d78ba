"""Summary of make flat-reference: the slack of one output path in each timer and the register
whose clock arrival its budget counts from, against the capture edge. Fails when a report has no path, slack or reference."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("reports", nargs="+", help="LABEL=REPORT")
args = parser.parse_args()

faults = []
rows = []
for item in args.reports:
    label, _, path = item.partition("=")
    try:
        text = open(path).read()
    except OSError as error:
        faults.append(f"{label}: {error}")
        continue
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
    # the capture clock's last line before the uncertainty names the reference register's clock pin
    capture = re.search(r"\n((?:.*\n)*?)\s*-?[0-9.]+\s+-?[0-9.]+\s+clock uncertainty", text.split("data arrival time", 1)[-1])
    if not (slack and endpoint and capture):
        faults.append(f"{label}: {path} has no complete path report")
        continue
    if endpoint.group(1) != args.port:
        faults.append(f"{label}: the path ends at {endpoint.group(1)}, not {args.port}")
        continue
    pins = re.findall(r"^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\^\s+(\S+/CLK)\s", capture.group(1), re.M)
    if not pins:
        faults.append(f"{label}: {path} names no reference register")
        continue
    edge = re.search(r"^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock \S+ \((?:rise|fall) edge\)", capture.group(1), re.M)
    if not edge:
        faults.append(f"{label}: {path} names no capture clock edge")
        continue
    arrival, pin = pins[-1]
    rows.append((label, float(slack.group(1)), pin, float(arrival) - float(edge.group(1))))

for label, slack, pin, arrival in rows:
    print(f"flat reference {label}: {args.port} slack {slack:+.1f} ps, budget from {pin} at {arrival:.1f} ps")
for fault in faults:
    print(f"flat reference: FAIL {fault}")
if faults or not rows:
    sys.exit(1)
print("flat reference: done")
