#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import contextlib
import copy
import io
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
EAST_PORTS = ["clk", "rst_n", "step_strobe", "link_*"]
WEST_PORTS = ["apb_*", "scan_*"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER_NAME = re.compile(r"g_lane\[(\d+)\]\.u_lane\.u_buf_([ab])\.")
COEF_NAME = re.compile(r"u_coef_store\.g_sram\[(\d+)\]\.")
GATE_NAME = "u_scan_out.g_chain[{}].u_gate"

# A grid point that fell on a macro moved within its cell, so a free point beside the macro may lie
# a fifth beyond SPARE_REACH from every grid cluster.
REACH_ALLOWANCE = 1.2


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def read_settings(path):
    """Ask make for the flow's settings, so that every expansion is make's own."""
    names = ["CORE_UTILIZATION", "DIE_ASPECT", "CORE_MARGIN", "CHANNEL_MIN", "MACRO_HALO_X", "MACRO_HALO_Y",
             "EAST_PINS", "WEST_PINS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CELL_LEF", "MACRO_LEFS",
             "LANE_BUFFER_MACRO", "COEF_MACRO", "SPARE_REACH"]
    command = ["make", "-s", "-f", path, "--eval", "print-%: ; @echo '$*=$($*)'"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f"floorplan check: can't read {path}: {result.stdout.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        sys.exit(f"floorplan check: {path} sets no {', '.join(missing)}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1).strip() if kind else ""
    return sizes, classes


class Design:
    """What the checks need of a DEF: outline, rows, components, pins and nets."""

    def __init__(self, path, sizes, classes):
        text = Path(path).read_text()
        units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(die)

        # core from the rows, each a row height above the last
        rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units) for x, y, count, step in re.findall(
            r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M)]
        heights = sorted({row[1] for row in rows})
        if len(heights) < 2:
            sys.exit(f"floorplan check: {path} has too few rows")
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.core = (min(row[0] for row in rows), heights[0],
                     max(row[0] + row[2] for row in rows), heights[-1] + row_height)

        # components
        self.components = {}
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        for statement in section.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not found:
                continue
            name, master, rest = plain(found.group(1)), found.group(2), found.group(3)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            if master not in sizes:
                sys.exit(f"floorplan check: no LEF size for {master} of {name}")
            width, height = sizes[master]
            entry = {"master": master, "class": classes.get(master, ""), "placed": bool(place)}
            if place:
                x, y, orient = int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                entry.update(box=(x, y, x + width, y + height), orient=orient)
            self.components[name] = entry

        # pins
        self.pins = {}
        self.inputs = set()
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
        for statement in section.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not found:
                continue
            name, rest = plain(found.group(1)), found.group(2)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if re.search(r"USE\s+(POWER|GROUND)", rest):
                continue
            self.pins[name] = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
            if re.search(r"DIRECTION\s+INPUT", rest):
                self.inputs.add(name)

        # nets and the layers of their wires
        self.loads = defaultdict(list)
        self.drivers = {}
        self.pin_net = {}
        self.wire_layers = defaultdict(set)
        section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
        for statement in (section.group(1).split(";") if section else []):
            found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not found:
                continue
            net, rest = plain(found.group(1)), found.group(2)
            head, _, wiring = rest.partition("+")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                inst, pin = plain(inst), plain(pin)
                if inst == "PIN":
                    key = ("PIN", pin)
                    if pin in self.inputs:
                        self.drivers[net] = key
                    else:
                        self.loads[net].append(key)
                    self.pin_net[key] = net
                    continue
                self.pin_net[(inst, pin)] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wiring):
                self.wire_layers[layer].add(net)


def overlap(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def close(a, b, tolerance=1.0):
    return abs(a - b) <= tolerance


# checks

def check_settings(design, settings):
    failures = []
    if float(settings["CORE_UTILIZATION"]) != 62:
        failures.append(f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, not 62")
    if float(settings["DIE_ASPECT"]) != 1.5:
        failures.append(f"DIE_ASPECT is {settings['DIE_ASPECT']}, not 1.5")
    if sorted(settings["EAST_PINS"].split()) != sorted(EAST_PORTS):
        failures.append(f"EAST_PINS is {settings['EAST_PINS']}")
    if sorted(settings["WEST_PINS"].split()) != sorted(WEST_PORTS):
        failures.append(f"WEST_PINS is {settings['WEST_PINS']}")
    return failures


def check_layers(design, settings):
    failures = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings[name] not in SIGNAL_LAYERS:
            failures.append(f"{name} is {settings[name]}, outside Metal1 to Metal5")
    for layer, nets in design.wire_layers.items():
        if layer not in SIGNAL_LAYERS and not layer.startswith("Via") and layer not in ("VIRTUAL", "RECT", "MASK"):
            failures.append(f"{len(nets)} signal nets are routed on {layer}, such as {sorted(nets)[0]}")
    used = sorted(layer for layer in design.wire_layers if layer in SIGNAL_LAYERS)
    print(f"  routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, signal wires on {', '.join(used) or 'none yet'}")
    return failures


def check_outline(design, settings):
    failures = []
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    if abs(aspect - 1.5) > 0.015:
        failures.append(f"die aspect is {aspect:.3f}, not 1.5 within 1%")
    margin = float(settings["CORE_MARGIN"])
    inset = [design.core[0] - x0, design.core[1] - y0, x1 - design.core[2], y1 - design.core[3]]
    if any(abs(value - margin) > 1.0 for value in inset):
        failures.append(f"core inset {', '.join(f'{v:.2f}' for v in inset)} um, not {margin} um")
    print(f"  die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}, core inset {min(inset):.2f} to {max(inset):.2f} um")
    return failures


def placed_area(design):
    core = design.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for entry in design.components.values():
        if entry["class"].startswith("CORE SPACER") or not entry["placed"]:
            continue
        box = entry["box"]
        area += (box[2] - box[0]) * (box[3] - box[1])
    return area, core_area


def check_utilization(design, settings, tolerance):
    area, core_area = placed_area(design)
    utilization = 100.0 * area / core_area
    print(f"  utilization {utilization:.1f}% ({area / 1e6:.3f} of {core_area / 1e6:.3f} mm2), target 62% within {tolerance} points")
    if abs(utilization - 62.0) > tolerance:
        return [f"utilization {utilization:.1f}% is not within {tolerance} points of 62%"]
    return []


def lane_buffers(design, settings):
    buffers = {}
    for name, entry in design.components.items():
        if entry["master"] == settings["LANE_BUFFER_MACRO"]:
            found = BUFFER_NAME.search(name)
            if not found:
                return None, f"lane buffer {name} has no lane and side in its name"
            buffers[(int(found.group(1)), found.group(2))] = (name, entry)
    return buffers, None


def band(design, settings):
    """The centre band: between the north and south inner strips."""
    buffers, _ = lane_buffers(design, settings)
    north = [entry["box"][1] for (lane, side), (_, entry) in buffers.items() if side == "b" and lane < 4]
    south = [entry["box"][3] for (lane, side), (_, entry) in buffers.items() if side == "b" and lane >= 4]
    return (max(south), min(north)) if north and south else None


def check_macros(design, settings):
    failures = []
    buffers, problem = lane_buffers(design, settings)
    if problem:
        return [problem]
    lanes = sorted({lane for lane, _ in buffers})
    if len(buffers) != 2 * len(lanes) or lanes != list(range(len(lanes))):
        return [f"lane buffers {sorted(buffers)} are not an A and a B buffer for each lane from 0"]
    x0, y0, x1, y1 = design.core
    half = (len(lanes) + 1) // 2

    # Place A buffers on the outer edges with pins facing their lane row, and B
    # buffers on the inner strips facing the other way.
    for (lane, side), (name, entry) in sorted(buffers.items()):
        box, orient = entry["box"], entry["orient"]
        north = lane < half
        wanted = {("a", True): "N", ("b", True): "FS", ("a", False): "FS", ("b", False): "N"}[(side, north)]
        if orient != wanted:
            failures.append(f"{name} is {orient}, not {wanted}")
        if side == "a" and north and not close(box[3], y1):
            failures.append(f"{name} is not on the north edge of the core")
        if side == "a" and not north and not close(box[1], y0):
            failures.append(f"{name} is not on the south edge of the core")
        column = lane % half
        if column == 0 and not close(box[0], x0):
            failures.append(f"{name} is not flush with the west edge of the core")
        if column == half - 1 and not close(box[2], x1):
            failures.append(f"{name} is not flush with the east edge of the core")
    for lane in lanes:
        a, b = buffers[(lane, "a")][1]["box"], buffers[(lane, "b")][1]["box"]
        if lane < half and not a[1] > b[3]:
            failures.append(f"lane {lane}: buffer B is not south of buffer A")
        if lane >= half and not a[3] < b[1]:
            failures.append(f"lane {lane}: buffer B is not north of buffer A")

    # channels between the buffers of each strip
    channel_min = float(settings["CHANNEL_MIN"])
    for side in "ab":
        for lanes_of_half in (range(0, half), range(half, len(lanes))):
            boxes = sorted(buffers[(lane, side)][1]["box"] for lane in lanes_of_half)
            for left, right in zip(boxes, boxes[1:]):
                if right[0] - left[2] < channel_min:
                    failures.append(f"a channel of {right[0] - left[2]:.1f} um in the {side.upper()} strip, under {channel_min} um")

    # coefficient SRAMs in the centre band
    span = band(design, settings)
    coefs = [(name, entry) for name, entry in design.components.items() if entry["master"] == settings["COEF_MACRO"]]
    if len(coefs) != 5:
        failures.append(f"{len(coefs)} coefficient SRAMs, not 5")
    for name, entry in coefs:
        if not COEF_NAME.search(name):
            failures.append(f"coefficient SRAM {name} has no index in its name")
        if span and not (entry["box"][1] >= span[0] - 1 and entry["box"][3] <= span[1] + 1):
            failures.append(f"{name} is outside the centre band")

    # every macro inside the core, apart from the others
    macros = [(name, entry) for name, entry in design.components.items() if entry["class"].startswith("BLOCK")]
    for index, (name, entry) in enumerate(macros):
        box = entry["box"]
        if box[0] < x0 - 0.01 or box[1] < y0 - 0.01 or box[2] > x1 + 0.01 or box[3] > y1 + 0.01:
            failures.append(f"{name} lies outside the core")
        for other, other_entry in macros[index + 1:]:
            if overlap(box, other_entry["box"]):
                failures.append(f"{name} overlaps {other}")
    print(f"  {len(buffers)} lane buffers, {len(coefs)} coefficient SRAMs")
    return failures


def check_keepouts(design, settings):
    halo_x, halo_y = float(settings["MACRO_HALO_X"]), float(settings["MACRO_HALO_Y"])
    zones = []
    for name, entry in design.components.items():
        if entry["class"].startswith("BLOCK"):
            box = entry["box"]
            zones.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    failures = []
    for name, entry in design.components.items():
        if entry["class"].startswith("BLOCK") or not entry["placed"]:
            continue
        for macro, zone in zones:
            if overlap(entry["box"], zone):
                failures.append(f"{name} lies within {halo_x} x {halo_y} um of {macro}")
                break
    return failures[:10] + ([f"and {len(failures) - 10} more"] if len(failures) > 10 else [])


def check_pins(design, settings):
    failures = []
    x0, _, x1, _ = design.die
    span = band(design, settings)
    for port, place in sorted(design.pins.items()):
        east, west = matches(port, EAST_PORTS), matches(port, WEST_PORTS)
        if east == west:
            failures.append(f"{port} belongs to neither side or to both")
            continue
        if place is None:
            failures.append(f"{port} is not placed")
            continue
        x, y = place
        if east and not close(x, x1, 2.0):
            failures.append(f"{port} is at x = {x:.2f}, not on the east edge")
        if west and not close(x, x0, 2.0):
            failures.append(f"{port} is at x = {x:.2f}, not on the west edge")
        if span and not span[0] <= y <= span[1]:
            failures.append(f"{port} at y = {y:.2f} lies outside the centre band")
    print(f"  {len(design.pins)} pins")
    return failures


def cluster_centres(design):
    """Middle of each cluster of placed spare cells, keyed by cluster (g for grid, s for SRAM)."""
    clusters = defaultdict(list)
    for name, entry in design.components.items():
        if name.startswith("spare_") and entry["placed"]:
            box = entry["box"]
            clusters[re.match(r"spare_([gs][0-9_]*?)_(tie)?\d+$", name).group(1)].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return {key: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for key, points in clusters.items()}


def farthest_free_point(design, settings, grid):
    """The point of the rows outside every macro's halo that lies farthest from a grid cluster, along
    x plus along y, on a 10 um raster, and its distance."""
    halo_x, halo_y = float(settings["MACRO_HALO_X"]), float(settings["MACRO_HALO_Y"])
    macros = [entry["box"] for entry in design.components.values() if entry["class"].startswith("BLOCK")]
    x0, y0, x1, y1 = design.core
    farthest, where = 0.0, None
    step = 10.0
    y = y0 + step / 2
    while y < y1 and grid:
        x = x0 + step / 2
        while x < x1:
            if not any(b[0] - halo_x <= x <= b[2] + halo_x and b[1] - halo_y <= y <= b[3] + halo_y for b in macros):
                distance = min(abs(x - gx) + abs(y - gy) for gx, gy in grid)
                if distance > farthest:
                    farthest, where = distance, (x, y)
            x += step
        y += step
    return farthest, where


def check_spares(design, settings):
    """Spare cells: their share, a grid cluster near every free point of the rows, a cluster beside
    each SRAM's enable pins, and a few dozen flip-flops outside the SRAM clusters."""
    failures = []
    cells = [entry for entry in design.components.values()
             if entry["placed"] and not entry["class"].startswith(("BLOCK", "CORE SPACER"))]
    spares = {name: entry for name, entry in design.components.items() if name.startswith("spare_")}
    share = 100.0 * len(spares) / max(1, len(cells))
    if not 1.0 <= share <= 2.0:
        failures.append(f"{len(spares)} spare cells are {share:.2f}% of the placed cells, outside 1 to 2%")
    failures += [f"{name} is not placed" for name, entry in spares.items() if not entry["placed"]]
    centres = cluster_centres(design)
    grid = [centre for key, centre in centres.items() if key.startswith("g")]

    # farthest free point of the core from a grid cluster
    reach = float(settings["SPARE_REACH"])
    limit = REACH_ALLOWANCE * reach
    bar = f"{limit:.0f} um ({REACH_ALLOWANCE:g} times the {reach:.0f} um reach)"
    farthest, where = farthest_free_point(design, settings, grid)
    if not grid:
        failures.append("no grid clusters")
    elif farthest > limit:
        failures.append(f"the point {where[0]:.0f}, {where[1]:.0f} lies {farthest:.1f} um from the nearest grid cluster, "
                        f"over the limit of {bar}")

    # one SRAM cluster beside each SRAM's enable pins, which face the rows
    sram = [centre for key, centre in centres.items() if key.startswith("s")]
    for name, entry in design.components.items():
        if not entry["class"].startswith("BLOCK"):
            continue
        box = entry["box"]
        distances = [abs(x - (box[0] + box[2]) / 2) + min(abs(y - box[1]), abs(y - box[3])) for x, y in sram]
        if not distances or min(distances) > 60.0:
            failures.append(f"no SRAM cluster within 60 um of the middle of {name}'s pin edge")

    flops = sorted(name for name, entry in spares.items() if entry["master"].startswith("sg13g2_dfrbp"))
    if len(flops) > 40:
        failures.append(f"{len(flops)} spare flip-flops, more than 40")
    if any(name.startswith("spare_s") for name in flops):
        failures.append("a spare flip-flop stands in an SRAM cluster")
    print(f"  {len(spares)} spare cells ({share:.2f}% of {len(cells)} placed cells) in {len(grid)} grid and {len(sram)} SRAM "
          f"clusters, {len(flops)} flip-flops, farthest free point {farthest:.1f} um from a grid cluster, limit {bar}")
    return failures


# scan chains

def follow(design, net, wanted):
    """The pins that wanted() accepts on a net and behind its buffers, with the inversions on the way."""
    found, todo, seen = [], [(net, False)], set()
    while todo:
        net, inverted = todo.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for inst, pin in design.loads.get(net, []):
            if inst == "PIN":
                found.append((inst, pin, inverted))
                continue
            master = design.components[inst]["master"]
            if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                todo.append((design.pin_net.get((inst, "X")), inverted))
            elif master.startswith("sg13g2_inv_") and pin == "A":
                todo.append((design.pin_net.get((inst, "Y")), not inverted))
            elif wanted(inst, pin):
                found.append((inst, pin, inverted))
    return found


def clock_port(design, inst, cache):
    net = design.pin_net.get((inst, "CLK") if "dllrq" not in design.components[inst]["master"] else (inst, "GATE_N"))
    path = []
    while net is not None:
        if net in cache:
            break
        path.append(net)
        driver = design.drivers.get(net)
        if driver is None:
            cache[net] = None
            break
        if driver[0] == "PIN":
            cache[net] = driver[1]
            break
        master = design.components[driver[0]]["master"]
        pin = "CLK" if "lgcp" in master else "A"
        net = design.pin_net.get((driver[0], pin))
    port = cache.get(net) if net is not None else None
    for step in path:
        cache[step] = port
    return port


def trace_chains(design, chains=8):
    failures = []
    flops = {name for name, entry in design.components.items() if entry["master"].startswith("sg13g2_sdf")}
    gates = {GATE_NAME.format(k): k for k in range(chains)}
    missing = [name for name in gates if name not in design.components]
    if missing:
        return [f"no output gate {missing[0]}"], []

    def chain_pin(inst, pin):
        master = design.components[inst]["master"]
        return (master.startswith("sg13g2_sdf") and pin == "SCD") or (master.startswith("sg13g2_dllrq") and pin == "D") \
            or (inst in gates and pin == "B")

    cache = {}
    found_chains = []
    visited = set()
    for k in range(chains):
        net = design.pin_net.get(("PIN", f"scan_in[{k}]"))
        order = []
        while True:
            sinks = [sink for sink in follow(design, net, chain_pin) if sink[0] != "PIN"]
            if len(sinks) != 1:
                failures.append(f"chain {k} forks or stops after {order[-1] if order else f'scan_in[{k}]'}")
                break
            inst = sinks[0][0]
            if inst in gates:
                if gates[inst] != k:
                    failures.append(f"chain {k} ends at the gate of scan_out[{gates[inst]}]")
                break
            if inst in visited:
                failures.append(f"chain {k} meets {inst} twice")
                break
            visited.add(inst)
            order.append(inst)
            net = design.pin_net.get((inst, "Q"))
        found_chains.append(order)

        # Every change of clock along the chain passes a lockup latch clocked by the
        # clock that it leaves.
        previous = None
        latch = None
        for inst in order:
            if design.components[inst]["master"].startswith("sg13g2_dllrq"):
                latch = inst
                continue
            if previous is not None:
                here, there = clock_port(design, previous, cache), clock_port(design, inst, cache)
                if here != there and (latch is None or clock_port(design, latch, cache) != here):
                    failures.append(f"chain {k} passes from {here} to {there} at {inst} without a lockup latch")
            previous, latch = inst, None

        # A synchronizer's first stage feeds nothing but its second stage, so no
        # chain may end on a flop whose output reaches a single flop's data input.
        flops_only = [inst for inst in order if inst in flops]
        if flops_only:
            last = flops_only[-1]
            loads = [load for load in follow(design, design.pin_net.get((last, "Q")), lambda inst, pin: True)
                     if load[0] not in gates and load[0] != last]
            if len(loads) == 1 and loads[0][0] in flops and loads[0][1] == "D":
                failures.append(f"chain {k} ends on {last}, which feeds only {loads[0][0]}, as a synchronizer's first stage does")

    lengths = [len([inst for inst in order if inst in flops]) for order in found_chains]
    stray = flops - visited
    if stray:
        failures.append(f"{len(stray)} scan flops are on no chain, such as {sorted(stray)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {lengths} differ by more than one flop")
    return failures, lengths


def check_chains(design, settings):
    failures, lengths = trace_chains(design)
    if lengths:
        print(f"  chains of {', '.join(map(str, lengths))} flops")
    return failures


CHECKS = [
    ("settings", check_settings),
    ("layers", check_layers),
    ("outline", check_outline),
    ("utilization", check_utilization),
    ("macros", check_macros),
    ("keepouts", check_keepouts),
    ("pins", check_pins),
    ("chains", check_chains),
    ("spares", check_spares),
]


def run_checks(design, settings, tolerance, quiet=False):
    """Failures of each check that fails, keyed by check."""
    failed = {}
    for name, check in CHECKS:
        if not quiet:
            print(f"floorplan check: {name}", flush=True)
        failures = check(design, settings, tolerance) if name == "utilization" else check(design, settings)
        for failure in failures:
            if not quiet:
                print(f"  FAIL {failure}")
        if failures:
            failed[name] = failures
        elif not quiet:
            print("  PASS")
    return failed


# bad inputs

def mutations(design, settings):
    """Copies of the design or settings, each with one edit, the check that judges it and whether
    that check must fail."""
    buffers, _ = lane_buffers(design, settings)

    def flip_buffer(d, s):
        name, _ = buffers[(0, "a")]
        d.components[name]["orient"] = "FS"
    yield "lane 0 buffer A mirrored", "macros", flip_buffer, True

    def move_pin(d, s):
        x1 = d.die[2]
        d.pins["apb_sel"] = (x1, d.pins["apb_sel"][1])
    yield "apb_sel on the east edge", "pins", move_pin, True

    def crowd_macro(d, s):
        name, entry = buffers[(1, "a")]
        cell = next(n for n, e in d.components.items() if e["placed"] and not e["class"].startswith(("BLOCK", "CORE SPACER")))
        box = d.components[cell]["box"]
        width, height = box[2] - box[0], box[3] - box[1]
        x, y = entry["box"][0] - 1.0 - width, entry["box"][1]
        d.components[cell]["box"] = (x, y, x + width, y + height)
    yield "a cell inside a macro's keep-out", "keepouts", crowd_macro, True

    def top_layer(d, s):
        s["MAX_ROUTING_LAYER"] = "TopMetal1"
    yield "signals allowed on TopMetal1", "layers", top_layer, True

    def top_wire(d, s):
        d.wire_layers["TopMetal1"].add(next(iter(d.loads)))
    yield "a signal wire on TopMetal1", "layers", top_wire, True

    def utilization_at(target):
        def plant(d, s):
            area, core_area = placed_area(d)
            extra = (target - 62.0) * core_area / 100.0 - (area - 0.62 * core_area)
            if extra > 0:
                side = extra ** 0.5
                d.components["planted_block"] = {"master": "planted", "class": "BLOCK", "placed": True,
                                                 "box": (d.core[0], d.core[1], d.core[0] + side, d.core[1] + side)}
            else:
                cells = [e for e in d.components.values() if e["placed"] and e["class"].startswith("CORE") and not e["class"].startswith("CORE SPACER")]
                for entry in cells:
                    if extra >= 0:
                        break
                    box = entry["box"]
                    extra += (box[2] - box[0]) * (box[3] - box[1])
                    entry["placed"] = False
            area, core_area = placed_area(d)
            return f"utilization {100.0 * area / core_area:.2f}%"
        return plant
    yield "cells placed to 62.6% of the core", "utilization", utilization_at(62.6), True
    yield "cells placed to 61.4% of the core", "utilization", utilization_at(61.4), True
    yield "cells placed to 62.4% of the core", "utilization", utilization_at(62.4), False

    def stretch_die(d, s):
        x0, y0, x1, y1 = d.die
        d.die = (x0, y0, x0 + 1.2 * (x1 - x0), y1)
    yield "die 20% wider", "outline", stretch_die, True

    def bypass_flop(d, s):
        _, lengths = trace_chains(d)
        flop = next(name for name, e in d.components.items() if e["master"].startswith("sg13g2_sdf"))
        net = d.pin_net[(flop, "SCD")]
        q = d.pin_net[(flop, "Q")]
        for inst, pin in list(d.loads[q]):
            if pin == "SCD" and d.components[inst]["master"].startswith("sg13g2_sdf"):
                d.loads[q].remove((inst, pin))
                d.loads[net].append((inst, pin))
                d.pin_net[(inst, pin)] = net
        d.loads[net].remove((flop, "SCD"))
        del d.pin_net[(flop, "SCD")]
    yield "one flop left out of its chain", "chains", bypass_flop, True

    def crowd_spares(d, s):
        x0, y0, x1, y1 = d.core
        for name in [n for n, e in d.components.items() if n.startswith("spare_g") and e["placed"]]:
            box = d.components[name]["box"]
            if box[0] < (x0 + x1) / 2 and box[1] < (y0 + y1) / 2:
                d.components[name]["box"] = (box[0] + (x1 - x0) / 2, box[1] + (y1 - y0) / 2,
                                             box[2] + (x1 - x0) / 2, box[3] + (y1 - y0) / 2)
    yield "the south-west quarter's spare cells moved north-east", "spares", crowd_spares, True

    def shift_grid(low, high):
        def plant(d, s):
            grid = [centre for key, centre in cluster_centres(d).items() if key.startswith("g")]
            farthest, where = farthest_free_point(d, s, grid)
            direction = 1.0 if where[0] < (d.core[0] + d.core[2]) / 2 else -1.0

            # move the grid away from the farthest point until that point lies within low to high
            shift, tries = 0.0, 0
            while not low < farthest <= high:
                tries += 1
                if tries > 10:
                    raise ValueError(f"farthest free point still {farthest:.1f} um after a shift of {shift:.1f} um")
                shift += (low + high) / 2 - farthest
                farthest, _ = farthest_free_point(d, s, [(x + direction * shift, y) for x, y in grid])

            for name, entry in d.components.items():
                if name.startswith("spare_g") and entry["placed"]:
                    box = entry["box"]
                    entry["box"] = (box[0] + direction * shift, box[1], box[2] + direction * shift, box[3])
            return f"grid moved {direction * shift:+.1f} um in x, farthest free point {farthest:.1f} um"
        return plant

    reach = float(settings["SPARE_REACH"])
    limit = REACH_ALLOWANCE * reach
    yield f"farthest free point just over the {limit:.0f} um limit", "spares", shift_grid(limit, limit + 2.0), True
    yield f"farthest free point between the {reach:.0f} um reach and the limit", "spares", shift_grid(limit - 4.0, limit - 2.0), False


def pending_rows(path):
    """Rows of the open-items list whose key has no colon, which are the project's own."""
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the block")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--utilization-tolerance", type=float, default=0.5,
                        help="points of utilization that the placed design may lie from 62%%")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a row keyed by a check's name lets that check fail without failing the run")
    parser.add_argument("--self-test", action="store_true", help="also plant one fault at a time and expect each to fail")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes([settings["CELL_LEF"]] + settings["MACRO_LEFS"].split())
    print(f"floorplan check: reading {args.def_file}", flush=True)
    design = Design(args.def_file, sizes, classes)
    failed = run_checks(design, settings, args.utilization_tolerance)

    # a check listed as open may fail, and a listed check that passes is an error
    pending = pending_rows(args.pending)
    open_items = []
    for name, _ in CHECKS:
        if name not in pending:
            continue
        if name in failed:
            print(f"floorplan check: {name} is open in {args.pending}: {pending[name]}")
            open_items.append(name)
            del failed[name]
        else:
            print(f"floorplan check: FAIL {name} passes, but {args.pending} still lists it as open")
            failed[name] = ["listed as open but passes"]

    missed = []
    if args.self_test:
        for label, check, plant, must_fail in mutations(design, settings):
            bad_design, bad_settings = copy.deepcopy(design), dict(settings)
            try:
                note = plant(bad_design, bad_settings)
            except ValueError as error:
                print(f"floorplan check: self-test: {label}: FAIL, the edit could not be made, {error}")
                missed.append(label)
                continue
            with contextlib.redirect_stdout(io.StringIO()):
                caught = run_checks(bad_design, bad_settings, args.utilization_tolerance, quiet=True)
            label += f" ({note})" if note else ""
            if must_fail and check in caught:
                print(f"floorplan check: self-test: {label}: caught by {check}, {caught[check][0]}")
            elif not must_fail and check not in caught:
                print(f"floorplan check: self-test: {label}: passed by {check} as it should")
            else:
                print(f"floorplan check: self-test: {label}: {'MISSED' if must_fail else 'WRONGLY FAILED'} by {check}"
                      + (f", {caught[check][0]}" if check in caught else ""))
                missed.append(label)

    passed = len(CHECKS) - len(failed) - len(open_items)
    print(f"floorplan check: {passed} passed, {len(open_items)} open, {len(failed) + len(missed)} failed")
    sys.exit(1 if failed or missed else 0)


if __name__ == "__main__":
    main()
