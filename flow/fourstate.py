#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MIN_CYCLES = 200


class Failure(Exception):
    pass


def files(arguments):
    listed = []
    for path in arguments.model:
        listed.append(path)
    for listing in arguments.model_list:
        if not Path(listing).is_file():
            raise Failure(f"model list {listing} is missing")
        listed.extend(line.strip() for line in Path(listing).read_text().splitlines() if line.strip())
    if not arguments.source:
        raise Failure("no RTL or netlist given")
    listed.extend(arguments.source)
    listed.append(arguments.bench)
    resolved = []
    for path in listed:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        if str(Path(path).resolve()) not in resolved:
            resolved.append(str(Path(path).resolve()))
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(resolved) + "\n")


def judge(arguments):
    log = Path(arguments.log)
    if not log.is_file():
        raise Failure(f"{log} is missing")
    outputs = {}
    summary = None
    for line in log.read_text().splitlines():
        found = re.match(r"^fourstate: (\w+) unknown in (\d+) of (\d+) cycles, nonzero in (\d+)$", line.strip())
        if found:
            outputs[found.group(1)] = (int(found.group(2)), int(found.group(3)))
        found = re.match(r"^fourstate: (\d+) outputs, (\d+) cycles after a reset of (\d+)$", line.strip())
        if found:
            summary = tuple(int(value) for value in found.groups())
    errors = []
    if summary is None:
        raise Failure(f"{log} has no summary line")
    count, cycles, reset = summary
    if count == 0 or count != len(outputs):
        errors.append(f"{len(outputs)} output lines for {count} outputs")
    if cycles < MIN_CYCLES:
        errors.append(f"only {cycles} cycles checked after reset, {MIN_CYCLES} wanted")
    for name, (unknown, sampled) in sorted(outputs.items()):
        if sampled != cycles:
            errors.append(f"{name} sampled in {sampled} of {cycles} cycles")
        elif unknown:
            errors.append(f"{name} is unknown in {unknown} of {cycles} cycles after reset")
    if errors:
        for error in errors:
            print(f"fourstate: FAIL {arguments.label}: {error}", file=sys.stderr)
        raise Failure(f"{arguments.label} fails the check")
    print(f"fourstate: pass {arguments.label}, {count} control outputs known in all {cycles} cycles "
          f"after a {reset}-cycle reset")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("files", help="file list of one run")
    command.add_argument("--source", action="append", default=[])
    command.add_argument("--model", action="append", default=[])
    command.add_argument("--model-list", action="append", default=[])
    command.add_argument("--bench", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge", help="verdict on the log of one run")
    command.add_argument("--log", required=True)
    command.add_argument("--label", required=True)
    arguments = parser.parse_args()
    try:
        {"files": files, "judge": judge}[arguments.command](arguments)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"fourstate: FAIL {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
