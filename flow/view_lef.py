#!/usr/bin/env python3
# Supply pins of the abstract

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Give the abstract's supply pins the database's taps, and open the obstruction over them.")
parser.add_argument("abstract", help="LEF abstract as the router wrote it")
parser.add_argument("def_file", metavar="def", help="final DEF")
parser.add_argument("tech_lef", help="technology LEF, for the spacing of the tap layer")
parser.add_argument("output", help="LEF to write")
args = parser.parse_args()


def fail(message):
    sys.exit(f"view lef: {message}")


# read the supply taps of the DEF
text = Path(args.def_file).read_text()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
if not section:
    fail(f"{args.def_file} has no PINS")
taps = {}
for statement in section.group(1).split(";"):
    found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
    if not found or not re.search(r"USE\s+(POWER|GROUND)", found.group(2)):
        continue
    name, rest = found.group(1), found.group(2)
    use = re.search(r"USE\s+(POWER|GROUND)", rest).group(1)
    shapes = []
    for port in rest.split("+ PORT")[1:]:
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if not layer or not place:
            fail(f"can't read a port of {name} in {args.def_file}")
        if place.group(3) != "N":
            fail(f"{name} has a port in orientation {place.group(3)}, which this script does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(v) for v in layer.groups()[1:]]
        shapes.append((layer.group(1), ((x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units)))
    taps[name] = (use, shapes)
if not taps:
    fail(f"{args.def_file} has no supply pins")

# spacing of each tap layer
tech = Path(args.tech_lef).read_text()
spacing = {}
for layer in {shape[0] for _, shapes in taps.values() for shape in shapes}:
    block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}", tech, re.S | re.M)
    rule = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M) if block else None
    if not rule:
        fail(f"{args.tech_lef} gives no spacing for {layer}")
    spacing[layer] = float(rule.group(1))

lef = Path(args.abstract).read_text()
if not re.search(r"^\s*OBS\s*$", lef, re.M):
    fail(f"{args.abstract} has no obstructions")


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pin_block(name, use, shapes):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
    for layer, (x0, y0, x1, y1) in shapes:
        lines += ["    PORT", f"      LAYER {layer} ;", f"        RECT  {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;", "    END"]
    lines.append(f"  END {name}")
    return "\n".join(lines) + "\n"


# replace the supply pins that the abstract has, and add those it lacks
for name, (use, shapes) in taps.items():
    pattern = re.compile(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", re.S | re.M)
    before = pattern.search(lef)
    had = len(re.findall(r"^\s*PORT\b", before.group(0), re.M)) if before else 0
    if before:
        lef = pattern.sub(lambda _: pin_block(name, use, shapes), lef, count=1)
    else:
        lef = re.sub(r"^(  OBS\s*)$", lambda match: pin_block(name, use, shapes) + match.group(1), lef, count=1, flags=re.M)
    print(f"view lef: {name}, {had} ports in the abstract, {len(shapes)} taps from the DEF")


def subtract(box, hole):
    """Pieces of box outside hole."""
    x0, y0, x1, y1 = box
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [box]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    top, bottom = max(y0, k0), min(y1, k1)
    if h0 > x0:
        pieces.append((x0, top, h0, bottom))
    if h1 < x1:
        pieces.append((h1, top, x1, bottom))
    return pieces


# Open the obstruction of each tap layer at the taps, one spacing wider than each tap, so that the
# chip's vias land on the taps and no other wire of the chip crosses the block on that layer.
holes = {}
for _, shapes in taps.values():
    for layer, (x0, y0, x1, y1) in shapes:
        space = spacing[layer]
        holes.setdefault(layer, []).append((x0 - space, y0 - space, x1 + space, y1 + space))

obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*\n", lef, re.S | re.M)
layers = []
for line in obstruction.group(1).splitlines():
    found = re.match(r"\s*LAYER\s+(\S+)", line)
    if found:
        layers.append([found.group(1), []])
        continue
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if found and layers:
        layers[-1][1].append(tuple(float(v) for v in found.groups()))
    elif line.strip():
        fail(f"can't read the obstruction line '{line.strip()}'")
body = []
for layer, boxes in layers:
    for hole in holes.get(layer, []):
        boxes = [piece for box in boxes for piece in subtract(box, hole)]
    body.append(f"    LAYER {layer} ;")
    body += [f"     RECT  {' '.join(microns(v) for v in box)} ;" for box in boxes]
    print(f"view lef: obstruction on {layer}, {len(boxes)} rectangles")
lef = lef[:obstruction.start(1)] + "\n".join(body) + "\n" + lef[obstruction.end(1):]

lef = re.sub(r"\A((?:#.*\n)*)", lambda match: match.group(1) + "# supply pins and tap openings by flow/view_lef.py\n", lef, count=1)
Path(args.output).write_text(lef)
print(f"view lef: {args.output}")
