#!/usr/bin/env python3
"""Clock gating coverage of a netlist"""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BRACE = re.compile(r"[{}]")
SPARE = "tied off (spare)"


def fail(message):
    print(f"gating: FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def blocks(text, keyword):
    """Yield (name, body) for every 'keyword (name) { ... }' group at any depth."""
    for found in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\"\)]*?)\"?\s*\)\s*\{{", text):
        depth = 1
        position = found.end()
        while depth:
            brace = BRACE.search(text, position)
            if not brace:
                break
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield found.group(1), text[found.end():position - 1]


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.clock_pin = None
        self.kind = "logic"
        for group in ("pin", "bus"):
            for pin, pin_body in blocks(body, group):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "output":
                    self.outputs.add(pin)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        self.functions[pin] = function.group(1).replace(" ", "")
                elif direction in ("input", "inout"):
                    self.inputs.add(pin)
                if group == "pin" and re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body):
                    self.clock_pin = pin
        if "clock_gating_integrated_cell" in body:
            self.kind = "gate"
            return
        for kind, key in (("flop", "clocked_on"), ("latch", "enable")):
            for _, group_body in blocks(body, "ff" if kind == "flop" else "latch"):
                expression = re.search(rf"{key}\s*:\s*\"([^\"]*)\"", group_body)
                if expression:
                    self.kind = kind
                    self.clock_pin = re.search(r"[A-Za-z_]\w*", expression.group(1)).group()
        if self.kind == "logic" and len(self.inputs) == 1 and len(self.outputs) == 1:
            (source,) = self.inputs
            (sink,) = self.outputs
            function = self.functions.get(sink, "")
            if function == source:
                self.kind = "buffer"
            elif function in (f"!{source}", f"{source}'", f"(!{source})"):
                self.kind = "inverter"
        self.input_pin = next(iter(self.inputs)) if self.inputs else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in blocks(text, "cell"):
            cells[name] = Cell(name, body)
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)
    ports = set()
    for names in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[[^\]]*\])?\s*([^;]*);", body, re.M):
        ports.update(plain(name) for name in names.split(","))
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(body):
        cell, name, pins = found.group(1), plain(found.group(2)), found.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net:
                connections[pin] = plain(net)
        instances[name] = (cell, connections)
    aliases = {plain(target): plain(source)
               for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M)}
    return ports, instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dpb")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "apb_clk"])
    parser.add_argument("--root-gates", default="u_clock_root.u_gate_*")
    parser.add_argument("--spares", default="spare_*", help="spare cells, whose flip-flops may have their clock tied off")
    parser.add_argument("--target", type=float, default=90.0, help="share of flip-flops behind a gate, percent")
    parser.add_argument("--report", help="file for the per-gate fan-out")
    parser.add_argument("--write-bypassed", metavar="FILE", help="write a copy of the netlist with every gate a buffer, and stop")
    args = parser.parse_args()

    # Plant a netlist with every gate replaced by a buffer from CLK to GCLK, which must fail.
    if args.write_bypassed:
        text = Path(args.netlist).read_text()
        gate = re.compile(r"sg13g2_slgcp_1(\s+(?:\\\S+\s|\S+)\s*)\((.*?)\);", re.S)

        def bypass(found):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", found.group(2)))
            return f"sg13g2_buf_1{found.group(1)}(.A({pins['CLK']}), .X({pins['GCLK']}));"

        text, count = gate.subn(bypass, text)
        Path(args.write_bypassed).write_text(text)
        print(f"gating: wrote {args.write_bypassed} with {count} gates bypassed", flush=True)
        sys.exit(0 if count else 1)

    print(f"gating: reading {len(args.liberty)} Liberty files", flush=True)
    cells = read_liberty(args.liberty)
    print(f"gating: reading {args.netlist}", flush=True)
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    missing_clocks = [clock for clock in args.clocks if clock not in ports]
    if missing_clocks:
        fail(f"no clock port {missing_clocks[0]} on {args.top}")

    # map each net to its driver
    drivers = {}
    unknown = Counter()
    for name, (cell_name, connections) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            unknown[cell_name] += 1
            continue
        for pin, net in connections.items():
            if pin in cell.outputs:
                drivers[net] = (name, pin)
    fillers = [name for name in unknown if re.match(r"sg13g2_(fill|decap)", name)]
    for name in fillers:
        del unknown[name]
    if unknown:
        fail(f"cells that the Liberty does not describe: {dict(unknown)}")

    # Walk each clock pin back to a port, through buffers, inverters and gates.
    def trace(net):
        gates = []
        seen = set()
        while True:
            net = aliases.get(net, net)
            if net in seen:
                return "loop", gates
            seen.add(net)
            if net in ports:
                return net, gates
            driver = drivers.get(net)
            if driver is None:
                return f"undriven net {net}", gates
            name, _ = driver
            cell_name, connections = instances[name]
            cell = cells[cell_name]
            if cell.kind in ("buffer", "inverter"):
                net = connections.get(cell.input_pin, "")
            elif cell.kind == "gate":
                gates.append(name)
                net = connections.get(cell.clock_pin, "")
            else:
                return f"{cell_name} {name}", gates

    registers = {}
    gate_paths = {}
    for name, (cell_name, connections) in instances.items():
        cell = cells.get(cell_name)
        if cell is None or cell.kind not in ("flop", "latch", "gate"):
            continue
        clock_net = connections.get(cell.clock_pin)
        if clock_net is None:
            fail(f"{name} ({cell_name}) has no net on its clock pin {cell.clock_pin}")
        root, gates = trace(clock_net)
        if fnmatch.fnmatchcase(name, args.spares) and re.match(r"sg13g2_tie(lo|hi) ", root):
            root = SPARE
        if cell.kind == "gate":
            gate_paths[name] = (root, gates)
        else:
            registers[name] = (cell.kind, root, gates)
    if not registers:
        fail("no flip-flops or latches in the netlist")

    # count registers by clock and by depth of gating
    by_root = Counter(root for _, root, _ in registers.values())
    depth = Counter(len(gates) for _, _, gates in registers.values())
    gated = sum(1 for _, _, gates in registers.values() if gates)
    flops = sum(1 for kind, _, _ in registers.values() if kind == "flop")
    latches = len(registers) - flops
    print(f"gating: {flops} flip-flops and {latches} latches, {len(gate_paths)} clock gates", flush=True)
    for root, count in sorted(by_root.items()):
        print(f"gating: {count:6d} registers clocked from {root}", flush=True)
    for level, count in sorted(depth.items()):
        print(f"gating: {count:6d} registers behind {level} gate{'s' if level != 1 else ''}", flush=True)
    foreign = [root for root in by_root if root not in args.clocks and root != SPARE]
    spares = sorted(name for name, (_, root, _) in registers.items() if root == SPARE)
    if spares:
        print(f"gating: {len(spares)} spare flip-flops with their clock tied off count as ungated: "
              f"{', '.join(spares[:4])}{' and more' if len(spares) > 4 else ''}", flush=True)

    # fan-out of the root gates
    roots = sorted(name for name, (root, gates) in gate_paths.items() if root in args.clocks and not gates)
    named_roots = sorted(name for name in gate_paths if fnmatch.fnmatchcase(name, args.root_gates + "*"))
    under_gate = defaultdict(lambda: [0, 0])
    for name, (root, gates) in gate_paths.items():
        if gates:
            under_gate[gates[-1]][0] += 1
    for kind, root, gates in registers.values():
        if gates:
            under_gate[gates[-1]][1] += 1
    lines = [f"{'gate at the top of a clock':48s} {'clock':8s} {'gates':>6s} {'registers':>10s}"]
    for name in sorted(roots, key=lambda name: (name not in named_roots, name)):
        leaf_gates, behind = under_gate[name]
        lines.append(f"{name:48s} {gate_paths[name][0]:8s} {leaf_gates:6d} {behind:10d}")
    for line in lines[:len(named_roots) + 1]:
        print(f"gating: {line}", flush=True)
    others = [name for name in roots if name not in named_roots]
    if others:
        print(f"gating: {len(others)} more gates take their clock straight from a port, over "
              f"{sum(under_gate[name][1] for name in others)} registers", flush=True)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        spare_lines = [f"spare flip-flop, clock tied off: {name}" for name in spares]
        Path(args.report).write_text("\n".join(lines + spare_lines) + "\n")
        print(f"gating: every gate at the top of a clock is listed in {args.report}", flush=True)
    beneath_roots = sum(1 for _, _, gates in registers.values() if gates and gates[-1] in named_roots)
    print(f"gating: {beneath_roots} registers ({100.0 * beneath_roots / len(registers):.1f}%) are behind "
          f"one of the gates {args.root_gates}", flush=True)

    # judge the targets
    failed = False
    share = 100.0 * gated / len(registers)
    verdict = "PASS" if share >= args.target else "FAIL"
    failed |= verdict == "FAIL"
    print(f"gating: {verdict}: {gated} of {len(registers)} registers ({share:.1f}%) are behind a clock gate, "
          f"target at least {args.target:.0f}%", flush=True)
    if not named_roots:
        print(f"gating: FAIL: no gate matches {args.root_gates}", flush=True)
        failed = True
    else:
        stray = [name for name in named_roots if name not in roots]
        verdict = "FAIL" if stray else "PASS"
        failed |= bool(stray)
        print(f"gating: {verdict}: {len(named_roots) - len(stray)} of {len(named_roots)} gates {args.root_gates} "
              f"take their clock straight from a clock port{'; not ' + stray[0] if stray else ''}", flush=True)
    if foreign:
        print(f"gating: FAIL: registers clocked from other than {' or '.join(args.clocks)}: {foreign[0]}", flush=True)
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
