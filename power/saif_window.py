#!/usr/bin/env python3
"""Window activity from a trace and its opening probe"""

import argparse
import re
import sys
from pathlib import Path

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)")


def fail(message):
    print(f"saif window: FAIL: {message}", flush=True)
    sys.exit(1)


def walk(path):
    """Yield (line, kind, path, values) for each line of a simulator's SAIF file."""
    scopes = []
    in_net = False
    for line in Path(path).read_text().splitlines():
        found = INSTANCE.match(line)
        if found:
            scopes.append(found.group(1))
            yield line, "instance", None, None
            continue
        if line.strip() == "(NET":
            in_net = True
            yield line, "other", None, None
            continue
        found = NET.match(line)
        if found:
            name = "/".join(scopes + [found.group(2)])
            yield line, "net", name, found
            continue
        if line.strip() == ")":
            if in_net:
                in_net = False
            elif scopes:
                scopes.pop()
        found = DURATION.match(line)
        yield line, ("duration" if found else "other"), None, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="SAIF of the window, opened at its start")
    parser.add_argument("probe", help="SAIF opened and closed at the window's first step")
    parser.add_argument("output")
    args = parser.parse_args()

    # Each probe toggle is a bit that was high when the traces opened.
    probe_duration = None
    high_at_start = {}
    for line, kind, name, found in walk(args.probe):
        if kind == "duration":
            probe_duration = int(found.group(1))
        elif kind == "net":
            if int(found.group(4)) != 0:
                fail(f"{args.probe}: {name} was high for a while, which a probe cannot be")
            high_at_start[name] = int(found.group(8))
    if probe_duration is None or not high_at_start:
        fail(f"{args.probe} has no duration or no nets")

    # Rewrite the trace to start at the window.
    output = []
    nets = 0
    duration = None
    for line, kind, name, found in walk(args.trace):
        if kind == "duration":
            duration = int(found.group(1)) - probe_duration
            if duration <= 0:
                fail(f"{args.trace} closes before its probe")
            output.append(f"(DURATION {duration})")
        elif kind == "net":
            if name not in high_at_start:
                fail(f"{name} is in the trace but not in its probe")
            if duration is None:
                fail(f"{args.trace} gives nets before its duration")
            high = int(found.group(4))
            toggles = int(found.group(8)) - high_at_start[name]
            if high > duration or toggles < 0:
                fail(f"{name} does not fit the window: high {high} of {duration}, {toggles} toggles")
            indent, net = found.group(1), found.group(2)
            output.append(f"{indent}({net} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
            nets += 1
        else:
            output.append(line)
    if nets != len(high_at_start):
        fail(f"the trace has {nets} nets and its probe {len(high_at_start)}")
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"saif window: {args.output}: {nets} nets over {duration} time units", flush=True)


if __name__ == "__main__":
    main()
