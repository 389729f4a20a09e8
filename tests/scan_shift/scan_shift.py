#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]


def fail(message):
    print(f"scan shift: FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    """Instances, pins and nets of one flat module."""

    def __init__(self, path, top):
        self.text = Path(path).read_text()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", self.text, re.S | re.M)
        if not match:
            fail(f"{path} has no module {top}")
        self.body = match.group(1)
        self.body_start = match.start(1)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", self.body, re.M):
            for name in names.split(","):
                self.ports[plain(name)] = (direction, width or "")
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
        for found in pattern.finditer(self.body):
            cell, name, body = found.group(1), plain(found.group(2)), found.group(3)
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            self.cells[name] = cell
            self.spans[name] = (self.body_start + found.start(3), self.body_start + found.end(3))
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if not net:
                    continue
                net = plain(net)
                self.pins[(name, pin)] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in re.findall(r"^\s*assign\s+(\S+(?:\s)?)\s*=\s*(\S+(?:\s)?)\s*;", self.body, re.M):
            self.loads[plain(source)].append(("=", plain(target)))

    def chain_sinks(self, net, wanted):
        """Follow a net through buffers to the pins that wanted() accepts, with the inversions on the way."""
        found = []
        todo = [(net, False)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "=":
                    todo.append((pin, inverted))
                    continue
                cell = self.cells[inst]
                if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                    todo.append((self.pins.get((inst, "X"), ""), inverted))
                elif re.match(r"sg13g2_inv_", cell) and pin == "A":
                    todo.append((self.pins.get((inst, "Y"), ""), not inverted))
                elif wanted(inst, pin):
                    found.append((inst, pin, inverted))
            if net.rsplit("[", 1)[0] in self.ports or net in self.ports:
                found.append(("port", net, inverted))
        return found


def trace_chains(netlist, chains, gate_name):
    gates = {gate_name.format(k): k for k in range(chains)}
    missing = [name for name in gates if name not in netlist.cells]
    if missing:
        fail(f"no output gate {missing[0]}")

    def chain_pin(inst, pin):
        cell = netlist.cells[inst]
        return ((cell.startswith("sg13g2_sdf") and pin == "SCD")
                or (cell.startswith("sg13g2_dllrq") and pin == "D")
                or (inst in gates and pin == "B"))

    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("sg13g2_sdf")}
    chains_found = []
    visited = set()
    for k in range(chains):
        net = f"scan_in[{k}]"
        order = []
        latches = 0
        inverted = False
        while True:
            sinks = [sink for sink in netlist.chain_sinks(net, chain_pin) if sink[0] != "port"]
            if len(sinks) != 1:
                where = order[-1] if order else f"scan_in[{k}]"
                fail(f"chain {k} forks or stops after {where}: {len(sinks)} scan inputs on net {net}")
            inst, pin, flipped = sinks[0]
            inverted ^= flipped
            if inst in gates:
                if gates[inst] != k:
                    fail(f"chain {k} ends at the gate of scan_out[{gates[inst]}]")
                break
            if inst in visited:
                fail(f"chain {k} meets {inst} a second time")
            visited.add(inst)
            if netlist.cells[inst].startswith("sg13g2_dllrq"):
                latches += 1
            else:
                order.append(inst)
            net = netlist.pins.get((inst, "Q"))
            if net is None:
                fail(f"{inst} on chain {k} has no Q net")
        out = netlist.pins.get((gate_name.format(k), "X"))
        ports = [sink for sink in netlist.chain_sinks(out, lambda inst, pin: False) if sink[0] == "port"]
        if not any(plain(sink[1]) == f"scan_out[{k}]" for sink in ports):
            fail(f"the gate of chain {k} does not drive scan_out[{k}]")
        if inverted:
            fail(f"chain {k} inverts its data")
        chains_found.append({"flops": order, "latches": latches})
        print(f"scan shift: chain {k}: {len(order)} flops, {latches} lockup latches, {order[0]} to {order[-1]}", flush=True)
    stray = scan_flops - visited
    if stray:
        fail(f"{len(stray)} scan flops are on no chain, such as {sorted(stray)[0]}")
    lengths = [len(chain["flops"]) for chain in chains_found]
    if max(lengths) - min(lengths) > 1:
        fail(f"chains are not balanced within one flop: {lengths}")
    return chains_found


def write_dut(netlist, top, path, clocks, resets):
    lines = [f"  {top} dut ("]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        if name in clocks:
            value = "clock"
        elif name in resets:
            value = "1'b1"
        elif name in ("scan_mode", "scan_en", "scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    Path(path).write_text("\n".join(lines) + "\n")


def shorten(netlist, chain, out_path):
    """Write a copy of the netlist in which one flop of the chain is bypassed."""
    flops = chain["flops"]
    position = len(flops) // 2
    skipped, taken = flops[position - 1], flops[position]
    start, end = netlist.spans[taken]
    body = netlist.text[start:end]
    source = netlist.text[slice(*netlist.spans[skipped])]
    old = re.search(r"\.SCD\s*\(([^()]*)\)", body)
    new = re.search(r"\.SCD\s*\(([^()]*)\)", source)
    if not old or not new:
        fail(f"can't find the scan inputs of {taken} and {skipped}")
    body = body[:old.start(1)] + new.group(1) + body[old.end(1):]
    Path(out_path).write_text(netlist.text[:start] + body + netlist.text[end:])
    return skipped


def write_monitor(netlist, path):
    """Name every SRAM's enables and clocks for the hold test, in the netlist's instance names."""
    names = sorted(name for name, cell in netlist.cells.items() if cell in SRAMS)
    if not names:
        fail("the netlist has no SRAM")
    enables, clocks = [], []
    for name in names:
        for pin in ("A_MEN", "A_BIST_MEN"):
            enables.append(f"dut.\\{name} .{pin}")
        for pin in ("A_CLK", "A_BIST_CLK"):
            clocks.append(f"dut.\\{name} .{pin}")
    lines = [f"// written by tests/scan_shift/scan_shift.py from the netlist: {len(names)} SRAMs",
             f"localparam int SRAMS = {len(names)};",
             "wire [2*SRAMS-1:0] sram_enable = {",
             ",\n".join(f"  {ref}" for ref in reversed(enables)),
             "};",
             "wire [2*SRAMS-1:0] sram_clock = {",
             ",\n".join(f"  {ref}" for ref in reversed(clocks)),
             "};"]
    Path(path).write_text("\n".join(lines) + "\n")
    return names


def simulate_hold(simulator, work, netlist_path, longest, chains, seed, timeout):
    """Run the hold test; return the log's text and whether it ran to its end."""
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = work / "hold.f"
    entries = [
        f"+incdir+{work}",
        f"+define+SCAN_CHAINS={chains}",
        "+define+FUNCTIONAL",
        str(work / "cells.v"),
        str(HERE / "clock_gates.v"),
        str(pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    entries += [str(pdk / "sg13g2_sram" / "verilog" / f"{sram}.v") for sram in SRAMS]
    entries += [str(netlist_path), str(HERE / "scan_hold_tb.sv")]
    files.write_text("\n".join(entries) + "\n")
    # give the step record's cells, which no reset clears, a random start as in silicon
    record_start = os.environ.get("SIM_RECORD_START", "")
    if "{seed}" not in record_start:
        fail("SIM_RECORD_START is not set; it gives the simulator's options for a random start of the step record's cells, with {seed}")
    command = simulator + ["-f", str(files), "--top", "scan_hold_tb"] + shlex.split(record_start.format(seed=seed)) \
        + [f"+longest={longest}", f"+seed={seed}"]
    print(f"scan shift: running hold: {' '.join(command[:2])} ...", flush=True)
    log = work / "hold.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"the hold simulation ran past {timeout} s")
    except FileNotFoundError:
        fail(f"the simulator {simulator[0]} is not installed")
    log.write_text(result.stdout)
    shown = 0
    for line in result.stdout.splitlines():
        if line.startswith("scan hold:") or "SCAN HOLD" in line:
            shown += 1
            if shown <= 40:
                print(f"  {line}", flush=True)
    ended = "SCAN HOLD PASS" in result.stdout or "SCAN HOLD FAIL" in result.stdout
    return result.returncode, ended, result.stdout, log


def simulate(simulator, work, netlist_path, lengths, chains, pattern, seed, label, timeout, activity=None):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = work / f"{label}.f"
    entries = [
        f"+incdir+{work}",
        f"+define+SCAN_CHAINS={chains}",
        "+define+FUNCTIONAL",
        str(work / "cells.v"),
        str(HERE / "clock_gates.v"),
        str(pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    entries += [str(pdk / "sg13g2_sram" / "verilog" / f"{sram}.v") for sram in SRAMS]
    entries += [str(netlist_path), str(HERE / "scan_shift_tb.sv")]
    files.write_text("\n".join(entries) + "\n")
    plusargs = [f"+length{k}={length}" for k, length in enumerate(lengths)]
    plusargs += [f"+pattern={pattern}", f"+seed={seed}"]
    if activity:
        plusargs.append(f"+activity={activity}")
    command = simulator + ["-f", str(files), "--top", "scan_shift_tb"] + plusargs
    print(f"scan shift: running {label}: {' '.join(command[:2])} ...", flush=True)
    log = work / f"{label}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"the {label} simulation ran past {timeout} s")
    except FileNotFoundError:
        fail(f"the simulator {simulator[0]} is not installed")
    log.write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(("chain ", "scan shift: activity")) or "SCAN SHIFT" in line:
            print(f"  {line}", flush=True)
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in result.stdout and "SCAN SHIFT FAIL" not in result.stdout
    return passed, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist of the block")
    parser.add_argument("--top", default="dpb")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--gate", default="u_scan_out.g_chain[{}].u_gate", help="output gate of chain k")
    parser.add_argument("--clocks", nargs="+", default=["clk", "apb_clk"])
    parser.add_argument("--resets", nargs="+", default=["rst_n", "apb_rst_n"])
    parser.add_argument("--pattern", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--liberty", default=None, help="Liberty that the cell models are made from")
    parser.add_argument("--activity", type=Path, help="VCD of the netlist's nets while every chain shifts random data")
    parser.add_argument("--hold", choices=["pass", "fail"],
                        help="also run the SRAM hold test through scan test, which must pass, or must fail on a "
                             "netlist that does not hold the SRAMs")
    parser.add_argument("--hold-only", action="store_true", help="trace the chains and run only the hold test")
    args = parser.parse_args()
    if args.hold_only and not args.hold:
        fail("--hold-only needs --hold")

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        fail("SIMULATOR is not set; it names the simulator command, which takes -f FILE --top TOP and plusargs")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # trace the chains
    print(f"scan shift: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, args.top)
    chains = trace_chains(netlist, args.chains, args.gate)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan shift: {sum(lengths)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}", flush=True)

    # make cell models from the Liberty
    liberty = args.liberty or str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    models = work / "cells.v"
    print(f"scan shift: making cell models from {liberty}", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not models.exists():
        fail(f"the cell models were not made: {result.stdout[-500:]}")
    write_dut(netlist, args.top, work / "scan_shift_dut.svh", args.clocks, args.resets)

    if args.hold:
        hold(args, simulator, work, netlist, lengths)
        if args.hold_only:
            return

    # shift through the stitched netlist
    activity = args.activity.resolve() if args.activity else None
    if activity:
        activity.parent.mkdir(parents=True, exist_ok=True)
        activity.unlink(missing_ok=True)
    passed, log = simulate(simulator, work, Path(args.netlist).resolve(), lengths, args.chains, args.pattern, args.seed,
                           "stitched", args.timeout, activity)
    if not passed:
        fail(f"the stitched netlist did not shift as traced (see {log})")
    if activity:
        if not activity.is_file() or activity.stat().st_size == 0:
            fail(f"the stitched run wrote no activity to {activity}")
        print(f"scan shift: activity of {args.pattern} shift cycles in {activity} ({activity.stat().st_size >> 20} MB)", flush=True)

    # Bypass one flop of a chain and expect the same lengths to fail.
    victim = args.chains // 2
    shortened = work / "shortened.v"
    skipped = shorten(netlist, chains[victim], shortened)
    print(f"scan shift: bypassing {skipped} on chain {victim}, which must fail", flush=True)
    passed, log = simulate(simulator, work, shortened, lengths, args.chains, args.pattern, args.seed, "shortened", args.timeout)
    if passed:
        fail(f"a chain one flop short passed (see {log})")

    print(f"scan shift: PASS, {len(chains)} chains shift after exactly their lengths, and a chain one flop short fails", flush=True)


def hold(args, simulator, work, netlist, lengths):
    """SRAM contents through scan test, and no SRAM enable at 1 in test mode."""
    names = write_monitor(netlist, work / "scan_hold_monitor.svh")
    print(f"scan shift: watching the enables of {len(names)} SRAMs", flush=True)
    code, ended, text, log = simulate_hold(simulator, work, Path(args.netlist).resolve(), max(lengths), args.chains,
                                           args.seed, args.timeout)
    if not ended:
        fail(f"the hold simulation stopped without a verdict, exit {code} (see {log})")
    if re.search(r"scan hold: error: time-out", text):
        fail(f"the hold simulation timed out (see {log})")
    passed = code == 0 and "SCAN HOLD PASS" in text and "SCAN HOLD FAIL" not in text
    summary = re.search(r"scan hold: (\d+) edges checked with scan_mode at 1, (\d+) with an SRAM enable not at 0, "
                        r"(\d+) with one at 1", text)
    compared = re.search(r"scan hold: (\d+) currents compared, (\d+) differ, (\d+) errors", text)
    if not summary or not compared:
        fail(f"the hold simulation gave no summary (see {log})")
    edges, bad_edges, ones = int(summary.group(1)), int(summary.group(2)), int(summary.group(3))
    currents, differ = int(compared.group(1)), int(compared.group(2))
    if args.hold == "pass":
        if not passed:
            fail(f"the SRAMs were not held through scan test (see {log})")
        print(f"scan shift: hold PASS, {currents} currents equal after test mode, no SRAM enable at 1 "
              f"at {edges} edges in test mode", flush=True)
    else:
        # A netlist without the hold must fail both ways, at the end of a complete run.
        if passed:
            fail(f"the hold test passed on a netlist that must fail it (see {log})")
        if ones == 0 or differ == 0:
            fail(f"the hold test failed, but not both ways: {ones} edges with an SRAM enable at 1, "
                 f"{differ} currents differ (see {log})")
        print(f"scan shift: hold FAILS as it must: {ones} of {edges} edges in test mode with an SRAM "
              f"enable at 1 ({bad_edges} not at 0), {differ} of {currents} currents differ after test mode", flush=True)


if __name__ == "__main__":
    main()
