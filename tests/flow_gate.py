#!/usr/bin/env python3
# Routed layout gate

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"flow_gate: FAIL: {message}")
    return 1


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    """Count signal nets with two or more pins and no routed wire."""
    text = def_path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{def_path} has no NETS section")
    unrouted = []
    for entry in text[start:end].split(";\n")[1:]:
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+", 1)[0]))
        if pins >= 2 and "ROUTED" not in entry:
            unrouted.append(name)
    return unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--drc", default="5_route_drc.rpt", help="the router's DRC report of the last routing, in reports/")
    parser.add_argument("--log", default="6_finish.log", help="log of the stage that checked the final layout, in logs/")
    args = parser.parse_args()
    reports = args.build / "reports"
    pending = pending_keys(args.pending)
    errors = 0

    # read the router's DRC report
    drc = reports / args.drc
    if not drc.exists():
        return fail(f"{drc} is missing")
    markers = drc.read_text().count("violation type")
    print(f"flow_gate: router DRC markers {markers}")
    if markers and "flow_drc" not in pending:
        errors += fail(f"{markers} router DRC markers")

    # read the final slack of every mode and corner
    slack = reports / "6_final.slack"
    if not slack.exists():
        return fail(f"{slack} is missing")
    rows = 0
    for line in slack.read_text().splitlines():
        match = re.match(r"(\S+)\s+setup\s+(\S+)\s+tns\s+(\S+)\s+hold\s+(\S+)", line)
        if not match:
            if line.strip():
                errors += fail(f"unparsed slack line: {line}")
            continue
        rows += 1
        view, setup, _, hold = match.groups()
        print(f"flow_gate: {view} setup {setup} hold {hold}")
        if float(setup) < 0 and "flow_setup" not in pending:
            errors += fail(f"{view} setup slack {setup}")
        if float(hold) < 0 and "flow_hold" not in pending:
            errors += fail(f"{view} hold slack {hold}")
    if rows == 0:
        errors += fail(f"{slack} holds no slack")

    # find nets without wires
    unrouted = unrouted_nets(args.build / "6_final.def")
    print(f"flow_gate: unrouted signal nets {len(unrouted)}")
    if unrouted:
        errors += fail(f"unrouted nets, such as {unrouted[:5]}")

    # read the final stage's grid and placement checks
    log = args.build / "logs" / args.log
    if not log.exists():
        return fail(f"{log} is missing")
    for line in log.read_text().splitlines():
        if re.search(r"\[ERROR|unconnected|overlap", line, re.IGNORECASE):
            errors += fail(f"final stage: {line.strip()}")

    print("flow_gate: PASS" if errors == 0 else f"flow_gate: {errors} failures")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
