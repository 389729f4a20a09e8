#!/usr/bin/env python3
"""LEF comparison with release 1.2"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


class Outline:
    """Size, signal pins and supply taps of a block, in um from its lower left corner."""

    def __init__(self, name, size, pins, taps, macro=None):
        self.name = name
        self.size = size
        self.pins = pins
        self.taps = taps
        self.macro = macro


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"'{text}' is not a number in {where}") from None


def read_lef(path, text=None):
    text = Path(path).read_text() if text is None else text
    macros = re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path} has {len(macros)} complete MACROs, one is expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path} gives {name} no SIZE")
    size = (number(size.group(1), path), number(size.group(2), path))

    # Shapes are written in the macro's own frame; ORIGIN moves that frame onto the lower left corner.
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    dx, dy = (number(origin.group(1), path), number(origin.group(2), path)) if origin else (0.0, 0.0)

    pins, taps = {}, {}
    blocks = re.findall(r"^  PIN\s+(\S+)\s*\n(.*?)^  END\s+\1\s*$", body, re.S | re.M)
    if len(blocks) != len(re.findall(r"^\s*PIN\s+\S+", body, re.M)):
        raise Unreadable(f"{path} has a PIN without its END")
    for pin, block in blocks:
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", block, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if not words or words[0] == "CLASS":
                    continue
                if words[0] == "LAYER" and len(words) >= 2:
                    layer = words[1]
                    continue
                found = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
                if not found or layer is None:
                    raise Unreadable(f"can't read '{line.strip()}' in pin {pin} of {path}")
                x0, y0, x1, y1 = (number(v, f"pin {pin} of {path}") for v in found.groups())
                shapes.append((layer, (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)))
        if not shapes:
            raise Unreadable(f"pin {pin} of {path} has no shape")
        if use in ("POWER", "GROUND"):
            taps[pin] = sorted(shapes)
        else:
            pins[pin] = (direction.group(1) if direction else "", sorted(shapes))
    return Outline(path, size, pins, taps, macro=name)


def read_table(path):
    die = None
    pins, taps = {}, {}
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path} line {index}"
        kind = fields[0]
        if kind == "die" and len(fields) == 5:
            die = [number(v, where) for v in fields[1:]]
        elif kind == "core" and len(fields) == 5:
            pass
        elif kind == "pin" and len(fields) == 8:
            name, direction, layer = fields[1:4]
            box = tuple(number(v, where) for v in fields[4:])
            if name in pins:
                raise Unreadable(f"pin {name} stands twice in {path}")
            pins[name] = (direction, layer, box)
        elif kind == "tap" and len(fields) == 7:
            taps.setdefault(fields[1], []).append((fields[2], tuple(number(v, where) for v in fields[3:])))
        elif kind == "macro" and len(fields) == 6:
            pass
        else:
            raise Unreadable(f"can't read {where}: '{line}'")
    if die is None or not pins or not taps:
        raise Unreadable(f"{path} lacks the die, the pins or the taps")

    # move the table's die coordinates onto the block's lower left corner
    def shift(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    signals = {name: (direction, [(layer, shift(box))]) for name, (direction, layer, box) in pins.items()}
    supplies = {name: sorted((layer, shift(box)) for layer, box in shapes) for name, shapes in taps.items()}
    return Outline(path, (die[2] - die[0], die[3] - die[1]), signals, supplies)


def read_reference(path):
    text = Path(path).read_text()
    if re.search(r"^MACRO\s", text, re.M):
        return read_lef(path, text)
    return read_table(path)


def same_shapes(a, b):
    return len(a) == len(b) and all(
        p[0] == q[0] and all(abs(u - v) <= TOLERANCE for u, v in zip(p[1], q[1])) for p, q in zip(sorted(a), sorted(b)))


def shape_text(shapes):
    return " ".join(f"{layer} ({' '.join(f'{v:.3f}' for v in box)})" for layer, box in shapes)


def compare(new, reference, quiet=False):
    """Names of the items that differ."""
    failed = []

    def item(name, ok, detail):
        if not ok:
            failed.append(name)
        if not quiet:
            print(f"  {'PASS' if ok else 'FAIL'} {name}: {detail}")

    if reference.macro is not None:
        item("macro", new.macro == reference.macro, f"MACRO {new.macro}, reference {reference.macro}")
    ok = all(abs(a - b) <= TOLERANCE for a, b in zip(new.size, reference.size))
    item("size", ok, f"{new.size[0]:.3f} by {new.size[1]:.3f} um, reference {reference.size[0]:.3f} by {reference.size[1]:.3f} um")

    missing = sorted(set(reference.pins) - set(new.pins))
    extra = sorted(set(new.pins) - set(reference.pins))
    item("pin names", not missing and not extra, f"{len(new.pins)} signal pins, reference {len(reference.pins)}"
         + (f", missing {missing[:4]}" if missing else "") + (f", extra {extra[:4]}" if extra else ""))

    common = sorted(set(new.pins) & set(reference.pins))
    turned = [f"{pin} {new.pins[pin][0]}, reference {reference.pins[pin][0]}"
              for pin in common if new.pins[pin][0] != reference.pins[pin][0]]
    item("pin directions", not turned, f"{len(turned)} differ, first {turned[0]}" if turned else f"{len(common)} agree")

    layers = lambda shapes: sorted(layer for layer, _ in shapes)
    relayered = [f"{pin} {layers(new.pins[pin][1])}, reference {layers(reference.pins[pin][1])}"
                 for pin in common if layers(new.pins[pin][1]) != layers(reference.pins[pin][1])]
    counts = {}
    for pin in common:
        for layer in layers(new.pins[pin][1]):
            counts[layer] = counts.get(layer, 0) + 1
    item("pin layers", not relayered, f"{len(relayered)} differ, first {relayered[0]}" if relayered else
         ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(counts.items())))

    moved = [f"{pin} {shape_text(new.pins[pin][1])}, reference {shape_text(reference.pins[pin][1])}"
             for pin in common if not same_shapes(new.pins[pin][1], reference.pins[pin][1])]
    item("pin shapes", not moved, f"{len(moved)} differ, first {moved[0]}" if moved else
         f"{len(common)} pins within {TOLERANCE * 1000:.1f} nm of the reference")

    rails = sorted(set(new.taps) | set(reference.taps))
    if not rails:
        item("supply taps", False, "no supply pin on either side")
    for rail in rails:
        ours, theirs = new.taps.get(rail, []), reference.taps.get(rail, [])
        ok = bool(ours) and same_shapes(ours, theirs)
        detail = f"{len(ours)} shapes, reference {len(theirs)}"
        if ours and theirs and not ok:
            first = next((a, b) for a, b in zip(ours + [None] * len(theirs), theirs + [None] * len(ours))
                         if not (a and b and same_shapes([a], [b])))
            detail += f", first difference {shape_text([first[0]]) if first[0] else 'none'}, reference {shape_text([first[1]]) if first[1] else 'none'}"
        elif ok:
            detail += f", {ours[0][0]} at x {', '.join(f'{(box[0] + box[2]) / 2:.2f}' for _, box in ours)}"
        item(f"supply taps {rail}", ok, detail)
    return failed


# planted faults: a name, an edit of the LEF text and the item that must fail

def move_pin(text):
    def edit(match):
        x0, y0, x1, y1 = (float(v) for v in match.group(2).split())
        return f"{match.group(1)}{x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g} ;"
    return re.sub(r"(PIN link_in_valid\n.*?RECT\s+)([-\d. ]+?)\s*;", edit, text, count=1, flags=re.S)


def move_tap(text):
    def edit(match):
        x0, y0, x1, y1 = (float(v) for v in match.group(2).split())
        return f"{match.group(1)}{x0 + 2:g} {y0:g} {x1 + 2:g} {y1:g} ;"
    return re.sub(r"(PIN VDD\n.*?RECT\s+)([-\d. ]+?)\s*;", edit, text, count=1, flags=re.S)


def drop_tap(text):
    return re.sub(r"(PIN VSS\n.*?)    PORT\n.*?    END\n", r"\1", text, count=1, flags=re.S)


def shift_origin(text):
    """Same layout written in a frame 10 um left and 20 um down, with ORIGIN putting it back."""
    def edit(match):
        x0, y0, x1, y1 = (float(v) for v in match.group(2).split())
        return f"{match.group(1)}{x0 - 10:.3f} {y0 - 20:.3f} {x1 - 10:.3f} {y1 - 20:.3f} ;"
    macro = re.search(r"^MACRO.*?^END dpb", text, re.S | re.M)
    obstruction = macro.group(0).find("\n  OBS")
    pins = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", edit, macro.group(0)[:obstruction])
    pins = re.sub(r"(\n  SIZE [^\n]*\n)", r"\1  ORIGIN 10 20 ;\n", pins, count=1)
    return text[:macro.start()] + pins + macro.group(0)[obstruction:] + text[macro.end():]


PLANTED = [
    ("pin link_in_valid moved up by 1 um", move_pin, "pin shapes"),
    ("pin clk renamed clk_in", lambda t: re.sub(r"PIN clk\n(.*?)END clk\n", r"PIN clk_in\n\1END clk_in\n", t, count=1, flags=re.S), "pin names"),
    ("pin rst_n on Metal4", lambda t: re.sub(r"(PIN rst_n\n.*?PORT\n\s*LAYER )Metal3", r"\1Metal4", t, count=1, flags=re.S), "pin layers"),
    ("pin step_strobe turned to an output", lambda t: re.sub(r"(PIN step_strobe\n\s*DIRECTION )INPUT", r"\1OUTPUT", t, count=1), "pin directions"),
    ("size 0.48 um wider", lambda t: re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.48:g} BY", t, count=1), "size"),
    ("one VDD tap moved by 2 um", move_tap, "supply taps VDD"),
    ("one VSS tap dropped", drop_tap, "supply taps VSS"),
]


def self_test(lef_path, reference):
    print("LEF compare: self-test, planted faults must fail")
    text = Path(lef_path).read_text()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, plant, expected in PLANTED:
            planted = plant(text)
            if planted == text:
                print(f"  FAIL self-test {name}: the fault could not be planted")
                failures += 1
                continue
            copy = Path(folder) / "planted.lef"
            copy.write_text(planted)
            failed = compare(read_lef(copy), reference, quiet=True)
            ok = expected in failed
            failures += not ok
            print(f"  {'PASS' if ok else 'FAIL'} self-test {name}: "
                  + (f"caught by {', '.join(failed)}" if failed else "not caught"))

        # a LEF cut short must not pass
        copy = Path(folder) / "short.lef"
        copy.write_text(text[:len(text) // 2])
        try:
            read_lef(copy)
            print("  FAIL self-test LEF cut in half: read as complete")
            failures += 1
        except Unreadable as error:
            print(f"  PASS self-test LEF cut in half: {error}")

        # Check that an equal layout written with an ORIGIN still passes, to show the frames are aligned.
        copy = Path(folder) / "origin.lef"
        copy.write_text(shift_origin(text))
        failed = compare(read_lef(copy), reference, quiet=True)
        failures += bool(failed)
        print(f"  {'PASS' if not failed else 'FAIL'} self-test same pins written with ORIGIN 10 20: "
              + (f"differs in {', '.join(failed)}" if failed else "no difference"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF view's size, pins and supply taps with a reference.")
    parser.add_argument("lef", help="new LEF view")
    parser.add_argument("--reference", required=True, help="reference LEF, or the drop-in reference table")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of the new LEF, each must fail")
    args = parser.parse_args()

    try:
        print(f"LEF compare: {args.lef} against {args.reference}")
        new = read_lef(args.lef)
        reference = read_reference(args.reference)
        failed = compare(new, reference)
        failures = len(failed)
        if args.self_test:
            failures += self_test(args.lef, reference)
    except (OSError, Unreadable) as error:
        sys.exit(f"LEF compare: FAIL, {error}")

    print(f"LEF compare: {'PASS' if not failures else f'FAIL, {failures} items'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
