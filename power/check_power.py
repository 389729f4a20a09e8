#!/usr/bin/env python3
"""Power targets of the workload windows"""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"

# window, part, limit as a share of the full window's
TARGETS = [
    ("idle", "cells", 0.15),
    ("fund", "cells", 0.25),
    ("fund", "srams", 0.25),
]


class Unusable(Exception):
    pass


def read_groups(path):
    """Total power in watts of each group of a report_power file."""
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    groups = {}
    for line in path.read_text().splitlines():
        found = re.match(rf"^\s*({'|'.join(GROUPS)})\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", line)
        if found:
            groups[found.group(1)] = float(found.group(5))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unusable(f"{path} has no {missing[0]} line")
    return groups


def read_instances(path):
    """Total power in watts of each instance of a report_power -instances file."""
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    powers = {}
    for line in path.read_text().splitlines():
        found = re.match(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$", line)
        if found:
            powers[found.group(5)] = float(found.group(4))
    if not powers:
        raise Unusable(f"{path} lists no instances")
    return powers


def read_annotation(path):
    """Share of pins whose activity came from the simulation."""
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    counts = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^\s*([A-Za-z][\w /-]*?)\s+(\d+)\s*$", line)
        if found:
            counts[found.group(1).strip().lower()] = int(found.group(2))
    annotated = sum(count for origin, count in counts.items() if re.search(r"vcd|saif", origin))
    unannotated = sum(count for origin, count in counts.items() if "unannotated" in origin)
    if annotated + unannotated == 0:
        raise Unusable(f"{path} gives no pin counts")
    return annotated, annotated + unannotated


def read_enables(path, instances):
    """Share of the window for which each SRAM has A_MEN high, from the window's SAIF."""
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    wanted = {name.replace("\\", "") for name in instances}
    duration = None
    shares = {}
    current = None
    for line in path.open():
        found = re.match(r"^\(DURATION (\d+)\)", line)
        if found:
            duration = int(found.group(1))
            continue
        found = re.match(r"^\s*\(INSTANCE (\S+)", line)
        if found:
            current = found.group(1).replace("\\", "") if found.group(1).replace("\\", "") in wanted else None
            continue
        found = re.match(r"^\s*\(A_MEN \(T0 \d+\) \(T1 (\d+)\)", line)
        if found and current and duration:
            shares[current] = int(found.group(1)) / duration
    missing = wanted - set(shares)
    if missing:
        raise Unusable(f"{path} gives no A_MEN for {sorted(missing)[0]}")
    return shares


def measure(run, window, coverage):
    groups = read_groups(run / f"power_{window}.rpt")
    srams = read_instances(run / f"power_{window}_srams.rpt")
    annotated, pins = read_annotation(run / f"{window}.annotation")
    share = 100.0 * annotated / pins
    if share < coverage:
        raise Unusable(f"{window}: the simulation gives the activity of only {annotated} of {pins} pins ({share:.1f}%)")
    sram_total = sum(srams.values())
    # The SRAMs are the only macros, so their sum must match the macro group.
    if abs(sram_total - groups["Macro"]) > 0.01 * max(groups["Macro"], 1e-9):
        raise Unusable(f"{window}: the SRAMs sum to {sram_total:.6g} W but the macro group is {groups['Macro']:.6g} W")
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    enables = read_enables(run / "activity" / f"{window}.saif", srams)
    return {"total": groups["Total"], "cells": cells, "srams": sram_total, "clock": groups["Clock"],
            "count": len(srams), "annotated": share, "enabled": sum(enables.values()) / len(enables)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of the window reports")
    parser.add_argument("--windows", nargs="+", default=["full", "fund", "idle"])
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins annotated, percent")
    parser.add_argument("--bench", default="PASS", help="verdict of the workload run on the netlist")
    parser.add_argument("--planted", type=Path, help="annotation report of a SAIF that matches nothing, which must fail")
    args = parser.parse_args()

    failed = False
    header = (args.run / "run.txt").read_text().splitlines() if (args.run / "run.txt").is_file() else []
    for line in header:
        print(f"power: {line}", flush=True)

    # measure every window
    results = {}
    for window in args.windows:
        try:
            results[window] = measure(args.run, window, args.coverage)
        except Unusable as problem:
            print(f"power: FAIL: {problem}", flush=True)
            failed = True
    print(f"power: {'window':8s} {'total mW':>10s} {'cells mW':>10s} {'clock mW':>10s} {'SRAMs mW':>10s} "
          f"{'SRAMs on':>10s} {'annotated':>10s}")
    for window, result in results.items():
        print(f"power: {window:8s} {1e3 * result['total']:10.3f} {1e3 * result['cells']:10.3f} "
              f"{1e3 * result['clock']:10.3f} {1e3 * result['srams']:10.3f} {100 * result['enabled']:9.1f}% "
              f"{result['annotated']:9.1f}%", flush=True)

    # judge each target against the full window
    for window, part, limit in TARGETS:
        name = f"{window}/full {'standard-cell' if part == 'cells' else 'SRAM'} power"
        if window not in results or "full" not in results:
            print(f"power: FAIL: {name} could not be measured", flush=True)
            failed = True
            continue
        full = results["full"][part]
        if full <= 0:
            print(f"power: FAIL: {name}: the full window has no {part} power", flush=True)
            failed = True
            continue
        ratio = results[window][part] / full
        note = ""
        # Power from a SAIF file takes A_MEN, A_REN and A_WEN as independent, which
        # understates an SRAM that is seldom enabled. Judge by the share of time enabled
        # where that is larger.
        if part == "srams" and results["full"]["enabled"] > 0:
            enabled = results[window]["enabled"] / results["full"]["enabled"]
            note = f" (power {100 * ratio:.1f}%, time enabled {100 * enabled:.1f}%)"
            ratio = max(ratio, enabled)
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"power: {verdict}: {name} {100 * ratio:.1f}%{note}, limit {100 * limit:.0f}%", flush=True)

    # the annotation check must reject a SAIF file that matches nothing
    if args.planted:
        try:
            annotated, pins = read_annotation(args.planted)
            share = 100.0 * annotated / pins
        except Unusable:
            share = 0.0
        if share >= args.coverage:
            print(f"power: FAIL: a SAIF file under a wrong scope still annotated {share:.1f}% of the pins", flush=True)
            failed = True
        else:
            print(f"power: a SAIF file under a wrong scope annotates {share:.1f}% of the pins and is refused", flush=True)

    if args.bench != "PASS":
        print("power: FAIL: the workload did not pass on the netlist, so its activity is not the design's", flush=True)
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
