#!/usr/bin/env python3
"""Netlist copy with one SRAM enable not held in test mode, or with the step record clocked in scan shift"""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import OUTPUT_PINS, SRAMS, Netlist

PASSING = re.compile(r"sg13g2_(buf|dlygate)")
INVERTING = re.compile(r"sg13g2_inv_")


def fail(message):
    print(f"hold fault: FAIL: {message}", flush=True)
    sys.exit(1)


def source(netlist, net):
    """Follow a net back through buffers and inverters; return the net it starts from and the inversions."""
    inverted = False
    while net in netlist.drivers:
        inst, pin = netlist.drivers[net]
        cell = netlist.cells[inst]
        if PASSING.match(cell):
            net = netlist.pins.get((inst, "A"), "")
        elif INVERTING.match(cell):
            net = netlist.pins.get((inst, "A"), "")
            inverted = not inverted
        else:
            break
    return net, inverted


def plant_record(netlist, args):
    """Open the step record's gate while scan_en is 1, as for every other gate."""
    gate = args.record_gate
    if not netlist.cells.get(gate, "").startswith("sg13g2_slgcp"):
        fail(f"{gate} is not a clock gate of the netlist")
    start, end = netlist.spans[gate]
    body = netlist.text[start:end]
    connection = re.search(r"\.SCE\s*\(\s*[^()]*?\s*\)", body)
    if not connection:
        fail(f"can't find pin SCE of {gate}")
    was = netlist.pins.get((gate, "SCE"), "")
    if was == "scan_en":
        fail(f"{gate} SCE is on scan_en already")
    body = body[:connection.start()] + ".SCE(scan_en)" + body[connection.end():]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(netlist.text[:start] + body + netlist.text[end:])
    print(f"hold fault: {gate} SCE was {was}, now scan_en; the step record takes data in scan shift", flush=True)
    print(f"hold fault: wrote {out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the block")
    parser.add_argument("out", help="netlist copy to write")
    parser.add_argument("--top", default="dpb")
    parser.add_argument("--sram", default="u_coef_store.g_sram[2].u_sram.u_macro")
    parser.add_argument("--pin", default="A_MEN", choices=["A_MEN", "A_BIST_MEN"])
    parser.add_argument("--port", default="scan_mode")
    parser.add_argument("--record-gate", help="instead, put this clock gate's test enable on scan_en")
    args = parser.parse_args()

    print(f"hold fault: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, args.top)
    if args.record_gate:
        plant_record(netlist, args)
        return
    if netlist.cells.get(args.sram) not in SRAMS:
        fail(f"{args.sram} is not an SRAM of the netlist")
    enable = netlist.pins.get((args.sram, args.pin))
    if not enable:
        fail(f"{args.sram} has no {args.pin} net")

    # find the gate that holds the enable
    net, _ = source(netlist, enable)
    if net not in netlist.drivers:
        fail(f"{args.sram} {args.pin} is driven by no gate")
    gate, _ = netlist.drivers[net]
    held = []
    for (inst, pin), input_net in netlist.pins.items():
        if inst != gate or pin in OUTPUT_PINS:
            continue
        start, inverted = source(netlist, input_net)
        if start == args.port:
            held.append((pin, input_net, inverted))
    if len(held) != 1:
        fail(f"gate {gate} ({netlist.cells[gate]}) before {args.sram} {args.pin} has {len(held)} inputs from {args.port}")
    pin, input_net, inverted = held[0]

    # Tie that input to the value it has with the port at 0, so the gate passes the core's enable in test mode too.
    value = "1'b1" if inverted else "1'b0"
    start, end = netlist.spans[gate]
    body = netlist.text[start:end]
    connection = re.search(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", body)
    if not connection:
        fail(f"can't find pin {pin} of {gate}")
    body = body[:connection.start()] + f".{pin}({value})" + body[connection.end():]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(netlist.text[:start] + body + netlist.text[end:])
    print(f"hold fault: {gate} ({netlist.cells[gate]}) pin {pin} was {input_net} from {args.port}, now {value}; "
          f"{args.sram} {args.pin} follows the core in test mode", flush=True)
    print(f"hold fault: wrote {out}", flush=True)


if __name__ == "__main__":
    main()
