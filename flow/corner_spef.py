#!/usr/bin/env python3
# Corner parasitics

import argparse
import sys
import time

parser = argparse.ArgumentParser(description="Write a corner's SPEF from the nominal extraction, with every capacitance scaled.")
parser.add_argument("spef", help="nominal SPEF of the final layout")
parser.add_argument("factor", type=float, help="factor on every ground and coupling capacitance")
parser.add_argument("output", help="SPEF to write")
args = parser.parse_args()

start = time.time()
nets = 0
in_caps = False
with open(args.spef) as source, open(args.output, "w") as target:
    for line in source:
        if line.startswith("*"):
            word = line.split(None, 1)[0]
            if word == "*D_NET":
                fields = line.split()
                fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            elif word == "*DESIGN_FLOW":
                target.write(line)
                line = f"// capacitance x {args.factor} of {args.spef}, by corner_spef.py\n"
            in_caps = word == "*CAP"
        elif in_caps:
            fields = line.split()
            if len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
        target.write(line)

if nets == 0:
    sys.exit(f"corner spef: no net in {args.spef}")
print(f"corner spef: {args.output}, {nets} nets, capacitance x {args.factor}, {time.time() - start:.0f} s")
