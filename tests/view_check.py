#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import filecmp
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
TAPS_PER_RAIL = 5
TOLERANCE = 0.02
FLOOR_NS = 0.005

# kind, port, clock
ARCS = [
    ("setup", "link_in_valid", "clk"),
    ("setup", "link_in_data[0]", "clk"),
    ("hold", "link_in_data[0]", "clk"),
    ("output", "link_out_valid", "clk"),
    ("output", "link_out_data[0]", "clk"),
    ("setup", "apb_sel", "apb_clk"),
    ("setup", "apb_wdata[0]", "apb_clk"),
]


class Unreadable(Exception):
    pass


class Results:
    def __init__(self, quiet=False):
        self.failed = []
        self.passed = 0
        self.quiet = quiet

    def item(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)
        if not self.quiet:
            print(f"  {'PASS' if ok else 'FAIL'} {name}: {detail}")


def rect_text(box):
    return "(" + " ".join(f"{v:.3f}" for v in box) + ")"


def touches(box, die):
    edges = []
    if abs(box[0] - die[0]) < 1e-3:
        edges.append("west")
    if abs(box[2] - die[2]) < 1e-3:
        edges.append("east")
    if abs(box[1] - die[1]) < 1e-3:
        edges.append("south")
    if abs(box[3] - die[3]) < 1e-3:
        edges.append("north")
    return edges


def overlaps(a, b):
    return a[0] < b[2] - 1e-4 and b[0] < a[2] - 1e-4 and a[1] < b[3] - 1e-4 and b[1] < a[3] - 1e-4


# layout views

def read_def_pins(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    pins = {}
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, rest = found.group(1).replace("\\", ""), found.group(2)
        use = re.search(r"USE\s+(\w+)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", rest)[1:] if "+ PORT" in rest else [rest]:
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not layer or not place or place.group(3) != "N":
                raise Unreadable(f"can't read a port of {name} in {path}")
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(v) for v in layer.groups()[1:]]
            shapes.append((layer.group(1), ((x + box[0]) / scale, (y + box[1]) / scale,
                                            (x + box[2]) / scale, (y + box[3]) / scale)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "", "shapes": shapes}
    return tuple(int(v) / scale for v in die.groups()), pins


def read_lef(text):
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise Unreadable("the LEF has no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Unreadable("the LEF's macro has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN\s+(\S+)\s*\n(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin, re.S | re.M):
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                    continue
                found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if found and layer:
                    shapes.append((layer, tuple(float(v) for v in found.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "",
                      "shapes": shapes, "ports": len(re.findall(r"^\s*PORT\s*$", pin, re.M))}
    obstruction = {}
    found = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.S | re.M)
    layer = None
    for line in (found.group(1).splitlines() if found else []):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            obstruction.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            obstruction[layer].append(tuple(float(v) for v in match.groups()))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstruction


def check_lef(results, text, top, die, def_pins):
    name, size, pins, obstruction = read_lef(text)
    results.item("lef macro", name == top, f"MACRO {name}")
    width, height = die[2] - die[0], die[3] - die[1]
    ok = die[0] == 0 and die[1] == 0 and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3
    results.item("lef size", ok, f"{size[0]:.2f} x {size[1]:.2f} um, DEF die {width:.2f} x {height:.2f} um")

    # signal pins against the DEF, each on the die's edge
    signals = {n for n, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    lef_signals = {n for n, pin in pins.items() if pin["use"] == "SIGNAL"}
    missing, extra = sorted(signals - lef_signals), sorted(lef_signals - signals)
    results.item("lef signal pins", not missing and not extra,
                 f"{len(lef_signals)} in the LEF, {len(signals)} in the DEF"
                 + (f", missing {missing[:3]}" if missing else "") + (f", extra {extra[:3]}" if extra else ""))
    wrong = []
    placement = {}
    for pin in sorted(signals & lef_signals):
        ours, theirs = pins[pin], def_pins[pin]
        same = len(ours["shapes"]) == len(theirs["shapes"]) and all(
            a[0] == b[0] and all(abs(p - q) < 1e-3 for p, q in zip(a[1], b[1]))
            for a, b in zip(sorted(ours["shapes"]), sorted(theirs["shapes"])))
        edges = [edge for _, box in ours["shapes"] for edge in touches(box, die)]
        if not same or not edges or ours["direction"] != theirs["direction"]:
            lef_shape = " ".join(f"{layer} {rect_text(box)}" for layer, box in ours["shapes"])
            def_shape = " ".join(f"{layer} {rect_text(box)}" for layer, box in theirs["shapes"])
            wrong.append(f"{pin} LEF {lef_shape} DEF {def_shape}")
        for layer, box in ours["shapes"]:
            key = (edges[0] if edges else "inside", layer)
            placement[key] = placement.get(key, 0) + 1
    summary = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(placement.items()))
    results.item("lef signal pin shapes", not wrong, (f"{len(wrong)} differ from the DEF or leave the edge: {wrong[0]}" if wrong else summary))

    # supply taps against the DEF
    for rail in sorted(n for n, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")):
        ours = pins.get(rail)
        theirs = sorted(def_pins[rail]["shapes"])
        shapes = sorted(ours["shapes"]) if ours else []
        same = len(shapes) == len(theirs) and all(a[0] == b[0] and all(abs(p - q) < 1e-3 for p, q in zip(a[1], b[1]))
                                                  for a, b in zip(shapes, theirs))
        ok = bool(ours) and same and ours["ports"] == TAPS_PER_RAIL and all(layer == SUPPLY_LAYER for layer, _ in shapes)
        centres = ", ".join(f"({(b[0] + b[2]) / 2:.2f}, {(b[1] + b[3]) / 2:.2f})" for _, b in shapes)
        results.item(f"lef supply {rail}", ok, f"{ours['ports'] if ours else 0} ports, {len(theirs)} taps in the DEF, "
                     f"{SUPPLY_LAYER} at {centres or 'nowhere'}")
        covered = [rect_text(box) for _, box in shapes for obs in obstruction.get(SUPPLY_LAYER, []) if overlaps(box, obs)]
        results.item(f"lef supply {rail} open", not covered, f"obstruction over taps {covered[:2]}" if covered else "no obstruction over a tap")

    absent = [layer for layer in OBSTRUCTED_LAYERS if not obstruction.get(layer)]
    results.item("lef obstructions", not absent, f"missing on {absent}" if absent else
                 ", ".join(f"{layer} {len(obstruction[layer])}" for layer in obstruction))


# timing models

def groups(text, keyword):
    """(argument, body) of each group KEYWORD(argument) { body } at any depth."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise Unreadable(f"unbalanced {keyword}({match.group(1)})")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def numbers(text):
    return [float(v) for v in re.split(r"[,\s\\]+", text.replace('"', " ").strip()) if v]


def table(body, name, templates):
    """The table's first value, with its template's first indexes."""
    entries = [b for argument, b in groups(body, name)]
    if len(entries) != 1:
        raise Unreadable(f"{len(entries)} {name} tables")
    entry = entries[0]
    template = re.search(rf"\b{name}\s*\(\s*(\w+)\s*\)", body).group(1)
    indexes = dict(templates.get(template, {}))
    for key in ("index_1", "index_2"):
        own = re.search(rf"{key}\s*\(\s*\"([^\"]*)\"\s*\)", entry)
        if own:
            indexes[key] = numbers(own.group(1))
    values = re.search(r"values\s*\((.*?)\)\s*;", entry, re.S)
    if not values or "index_1" not in indexes:
        raise Unreadable(f"{name} has no values or no index")
    return numbers(values.group(1))[0], indexes


def read_liberty(text):
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        templates[name] = {key: numbers(value) for key, value in re.findall(r"(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)", body)}
    header = {key: float(value) for key, value in re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)", text[:4000])}
    early_marked = "Early times stand in the groups with an sdf_cond" in text[:2000]
    return templates, header, early_marked


def liberty_arcs(text, templates, early_marked):
    """{(kind, port, edge, side): (value, indexes)} for the checked ports."""
    wanted = {port for _, port, _ in ARCS}
    arcs = {}
    for pin, body in groups(text, "pin"):
        if pin not in wanted:
            continue
        for _, timing in groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or not kind:
                raise Unreadable(f"a timing group of {pin} has no related pin or type")
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    arcs[(kind.split("_")[0], pin, related.group(1), edge, "late")] = table(timing, f"{edge}_constraint", templates)
            elif kind == "rising_edge":
                if not early_marked:
                    raise Unreadable("the model does not say which delay groups are early")
                side = "early" if re.search(r"\bsdf_cond\s*:", timing) else "late"
                for edge in ("rise", "fall"):
                    arcs[("output", pin, related.group(1), edge, side)] = table(timing, f"cell_{edge}", templates)
    return arcs


def output_loads(arcs):
    loads = {}
    for (kind, port, clock, edge, side), (value, indexes) in arcs.items():
        if kind == "output":
            loads[port] = indexes.get("index_2", [None])[0]
    return loads


def check_model(results, corner, text, library_header, sta):
    templates, header, early_marked = read_liberty(text)
    ok = all(abs(header.get(key, 1e9) - library_header.get(key, -1e9)) < 1e-6 for key in ("nom_voltage", "nom_temperature"))
    results.item(f"{corner} model corner", ok, f"{header.get('nom_voltage')} V, {header.get('nom_temperature')} C, "
                 f"cell library {library_header.get('nom_voltage')} V, {library_header.get('nom_temperature')} C")
    arcs = liberty_arcs(text, templates, early_marked)
    for kind, port, clock in ARCS:
        sides = ["late", "early"] if kind == "output" else ["late"]
        for edge in ("rise", "fall"):
            for side in sides:
                key = (kind, port, clock, edge, side)
                label = f"{corner} {kind} {port} {clock} {edge}" + (f" {side}" if kind == "output" else "")
                if key not in arcs:
                    results.item(label, False, "no such arc in the model")
                    continue
                value, indexes = arcs[key]
                if indexes.get("index_1", [None])[0] != 0 or (kind != "output" and indexes.get("index_2", [None])[0] != 0):
                    results.item(label, False, "the table does not start at zero transition")
                    continue
                if key not in sta:
                    results.item(label, False, "no timing from the routed design")
                    continue
                reference = sta[key]
                allowed = max(TOLERANCE * abs(reference), FLOOR_NS)
                results.item(label, abs(value - reference) <= allowed,
                             f"model {value:.4f} ns, routed design {reference:.4f} ns, off {abs(value - reference) * 1000:.1f} ps of {allowed * 1000:.1f}")
    return arcs


def run_timing(corner, spef, ports, sdcs, log):
    command = shlex.split(os.environ.get("VIEW_TIMING_CMD", ""))
    if not command:
        raise Unreadable("VIEW_TIMING_CMD is not set")
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_SPEF=str(spef), VIEW_PORTS=" ".join(
        f"{kind} {{{port}}} {clock} {ports.get(port, 0)}" for kind, port, clock in ARCS))
    if sdcs:
        environment["VIEW_SDCS"] = " ".join(f"{mode} {path}" for mode, path in sdcs)
    script = Path(__file__).with_name("view_timing.tcl")
    try:
        result = subprocess.run(command + [str(script)], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"timing at {corner} ran out of time")
    Path(log).write_text(result.stdout)
    if result.returncode != 0 or "timing done" not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Unreadable(f"timing at {corner} failed (exit {result.returncode}), see {log}:\n{tail}")
    sta = {}
    for kind, port, clock, edge, side, value in re.findall(r"^arc (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", result.stdout, re.M):
        sta[(kind, port, clock, edge, side)] = float(value)
    return sta, result.stdout


def spef_total(path):
    total, nets = 0.0, 0
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if not nets:
        raise Unreadable(f"{path} has no nets")
    return total, nets


def cell_library_header(path):
    with open(path) as source:
        text = source.read(20000)
    return {key: float(value) for key, value in re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)", text)}


def check_files(results, views, top, build, sdc_logs):
    gds = views / f"{top}.gds"
    results.item("gds", gds.exists() and filecmp.cmp(gds, build / "6_final.gds", shallow=False),
                 f"{gds} is the GDS that sign-off reads" if gds.exists() else f"{gds} is missing")
    plain, powered = views / f"{top}.v", views / f"{top}_pg.v"
    for path, supplies in ((plain, False), (powered, True)):
        if not path.exists():
            results.item(f"netlist {path.name}", False, "missing")
            continue
        text = path.read_text()
        has_module = re.search(rf"^module\s+{top}\b", text, re.M) is not None
        has_supplies = re.search(r"\.VDD\s*\(", text) is not None
        instances = len(re.findall(r"^\s*(?!module\b)[A-Za-z_]\w*\s+\S+\s*\(", text, re.M))
        results.item(f"netlist {path.name}", has_module and has_supplies == supplies,
                     f"module {top}, {instances} instances, supply pins {'connected' if has_supplies else 'left out'}")
    for mode in MODES:
        path = views / f"{top}_{mode}.sdc"
        if not path.exists():
            results.item(f"sdc {mode}", False, f"{path} is missing")
            continue
        text = path.read_text()
        commands = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        helpers = [word for word in ("source", "at_mean_arrival", "mean_clock_arrival", "-reference_pin")
                   if re.search(rf"(^|\s){word}(\s|$)", commands, re.M)]
        warnings = [line for line in sdc_logs.splitlines() if "WARNING" in line and path.name in line or "Error" in line]
        read = f"sdc {mode} " in sdc_logs
        results.item(f"sdc {mode}", not helpers and not warnings and read,
                     f"uses {helpers}" if helpers else (warnings[0] if warnings else
                     (f"{len(re.findall(r'^set_(input|output)_delay', text, re.M))} port delays, "
                      f"{len(re.findall(r'^set_(false_path|multicycle_path|max_delay)', text, re.M))} exceptions, read alone"
                      if read else "not read alone")))


def plant_arc(text):
    """The slow model with the first setup value of link_in_valid 10% larger."""
    match = re.search(r"pin\(\"?link_in_valid\"?\)", text)
    setup = text.index("setup_rising", match.end())
    values = text.index("values(\"", setup) + len("values(\"")
    end = re.compile(r"[,\"]").search(text, values).start()
    old = float(text[values:end])
    return text[:values] + f"{old * 1.1 + 0.05:.5f}" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", nargs=3, metavar=("SLOW", "TYP", "FAST"), required=True)
    parser.add_argument("--capacitance", nargs=2, type=float, metavar=("SLOW", "FAST"), required=True,
                        help="factors of the slow and fast parasitics on the nominal extraction")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--self-test", action="store_true", help="also plant faults and expect each to fail")
    args = parser.parse_args()

    views, build = Path(args.views), Path(args.build)
    spefs = dict(zip(CORNERS, args.spef))
    Path(args.logs).mkdir(parents=True, exist_ok=True)
    results = Results()
    sta_by_corner, models = {}, {}
    try:
        print(f"view check: LEF {views / (args.top + '.lef')} against {build / '6_final.def'}")
        die, def_pins = read_def_pins(build / "6_final.def")
        lef_text = (views / f"{args.top}.lef").read_text()
        check_lef(results, lef_text, args.top, die, def_pins)

        print("view check: corner parasitics against the nominal extraction")
        nominal, nominal_nets = spef_total(spefs["typ"])
        for corner, factor in zip(("slow", "fast"), args.capacitance):
            total, nets = spef_total(spefs[corner])
            ratio = total / nominal
            results.item(f"{corner} spef", nets == nominal_nets and abs(ratio - factor) < 1e-3,
                         f"{nets} nets, capacitance {ratio:.4f} of nominal, expected {factor}")

        sdc_logs = ""
        for corner in CORNERS:
            print(f"view check: {corner} model against the routed design with {spefs[corner]}")
            text = (views / f"{args.top}_{corner}.lib").read_text()
            templates, _, early_marked = read_liberty(text)
            loads = output_loads(liberty_arcs(text, templates, early_marked))
            sdcs = [(mode, views / f"{args.top}_{mode}.sdc") for mode in MODES] if corner == "slow" else []
            sta, log = run_timing(corner, spefs[corner], loads, sdcs, Path(args.logs) / f"view_check_{corner}.log")
            if corner == "slow":
                sdc_logs = log
            library = os.environ.get(f"CELL_LIB_{corner.upper()}", "")
            if not library:
                raise Unreadable(f"CELL_LIB_{corner.upper()} is not set")
            check_model(results, corner, text, cell_library_header(library), sta)
            sta_by_corner[corner] = sta
            models[corner] = text

        print("view check: GDS, netlists and stand-alone SDC")
        check_files(results, views, args.top, build, sdc_logs)

        if args.self_test:
            print("view check: self-test, planted faults must fail")
            planted = [
                ("slow model with one setup arc changed",
                 lambda r: check_model(r, "slow", plant_arc(models["slow"]),
                                       cell_library_header(os.environ["CELL_LIB_SLOW"]), sta_by_corner["slow"])),
                ("LEF with one pin moved by 1 um",
                 lambda r: check_lef(r, re.sub(r"(PIN link_in_valid\n(?:.*\n)*?\s*RECT\s+)(\S+)",
                                               lambda m: m.group(1) + f"{float(m.group(2)) - 1:.3f}", lef_text, count=1),
                                     args.top, die, def_pins)),
                ("LEF with one VDD tap dropped",
                 lambda r: check_lef(r, re.sub(r"(  PIN VDD\n(?:.*\n)*?)    PORT\n.*\n.*\n    END\n", r"\1", lef_text, count=1),
                                     args.top, die, def_pins)),
            ]
            for label, check in planted:
                planted_results = Results(quiet=True)
                check(planted_results)
                results.item(f"self-test {label}", bool(planted_results.failed),
                             f"caught by {', '.join(planted_results.failed[:2])}" if planted_results.failed else "MISSED")
    except (Unreadable, OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        results.item("view check", False, f"can't read: {error}")

    print(f"view check: {results.passed} passed, {len(results.failed)} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
