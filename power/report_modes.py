#!/usr/bin/env python3
"""Power and IR drop by mode"""

import argparse
import csv
import re
import sys
from pathlib import Path

from check_power import Unusable, read_annotation, read_groups, read_instances

NETS = ("VDD", "VSS")
IR_LINES = {
    "power_w": r"Total power\s*:\s*(\S+)\s*W",
    "supply_v": r"Supply voltage\s*:\s*(\S+)\s*V",
    "average_v": r"Average IR drop\s*:\s*(\S+)\s*V",
    "worst_v": r"Worstcase IR drop\s*:\s*(\S+)\s*V",
}
COLUMNS = ["mode", "corner", "load", "window_us", "annotated_pct", "cells_mw", "clock_mw", "srams_mw", "total_mw",
           "vdd_drop_mv", "vdd_drop_pct", "vss_drop_mv", "vss_drop_pct", "limit_pct", "verdict", "run"]


def say(message):
    print(f"power modes: {message}", flush=True)


def read_drop(path):
    """Worst and mean static drop of one rail from its IR report."""
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    text = path.read_text()
    values = {}
    for key, pattern in IR_LINES.items():
        found = re.search(pattern, text)
        if not found:
            raise Unusable(f"{path} has no {key} line")
        try:
            values[key] = float(found.group(1))
        except ValueError:
            raise Unusable(f"{path}: can't read '{found.group(0)}'")
    return values


def read_taps(folder, count):
    """Feed points of each rail, which must number exactly count."""
    taps = {}
    for net in NETS:
        path = folder / f"{net}.vsrc"
        if not path.is_file():
            raise Unusable(f"{path} is missing")
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        if len(lines) != count:
            raise Unusable(f"{net} is fed at {len(lines)} taps, not {count} ({path})")
        taps[net] = len(lines)
    listing = folder / "taps.csv"
    if not listing.is_file():
        raise Unusable(f"{listing} is missing")
    with listing.open() as stream:
        layers = {row["layer"] for row in csv.DictReader(stream)}
    return taps, sorted(layers)


def window_us(run, mode):
    """Length of the mode's activity, from its SAIF or VCD file."""
    saif = run / "activity" / f"{mode}.saif"
    vcd = run / "activity" / f"{mode}.vcd"
    units = {"s": 1e6, "ms": 1e3, "us": 1.0, "ns": 1e-3, "ps": 1e-6, "fs": 1e-9}
    if saif.is_file():
        with saif.open(errors="replace") as stream:
            head = stream.read(4096)
        duration = re.search(r"\(DURATION (\d+)\)", head)
        scale = re.search(r"\(TIMESCALE (\d+)\s*(\w+)\)", head)
        if not duration or not scale:
            raise Unusable(f"{saif} gives no duration or time scale")
        return int(duration.group(1)) * int(scale.group(1)) * units[scale.group(2)]
    if vcd.is_file():
        first = last = None
        with vcd.open("rb") as stream:
            scale = None
            for line in stream:
                scale = scale or re.match(rb"\$timescale\s+(\d+)\s*(\w+)\s+\$end", line)
                if line.startswith(b"$enddefinitions"):
                    break
            for line in stream:
                if line.startswith(b"#"):
                    first = int(line[1:])
                    break
            # read the last time stamp from the file's tail
            stream.seek(max(0, vcd.stat().st_size - (1 << 16)))
            for line in stream:
                if line.startswith(b"#"):
                    last = int(line[1:])
        if not scale or first is None or last is None or last <= first:
            raise Unusable(f"{vcd} gives no time scale or no time span")
        return (last - first) * int(scale.group(1)) * units[scale.group(2).decode()]
    raise Unusable(f"no activity file for {mode} in {run / 'activity'}")


def measure(run, ir_folder, mode, coverage, supply, corner="typ"):
    name = mode if corner == "typ" else f"{mode}_{corner}"
    groups = read_groups(run / f"power_{name}.rpt")
    srams = read_instances(run / f"power_{name}_srams.rpt")
    annotated, pins = read_annotation(run / f"{name}.annotation")
    share = 100.0 * annotated / pins
    if share < coverage:
        raise Unusable(f"{mode}: the activity covers only {annotated} of {pins} pins ({share:.1f}%), "
                       f"at least {coverage:.0f}% needed")
    sram_total = sum(srams.values())
    if abs(sram_total - groups["Macro"]) > 0.01 * max(groups["Macro"], 1e-9):
        raise Unusable(f"{mode}: the SRAMs sum to {sram_total:.6g} W but the macro group is {groups['Macro']:.6g} W")
    result = {"mode": mode, "corner": corner, "window_us": window_us(run, mode), "annotated_pct": share,
              "cells_mw": 1e3 * (groups["Sequential"] + groups["Combinational"]),
              "clock_mw": 1e3 * groups["Clock"], "srams_mw": 1e3 * sram_total, "total_mw": 1e3 * groups["Total"]}
    for net in NETS:
        drop = read_drop(ir_folder / f"{mode}_{net}.rpt")
        # The grid must have carried this mode's power and no other.
        if abs(drop["power_w"] - groups["Total"]) > 0.01 * groups["Total"] + 1e-6:
            raise Unusable(f"{mode}: the {net} grid carried {1e3 * drop['power_w']:.2f} mW, "
                           f"but the mode draws {1e3 * groups['Total']:.2f} mW")
        result[f"{net.lower()}_drop_mv"] = 1e3 * drop["worst_v"]
        result[f"{net.lower()}_drop_pct"] = 100.0 * drop["worst_v"] / supply
    return result


def scaled(result, factor):
    row = dict(result)
    for key in ("cells_mw", "clock_mw", "srams_mw", "total_mw", "vdd_drop_mv", "vdd_drop_pct",
                "vss_drop_mv", "vss_drop_pct"):
        row[key] = factor * result[key]
    row["load"] = factor
    return row


def judge(row, limit):
    worst = max(row["vdd_drop_pct"], row["vss_drop_pct"])
    row["limit_pct"] = limit
    row["verdict"] = "PASS" if worst <= limit else "FAIL"
    return row["verdict"] == "PASS", worst


def table(rows):
    lines = [f"{'mode':8s} {'corner':6s} {'load':>5s} {'window':>9s} {'cells':>8s} {'clock':>8s} {'SRAMs*':>8s} {'total':>8s} "
             f"{'VDD drop':>15s} {'VSS drop':>15s} {'limit':>6s} {'verdict':>7s}",
             f"{'':8s} {'':6s} {'':>5s} {'us':>9s} {'mW':>8s} {'mW':>8s} {'mW':>8s} {'mW':>8s} "
             f"{'mV':>8s} {'%':>6s} {'mV':>8s} {'%':>6s} {'%':>6s}"]
    for row in rows:
        limit = f"{row['limit_pct']:.1f}" if row.get("limit_pct") is not None else "-"
        lines.append(f"{row['mode']:8s} {row['corner']:6s} {row['load']:5.2f} {row['window_us']:9.2f} {row['cells_mw']:8.2f} "
                     f"{row['clock_mw']:8.2f} {row['srams_mw']:8.2f} {row['total_mw']:8.2f} "
                     f"{row['vdd_drop_mv']:8.2f} {row['vdd_drop_pct']:6.3f} {row['vss_drop_mv']:8.2f} "
                     f"{row['vss_drop_pct']:6.3f} {limit:>6s} {row.get('verdict') or '-':>7s}")
    lines.append("* SRAM power rests on the SRAM Liberty's fixed energy per access and is an estimate.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of the power run")
    parser.add_argument("--modes", nargs="+", default=["full", "fund", "idle", "shift"])
    parser.add_argument("--full", default="full", help="mode that the limit applies to")
    parser.add_argument("--limit", type=float, required=True, help="static drop limit, percent of the supply")
    parser.add_argument("--load-factor", type=float, required=True, help="multiple of full-load power for the limit")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--taps", type=int, required=True, help="feed points of each rail")
    parser.add_argument("--corners", nargs="*", default=[], metavar="NAME=VOLTS",
                        help="other corners at which the full window was reported, with their supply")
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins annotated, percent")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--self-test", type=Path, metavar="FOLDER",
                        help="IR reports of the full window fed at one tap a rail, which must fail")
    args = parser.parse_args()

    failed = False
    header = (args.run / "run.txt").read_text().splitlines() if (args.run / "run.txt").is_file() else []
    commit = next((line.split()[1] for line in header if line.startswith("commit ")), None)
    if commit is None:
        say(f"FAIL: {args.run / 'run.txt'} names no commit")
        failed = True
        commit = "unknown"

    # taps of each rail
    ir_folder = args.run / "ir"
    try:
        taps, layers = read_taps(ir_folder, args.taps)
        say(f"taps: {', '.join(f'{net} {count}' for net, count in taps.items())}, on {' '.join(layers)}")
    except Unusable as problem:
        say(f"FAIL: {problem}")
        failed = True

    # measure every mode
    results = {}
    for mode in args.modes:
        try:
            results[mode] = measure(args.run, ir_folder, mode, args.coverage, args.supply)
            say(f"{mode}: {results[mode]['total_mw']:.2f} mW, drop VDD {results[mode]['vdd_drop_mv']:.2f} mV, "
                f"VSS {results[mode]['vss_drop_mv']:.2f} mV")
        except Unusable as problem:
            say(f"FAIL: {problem}")
            failed = True

    # measure full load at the other corners, each fed at its own supply
    corner_results = []
    for entry in args.corners:
        corner, _, volts = entry.partition("=")
        try:
            supply = float(volts)
            read_taps(args.run / f"ir_{corner}", args.taps)
            result = measure(args.run, args.run / f"ir_{corner}", args.full, args.coverage, supply, corner)
            corner_results.append(result)
            say(f"{args.full} at the {corner} corner ({supply:g} V): {result['total_mw']:.2f} mW, "
                f"drop VDD {result['vdd_drop_pct']:.3f}%, VSS {result['vss_drop_pct']:.3f}%")
        except (Unusable, ValueError) as problem:
            say(f"FAIL: {args.full} at the {corner or entry} corner: {problem}")
            failed = True

    # judge full load against the limit, the others against full load
    rows = []
    for mode in args.modes:
        if mode not in results:
            continue
        row = scaled(results[mode], 1.0)
        row.update(run=commit, limit_pct=None, verdict=None)
        rows.append(row)
        if mode == args.full:
            high = scaled(results[mode], args.load_factor)
            high["run"] = commit
            passed, worst = judge(high, args.limit)
            rows.append(high)
            failed |= not passed
            say(f"{'PASS' if passed else 'FAIL'}: {mode} at {args.load_factor:g} times its power drops "
                f"{worst:.3f}% of the supply, limit {args.limit:g}%")
    for result in corner_results:
        row = scaled(result, 1.0)
        row.update(run=commit, limit_pct=None, verdict=None)
        rows.append(row)
    if args.full not in results:
        say(f"FAIL: the {args.full} window could not be measured, so the IR limit is unjudged")
        failed = True
    else:
        full = results[args.full]
        for mode, result in results.items():
            if mode != args.full:
                say(f"{mode}/{args.full}: power {100 * result['total_mw'] / full['total_mw']:.1f}%, "
                    f"VDD drop {100 * result['vdd_drop_mv'] / full['vdd_drop_mv']:.1f}%, "
                    f"VSS drop {100 * result['vss_drop_mv'] / full['vss_drop_mv']:.1f}%")

    # write the summary
    with args.csv.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4g}" if isinstance(value, float) else ("" if value is None else value))
                             for key, value in row.items()})
    lines = [f"Power and IR drop by mode, run {commit}, {args.taps} taps a rail"] + table(rows)
    args.table.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)

    # The limit must refuse the full window fed at a single tap a rail.
    if args.self_test:
        try:
            row = dict(results[args.full])
            for net in NETS:
                drop = read_drop(args.self_test / f"{args.full}_{net}.rpt")
                row[f"{net.lower()}_drop_pct"] = 100.0 * drop["worst_v"] / args.supply
            fed = [len([line for line in (args.self_test / f"{net}.vsrc").read_text().splitlines() if line.strip()])
                   for net in NETS]
            passed, worst = judge(scaled(row, args.load_factor), args.limit)
            if passed:
                say(f"FAIL: self-test: the full window fed at {fed} taps passed the limit with {worst:.3f}%")
                failed = True
            else:
                say(f"self-test: the full window fed at one tap a rail drops {worst:.3f}% at "
                    f"{args.load_factor:g} times its power and fails the {args.limit:g}% limit as it must")
        except (Unusable, KeyError, OSError) as problem:
            say(f"FAIL: self-test could not run: {problem}")
            failed = True

    say("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
