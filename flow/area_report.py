#!/usr/bin/env python3
"""Standard-cell area report"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

STAGES = [
    ("synth", "synthesis", "1_synth.v"),
    ("place", "placement", "3_place.def"),
    ("cts", "clock tree and repair", "4_cts.def"),
    ("route", "global-route repair and routing", "5_route.def"),
    ("final", "final", "6_final.def"),
]

CLASSES = ["spare", "tie", "antenna", "tap/well", "clock tree", "clock gates", "hold", "port buffers",
           "repair buffers", "rebuilt logic", "scan flip-flops", "other flip-flops and latches", "other logic"]
CLOCK_PREFIXES = ("clkbuf", "clkload", "read_skew")
REPAIR_PREFIXES = ("rebuffer", "split", "fanout", "load", "wire", "max_")
REBUILT_PREFIXES = ("remap", "clone")
KNOWN_PREFIXES = ("spare_",) + CLOCK_PREFIXES + ("hold", "input", "output") + REPAIR_PREFIXES + REBUILT_PREFIXES
TOP_MASTERS = 5
BIG_CLASS_SHARE = 2.0

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
                    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\Z", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"area report: FAIL, {message}")


def progress(message):
    print(f"area report: {message}", flush=True)


def read_text(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


# settings and libraries

def read_settings(path):
    names = ["CELL_LEF", "MACRO_LEFS"]
    command = ["make", "-s", "-f", str(path), "--eval", "print-%: ; @echo '$*=$($*)'"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"can't read {path}: {result.stdout.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    return settings


class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.outputs = {}
        self.sites = {}
        for path in paths:
            progress(f"reading {path}")
            text = read_text(path)
            for name, body in re.findall(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.sites[name] = (float(size.group(1)), float(size.group(2)))
            for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
                if not size:
                    continue
                kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                self.sizes[name] = float(size.group(1)) * float(size.group(2))
                self.classes[name] = " ".join(kind.group(1).split()) if kind else ""
                self.outputs[name] = {pin for pin, pin_body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.S | re.M)
                                      if re.search(r"DIRECTION\s+OUTPUT", pin_body)}

    def area(self, master, instance):
        if master not in self.sizes:
            fail(f"no LEF size for {master} of {instance}")
        return self.sizes[master]

    def is_macro(self, master):
        return self.classes.get(master, "").startswith("BLOCK")


def is_fill(name, master):
    return master.startswith(("sg13g2_fill_", "sg13g2_decap_")) or name.startswith("FILLER_")


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def leaf_name(name):
    return re.split(r"[./]", name)[-1]


def prefix_of(leaf):
    found = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", leaf)
    return found.group(0) if found else leaf


# netlists

class Netlist:
    def __init__(self):
        self.masters = {}
        self.placed = set()
        self.core = None
        self.nets = {}
        self.pin_net = {}


def read_verilog(path, library):
    progress(f"reading {path}")
    text = read_text(path)

    # blank out comments and attributes
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    netlist = Netlist()
    start = 0
    for match in re.finditer(r"\\\S*|;", text):
        if match.group(0) != ";":
            continue
        chunk = text[start:match.start()]
        statement = chunk.strip()
        first = start + len(chunk) - len(chunk.lstrip())
        start = match.end()
        if not statement or statement.split(None, 1)[0] in VERILOG_KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            line = text.count("\n", 0, first) + 1
            fail(f"{path} line {line}: can't read the cell instance '{' '.join(statement.split())[:100]}'")
        master, name = found.group(1), found.group(2)
        name = name[1:] if name.startswith("\\") else name
        library.area(master, name)
        if name in netlist.masters:
            fail(f"{path}: {name} is instantiated twice")
        netlist.masters[name] = master
    if not netlist.masters:
        fail(f"{path} has no cell instances")
    netlist.placed = set(netlist.masters)
    return netlist


def def_name(name, divider):
    """DEF name with escapes taken out and unescaped hierarchy dividers written as dots."""
    if "\\" not in name and divider not in name:
        return name
    plain = []
    escaped = False
    for char in name:
        if escaped:
            plain.append(char)
            escaped = False
        elif char == "\\":
            escaped = True
        else:
            plain.append("." if char == divider else char)
    return "".join(plain)


def read_def(path, library, with_nets=False):
    progress(f"reading {path}")
    if not Path(path).is_file():
        fail(f"{path} is missing")
    netlist = Netlist()
    units = None
    divider = "/"
    rows = []
    expected = None
    section = None
    statement = []
    statement_line = 0
    net = None
    collecting = False

    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            text = line.strip()

            # read the components
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    if statement:
                        fail(f"{path} line {statement_line}: unfinished component '{' '.join(statement)[:100]}'")
                    section = None
                    if not with_nets:
                        break
                    continue
                if not text:
                    continue
                if statement and text.startswith("-"):
                    fail(f"{path} line {statement_line}: can't read the component '{statement[0][:100]}'")
                if not statement:
                    statement_line = line_number
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 4 or words[0] != "-" or words[3] not in ("+", ";"):
                    fail(f"{path} line {statement_line}: can't read the component '{text[:100]}'")
                name, master = def_name(words[1], divider), words[2]
                library.area(master, name)
                if name in netlist.masters:
                    fail(f"{path} line {statement_line}: {name} appears twice")
                netlist.masters[name] = master
                if "PLACED" in words or "FIXED" in words or "COVER" in words:
                    netlist.placed.add(name)
                continue

            # Collect the pins of each net. A long pin list wraps onto lines that begin with '(',
            # and the list ends at the net's first '+'.
            if section == "NETS":
                if text.startswith("- "):
                    net = def_name(text.split(None, 2)[1], divider)
                    head = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                    collecting = True
                elif collecting and text.startswith("("):
                    head = text
                elif text.startswith("END NETS"):
                    break
                else:
                    continue
                head, plus, _ = head.partition("+")
                pins = netlist.nets.setdefault(net, [])
                for instance, pin in CONNECTION.findall(head):
                    key = (def_name(instance, divider), pin)
                    pins.append(key)
                    netlist.pin_net[key] = net
                if plus or text.endswith(";"):
                    collecting = False
                continue

            if text.startswith("COMPONENTS "):
                section = "COMPONENTS"
                expected = int(text.split()[1])
            elif text.startswith("NETS ") and with_nets:
                section = "NETS"
            elif text.startswith("ROW "):
                words = text.split()
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    fail(f"{path} line {line_number}: can't read the row '{text[:100]}'")
                rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIVIDERCHAR"):
                divider = text.split()[1].strip('"')

    if expected is None:
        fail(f"{path} has no COMPONENTS section")
    if len(netlist.masters) != expected:
        fail(f"{path} declares {expected} components and lists {len(netlist.masters)}")
    if with_nets and not netlist.nets:
        fail(f"{path} has no NETS section")
    if units is None:
        fail(f"{path} gives no distance units")
    if not rows:
        fail(f"{path} has no rows")

    # take the core from the rows
    boxes = []
    for site, x, y, orient, columns, stacked, step_x, step_y in rows:
        if site not in library.sites:
            fail(f"no LEF size for the site {site} of the rows")
        width, height = library.sites[site]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x / units, y / units, x / units + (columns - 1) * step_x / units + width,
                      y / units + (stacked - 1) * step_y / units + height))
    netlist.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))
    return netlist


# classes

def classify(name, master, library, synthesized):
    """Class of a cell, and the group of names within it that it belongs to."""
    leaf = leaf_name(name)
    kind = library.classes.get(master, "")

    # Only cells that synthesis did not make are classed by name, because synthesized registers
    # carry source names such as load_word that would read as repair buffers.
    made = name not in synthesized
    known = next((prefix for prefix in KNOWN_PREFIXES if leaf.startswith(prefix)), None) if made else None
    group = f"{known}*" if known else f"{prefix_of(leaf)}*" if made else "synthesis"

    if known == "spare_":
        return "spare", group
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie", group
    if master == "sg13g2_antennanp" or kind == "CORE ANTENNACELL":
        return "antenna", group
    if kind.startswith(("CORE WELLTAP", "ENDCAP")) or re.search(r"tap|endcap", master):
        return "tap/well", group
    if known in CLOCK_PREFIXES:
        return "clock tree", group
    if master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
        return "clock gates", group
    if known == "hold":
        return "hold", group
    if known in ("input", "output") and is_buffer(master):
        return "port buffers", group
    if known in REPAIR_PREFIXES:
        return "repair buffers", group
    if known in REBUILT_PREFIXES:
        return "rebuilt logic", group
    if made and not known and (is_buffer(master) or master.startswith("sg13g2_inv_")):
        return f"new buffers, {group}", group
    if master.startswith("sg13g2_sdf"):
        return "scan flip-flops", group
    if re.match(r"sg13g2_(df|dl[hl])", master):
        return "other flip-flops and latches", group
    if made:
        return f"new cells, {group}", group
    return "other logic", group


def standard_cells(netlist, library):
    return {name: master for name, master in netlist.masters.items()
            if not is_fill(name, master) and not library.is_macro(master)}


# report tables

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(header, rows, align=None):
    align = align or "l" + "r" * (len(header) - 1)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if side == "l" else str(value).rjust(width)
                 for value, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    return lines


def tally(cells, library):
    count, area = 0, 0.0
    for name, master in cells:
        count += 1
        area += library.sizes[master]
    return count, area


def utilization_section(final, library, path):
    core = final.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_count = cell_area = sram_count = sram_area = 0
    unplaced = 0
    for name, master in final.masters.items():
        if is_fill(name, master):
            continue
        if name not in final.placed:
            unplaced += 1
            continue
        if library.is_macro(master):
            sram_count += 1
            sram_area += library.sizes[master]
        else:
            cell_count += 1
            cell_area += library.sizes[master]
    rows = [
        ("standard cells", number(cell_count), number(cell_area, 1), number(cell_area / 1e6, 3)),
        ("SRAMs", number(sram_count), number(sram_area, 1), number(sram_area / 1e6, 3)),
        ("core", "", number(core_area, 1), number(core_area / 1e6, 3)),
        ("utilization", "", f"{100.0 * (cell_area + sram_area) / core_area:.1f}%", ""),
    ]
    lines = [f"Utilization of {path}, placed cells and SRAMs over the core, fill excluded", ""]
    lines += table(("", "cells", "area um2", "mm2"), rows)
    lines.append(f"The core is the box around the rows, {core[2] - core[0]:,.2f} x {core[3] - core[1]:,.2f} um.")
    if unplaced:
        lines.append(f"{number(unplaced)} cells are not placed and are left out")
    return lines


def class_section(final, library, synthesized, path):
    cells = standard_cells(final, library)
    members = defaultdict(list)
    for name, master in cells.items():
        kind, group = classify(name, master, library, synthesized)
        members[kind].append((name, master, group))
    total_count, total_area = tally(cells.items(), library)

    kinds = CLASSES + sorted(kind for kind in members if kind not in CLASSES)
    rows = []
    for kind in kinds:
        count, area = tally(((name, master) for name, master, _ in members[kind]), library)
        rows.append((kind, number(count), number(area, 1), f"{100.0 * area / total_area:.1f}%"))
    rows.append(("total", number(total_count), number(total_area, 1), "100.0%"))
    lines = [f"Standard cells of {path} by class, fill excluded", ""]
    lines += table(("class", "cells", "area um2", "share"), rows)
    lines.append("Name rules apply only to cells that synthesis did not make.")
    lookalikes = [name for name in cells if name in synthesized and leaf_name(name).startswith(KNOWN_PREFIXES)]
    if lookalikes:
        lines.append(f"{number(len(lookalikes))} synthesized cells carry a flow prefix in their names "
                     f"(such as {leaf_name(min(lookalikes))}) and are classed by master.")
    return lines, members, total_area


def tie_lines(final, library, members):
    ties = members["tie"]
    at_sram = 0
    for name, master, _ in ties:
        for pin in library.outputs.get(master, ()):
            net = final.pin_net.get((name, pin))
            if any(instance != "PIN" and library.is_macro(final.masters.get(instance, ""))
                   for instance, _ in final.nets.get(net, ())):
                at_sram += 1
                break
    return [f"Ties outside the spare cells: {number(len(ties))}, of which {number(at_sram)} drive an SRAM pin"]


def clock_buffer_lines(final, library, members):
    groups = defaultdict(lambda: [0, 0])
    for name, master, group in members["clock tree"]:
        if not is_buffer(master):
            continue
        groups[group][0] += 1
        for pin in library.outputs.get(master, ()):
            net = final.pin_net.get((name, pin))
            sinks = [connection for connection in final.nets.get(net, ()) if connection != (name, pin)]
            if len(sinks) == 1:
                groups[group][1] += 1
    rows = [(group, number(count), number(single)) for group, (count, single) in sorted(groups.items())]
    return ["Clock tree buffers driving exactly one load", ""] + table(("names", "buffers", "one load"), rows)


def scan_lines(library, members, synthesis):
    pairs = defaultdict(int)
    unmatched = 0
    for name, master, _ in members["scan flip-flops"]:
        if name in synthesis.masters:
            pairs[(synthesis.masters[name], master)] += 1
        else:
            unmatched += 1

    # find the plain flip-flop of each scan master
    def plain(master):
        counterpart = master.replace("sg13g2_sdf", "sg13g2_df", 1)
        return library.sizes.get(counterpart)

    rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for (before, after), count in sorted(pairs.items(), key=lambda item: -item[1]):
        areas = [count * library.sizes[before], count * (plain(after) or 0.0), count * library.sizes[after]]
        rows.append((before, after, number(count), number(areas[0], 1),
                     number(areas[1], 1) if plain(after) else "none", number(areas[2], 1)))
        totals = [totals[0] + count] + [total + area for total, area in zip(totals[1:], areas)]
    rows.append(("total", "", number(totals[0]), number(totals[1], 1), number(totals[2], 1), number(totals[3], 1)))
    lines = ["Scan flip-flops against the synthesized masters of the same instances, and against the plain",
             "flip-flops of their final size", ""]
    lines += table(("synthesized", "final", "cells", "synth um2", "plain um2", "final um2"), rows, align="llrrrr")
    if unmatched:
        lines.append(f"{number(unmatched)} scan flip-flops have no instance of their name in the synthesized netlist.")
    lines.append(f"Scan takes {number(totals[3] - totals[2], 1)} um2 over plain flip-flops of the final sizes. "
                 f"Sizing after synthesis changed the plain area by {totals[2] - totals[1]:+,.1f} um2.")
    return lines


def master_lines(library, members, total_area):
    rows = []
    areas = {kind: tally(((name, master) for name, master, _ in cells), library) for kind, cells in members.items()}
    for kind, cells in sorted(members.items(), key=lambda item: -areas[item[0]][1]):
        count, area = areas[kind]
        if 100.0 * area / total_area < BIG_CLASS_SHARE:
            continue
        rows.append((kind, number(count), number(area, 1)))
        groups = defaultdict(list)
        for name, master, group in cells:
            groups[group].append((name, master))
        for group, grouped in sorted(groups.items(), key=lambda item: -tally(item[1], library)[1]):
            indent = "  "
            if len(groups) > 1:
                group_count, group_area = tally(grouped, library)
                rows.append((f"  {group}", number(group_count), number(group_area, 1)))
                indent = "    "
            by_master = defaultdict(int)
            for name, master in grouped:
                by_master[master] += 1
            ranked = sorted(by_master.items(), key=lambda item: -item[1] * library.sizes[item[0]])
            for master, master_count in ranked[:TOP_MASTERS]:
                rows.append((indent + master, number(master_count), number(master_count * library.sizes[master], 1)))
            rest = ranked[TOP_MASTERS:]
            if rest:
                label = f"{indent}{len(rest)} other master" + ("s" if len(rest) > 1 else "")
                rows.append((label, number(sum(cells for _, cells in rest)),
                             number(sum(cells * library.sizes[master] for master, cells in rest), 1)))
    lines = [f"Classes over {BIG_CLASS_SHARE:g}% of the area by name group and master, top {TOP_MASTERS} masters by area", ""]
    lines += table(("class / names / master", "cells", "area um2"), rows)
    return lines


def group_lines(library, members):
    rows = []
    for kind, cells in members.items():
        groups = defaultdict(list)
        for name, master, group in cells:
            if group != "synthesis":
                groups[group].append((name, master))
        for group, grouped in groups.items():
            count, area = tally(grouped, library)
            rows.append((group, kind, number(count), number(area, 1), area))
    rows.sort(key=lambda row: -row[4])
    lines = ["Name groups of the cells that synthesis did not make", ""]
    lines += table(("names", "class", "cells", "area um2"), [row[:4] for row in rows], align="llrr")
    return lines


def stage_section(stages, netlists, library, synthesized):
    rows = []
    change_rows = []
    added_rows = []
    previous = None
    for key, label, file in stages:
        cells = standard_cells(netlists[key], library)
        count, area = tally(cells.items(), library)
        rows.append((label, file, number(count), number(area, 1), f"{area - previous[1]:+,.1f}" if previous else ""))

        # match cells by name
        if previous:
            before = previous[0]
            added = [(name, master) for name, master in cells.items() if name not in before]
            removed = [(name, master) for name, master in before.items() if name not in cells]
            resized = [(name, before[name], master) for name, master in cells.items() if name in before and before[name] != master]
            added_count, added_area = tally(added, library)
            removed_count, removed_area = tally(removed, library)
            resized_change = sum(library.sizes[after] - library.sizes[was] for _, was, after in resized)
            change_rows.append((label, number(added_count), number(added_area, 1), number(removed_count), number(removed_area, 1),
                                number(len(resized)), f"{resized_change:+,.1f}"))

            # class the added cells
            by_class = defaultdict(list)
            for name, master in added:
                by_class[classify(name, master, library, synthesized)[0]].append((name, master))
            added_rows.append((label, number(added_count), number(added_area, 1)))
            for kind, grouped in sorted(by_class.items(), key=lambda item: -tally(item[1], library)[1]):
                kind_count, kind_area = tally(grouped, library)
                added_rows.append((f"  {kind}", number(kind_count), number(kind_area, 1)))
        previous = (cells, area)

    lines = ["Standard cells by flow stage, fill excluded", ""]
    lines += table(("stage", "file", "cells", "area um2", "change um2"), rows, align="llrrr")
    if stages[0][0] == "synth" and len(stages) > 1 and stages[1][0] == "place":
        lines.append("Placement is compared with synthesis, so its row also holds the floorplan's swap to scan flip-flops.")
    lines += ["", "Changes from the stage before, cells matched by instance name", ""]
    lines += table(("stage", "added", "added um2", "removed", "removed um2", "resized", "resized um2"), change_rows)
    lines += ["", "Cells added at each stage, by class", ""]
    lines += table(("stage / class", "cells", "area um2"), added_rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build/dpb", help="build folder of the block (default build/dpb)")
    parser.add_argument("--stages", help="stages of the stage table, comma-separated from "
                        + ", ".join(key for key, _, _ in STAGES) + " (default every stage whose file exists)")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.mk"), help="flow settings that name the LEF files")
    parser.add_argument("--report", help="file for the tables (default BUILD/reports/area.rpt)")
    args = parser.parse_args()

    # choose the stages
    build = Path(args.build)
    if not build.is_dir():
        fail(f"{build} is missing")
    files = {key: build / file for key, _, file in STAGES}
    for key in ("synth", "final"):
        if not files[key].is_file():
            fail(f"{files[key]} is missing")
    if args.stages:
        wanted = [key.strip() for key in args.stages.split(",") if key.strip()]
        unknown = [key for key in wanted if key not in files]
        if unknown:
            fail(f"no stage {', '.join(unknown)}; the stages are {', '.join(files)}")
        for key in wanted:
            if not files[key].is_file():
                fail(f"{files[key]} is missing")
    else:
        wanted = [key for key in files if files[key].is_file()]
    stages = [stage for stage in STAGES if stage[0] in wanted]

    # read the libraries and every stage
    settings = read_settings(args.settings)
    library = Library([settings["CELL_LEF"]] + settings["MACRO_LEFS"].split())
    netlists = {"synth": read_verilog(files["synth"], library)}
    for key, _, _ in STAGES[1:]:
        if key in wanted or key == "final":
            netlists[key] = read_def(files[key], library, with_nets=key == "final")
    synthesized = set(netlists["synth"].masters)
    final = netlists["final"]

    # write the tables
    title = f"Area report of {build}"
    key_file = build / "finish.key"
    if key_file.is_file():
        title += f", finish key {key_file.read_text().strip()}"
    lines = [title, ""]
    lines += utilization_section(final, library, files["final"])
    class_lines, members, total_area = class_section(final, library, synthesized, files["final"])
    lines += [""] + class_lines
    lines += [""] + tie_lines(final, library, members)
    lines += [""] + clock_buffer_lines(final, library, members)
    lines += [""] + scan_lines(library, members, netlists["synth"])
    lines += [""] + master_lines(library, members, total_area)
    lines += [""] + group_lines(library, members)
    if len(stages) > 1:
        lines += [""] + stage_section(stages, netlists, library, synthesized)

    report = Path(args.report) if args.report else build / "reports" / "area.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    progress(f"tables written to {report}")


if __name__ == "__main__":
    main()
