#!/usr/bin/env python3
"""Speed grade check"""

import argparse
import json
import re
import shutil
import sys
import tempfile
import tomllib
from pathlib import Path

BASE_CONFIG = "signoff/dpb.toml"
GRADE_CONFIG = "signoff/dpb_160.toml"
GRADE_PERIOD = 6.25
CLOCK = "clk"
UNCERTAINTY_SHARE = 0.03
PERIOD_LINES = {"core_period": re.compile(r"^\s*set\s+core_period\s+(\S+)\s*$"),
                "core_setup_uncertainty": re.compile(r"^\s*set\s+core_setup_uncertainty\s+(\S+)\s*$")}


class Unreadable(Exception):
    pass


def load(root, path, reader):
    try:
        return reader((root / path).read_bytes())
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}") from None
    except (ValueError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"can't parse {path}: {error}") from None


def differences(a, b, where=""):
    """Paths at which two parsed documents differ."""
    if isinstance(a, dict) and isinstance(b, dict):
        found = []
        for key in sorted(set(a) | set(b)):
            if key not in a or key not in b:
                found.append(f"{where}.{key} only in {'the grade' if key in b else 'the base'}")
            else:
                found += differences(a[key], b[key], f"{where}.{key}")
        return found
    if isinstance(a, list) and isinstance(b, list):
        if len(a) != len(b):
            return [f"{where} has {len(a)} entries in the base and {len(b)} in the grade"]
        return [d for i, (p, q) in enumerate(zip(a, b)) for d in differences(p, q, f"{where}[{i}]")]
    if a != b or type(a) is not type(b):
        return [f"{where} is {a!r} in the base and {b!r} in the grade"]
    return []


def clock(design, path):
    clocks = [entry for entry in design.get("clocks", []) if entry.get("port") == CLOCK]
    if len(clocks) != 1:
        raise Unreadable(f"{path} has {len(clocks)} clocks on port {CLOCK}")
    return clocks[0]


def sdc_skeleton(root, path):
    """Lines of an SDC file with the title and the period settings reduced to markers, and the settings."""
    try:
        lines = (root / path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path} has no title comment")
    skeleton, settings = ["# title"], {}
    for line in lines[1:]:
        for name, pattern in PERIOD_LINES.items():
            found = pattern.match(line)
            if found:
                if name in settings:
                    raise Unreadable(f"{path} sets {name} twice")
                try:
                    settings[name] = float(found.group(1))
                except ValueError:
                    raise Unreadable(f"{path} sets {name} to '{found.group(1)}'") from None
                skeleton.append(f"set {name} (grade's value)")
                break
        else:
            skeleton.append(line.rstrip())
    return skeleton, settings


def design_sdc(design):
    """Constraint files that a design description gives the flow, or an empty list."""
    flow = design.get("flow")
    files = flow.get("sdc") if isinstance(flow, dict) else None
    return files if isinstance(files, list) else []


def grade_path(path):
    """The grade's file for one of the base's constraint files."""
    found = re.fullmatch(r"constraints/dpb\.(\w+)\.sdc", path) if isinstance(path, str) else None
    return f"constraints/dpb_160.{found.group(1)}.sdc" if found else None


def check(root, quiet=False):
    """Names of the items that fail."""
    failed = []

    def item(name, ok, detail):
        if not ok:
            failed.append(f"{name} ({detail})")
        if not quiet:
            print(f"  {'PASS' if ok else 'FAIL'} {name}: {detail}")

    base_config = load(root, BASE_CONFIG, lambda data: tomllib.loads(data.decode()))
    grade_config = load(root, GRADE_CONFIG, lambda data: tomllib.loads(data.decode()))

    # sign-off configurations
    for key in ("include", "design"):
        if not isinstance(base_config.get(key), str) or not isinstance(grade_config.get(key), str):
            raise Unreadable(f"{BASE_CONFIG} or {GRADE_CONFIG} gives no {key}")
    base_modes, grade_modes = base_config.get("mode", []), grade_config.get("mode", [])
    if not base_modes or len(base_modes) != len(grade_modes):
        raise Unreadable(f"{len(base_modes)} modes in {BASE_CONFIG} and {len(grade_modes)} in {GRADE_CONFIG}")
    pairs, wrong = [], []
    for base_mode, grade_mode in zip(base_modes, grade_modes):
        base_files, grade_files = base_mode.get("sdc", []), grade_mode.get("sdc", [])
        expected = [grade_path(path) for path in base_files]
        if grade_files != expected:
            wrong.append(f"mode {grade_mode.get('name')} reads {grade_files}, expected {expected}")
        pairs += [(a, b) for a, b in zip(base_files, grade_files)]
    item("signoff mode sdc", not wrong, wrong[0] if wrong else
         ", ".join(f"{mode['name']} {mode['sdc']}" for mode in grade_modes))

    stripped = []
    for config in (base_config, grade_config):
        copy = {key: value for key, value in config.items() if key not in ("include", "design")}
        copy["mode"] = [{key: value for key, value in mode.items() if key != "sdc"} for mode in config["mode"]]
        stripped.append(copy)
    found = differences(*stripped)
    item("signoff rest", not found, f"{len(found)} differences, first {found[0]}" if found else
         f"{len(stripped[1])} tables and keys equal, {len(grade_config.get('fault', []))} faults, "
         f"{len(grade_config.get('crossing', []))} crossings, {len(grade_config.get('macro', []))} macros")
    limits = root / grade_config["include"]
    item("signoff limits", grade_config["include"] != base_config["include"] and limits.is_file(),
         f"{grade_config['include']}{'' if limits.is_file() else ', missing'}, base {base_config['include']}")

    # design descriptions
    base_design = load(root, base_config["design"], json.loads)
    grade_design = load(root, grade_config["design"], json.loads)
    base_clock, grade_clock = clock(base_design, base_config["design"]), clock(grade_design, grade_config["design"])
    ok = grade_clock.get("period_ns") == GRADE_PERIOD and grade_clock.get("target_ns") == GRADE_PERIOD
    item("design clock", ok, f"{CLOCK} period {grade_clock.get('period_ns')} ns, target {grade_clock.get('target_ns')} ns, "
         f"base {base_clock.get('period_ns')} and {base_clock.get('target_ns')} ns")
    base_sdc, grade_sdc = design_sdc(base_design), design_sdc(grade_design)
    expected_sdc = [grade_path(path) for path in base_sdc]
    missing = [path for path in grade_sdc if not isinstance(path, str) or not (root / path).is_file()]
    ok = bool(grade_sdc) and grade_sdc == expected_sdc and not missing
    item("design sdc", ok, f"flow.sdc {grade_sdc}" + (f", expected {expected_sdc}" if grade_sdc != expected_sdc else "")
         + (f", missing {missing}" if missing else "") + f", base {base_sdc}")
    if ok:
        pairs += [(a, b) for a, b in zip(base_sdc, grade_sdc) if (a, b) not in pairs]

    expected = json.loads(json.dumps(base_design))
    clock(expected, base_config["design"]).update(period_ns=grade_clock.get("period_ns"), target_ns=grade_clock.get("target_ns"))
    if isinstance(expected.get("flow"), dict) and "sdc" in expected["flow"] and grade_sdc:
        expected["flow"]["sdc"] = grade_sdc
    found = differences(expected, grade_design)
    item("design rest", not found, f"{len(found)} differences, first {found[0]}" if found else
         f"{grade_config['design']} equals {base_config['design']} but for {CLOCK}'s period and target and flow.sdc")

    # constraints
    for base_file, grade_file in pairs:
        base_lines, base_settings = sdc_skeleton(root, base_file)
        grade_lines, grade_settings = sdc_skeleton(root, grade_file)
        extra = [line for line in grade_lines if line not in base_lines]
        lost = [line for line in base_lines if line not in grade_lines]
        same = base_lines == grade_lines
        detail = (f"{len(grade_lines)} lines equal to {base_file}'s but for the title and period settings" if same else
                  f"differs from {base_file}" + (f", added '{extra[0]}'" if extra else "") + (f", lost '{lost[0]}'" if lost else "")
                  + ("" if extra or lost else ", lines in another order"))
        item(f"sdc {grade_file}", same, detail)
        if base_settings.get("core_period") not in (None, base_clock.get("period_ns")):
            item(f"sdc {base_file} period", False, f"core_period {base_settings['core_period']} ns, "
                 f"design {base_clock.get('period_ns')} ns")
        if grade_settings:
            period = grade_settings.get("core_period")
            uncertainty = grade_settings.get("core_setup_uncertainty")
            ok = period == grade_clock.get("period_ns") and uncertainty is not None and \
                abs(uncertainty - UNCERTAINTY_SHARE * period) <= 0.0005
            item(f"sdc {grade_file} period", ok, f"core_period {period} ns, core_setup_uncertainty {uncertainty} ns, "
                 f"design {grade_clock.get('period_ns')} ns and {UNCERTAINTY_SHARE:.0%} of it")
    return failed


# planted faults: a name, the file, an edit and whether the check must fail

def drop_first_fault(text):
    return re.sub(r"\n\[\[fault\]\]\n[^\[]*", "\n", text, count=1)


PLANTED = [
    ("reset port renamed in the grade's design", "design_160.json",
     lambda t: t.replace('"port": "rst_n"', '"port": "rst_b"', 1), True),
    ("a test seed changed in the grade's design", "design_160.json",
     lambda t: t.replace("+seed=3", "+seed=33", 1), True),
    ("apb_clk at 15 ns in the grade's design", "design_160.json",
     lambda t: re.sub(r'("port": "apb_clk",\s*"period_ns": )20\.0', r"\g<1>15.0", t, count=1), True),
    ("clk target left at 7.692 ns in the grade's design", "design_160.json",
     lambda t: t.replace('"target_ns": 6.25', '"target_ns": 7.692', 1), True),
    ("grade's design cut short", "design_160.json", lambda t: t[:len(t) // 2], True),
    ("the grade's design on the base's functional constraints", "design_160.json",
     lambda t: t.replace('"constraints/dpb_160.func.sdc"', '"constraints/dpb.func.sdc"', 1), True),
    ("the grade's design on the grade's shift constraints", "design_160.json",
     lambda t: t.replace('"constraints/dpb_160.func.sdc"', '"constraints/dpb_160.shift.sdc"', 1), True),
    ("the grade's design on a missing file", "design_160.json",
     lambda t: t.replace('"constraints/dpb_160.func.sdc"', '"constraints/dpb_160.function.sdc"', 1), True),
    ("an extra file in the grade's design", "design_160.json",
     lambda t: t.replace('"constraints/dpb_160.func.sdc"', '"constraints/dpb_160.func.sdc",\n      "constraints/dpb_160.shift.sdc"', 1), True),
    ("no constraints in the grade's design", "design_160.json",
     lambda t: re.sub(r'"sdc": \[[^\]]*\]', '"sdc": []', t, count=1), True),
    ("the base's design on the grade's constraints", "design.json",
     lambda t: t.replace('"constraints/dpb.func.sdc"', '"constraints/dpb_160.func.sdc"', 1), True),
    ("an extra line in the grade's functional constraints", "constraints/dpb_160.func.sdc",
     lambda t: t + "set_max_fanout 16 [current_design]\n", True),
    ("the period line dropped from the grade's functional constraints", "constraints/dpb_160.func.sdc",
     lambda t: re.sub(r"^set core_period .*\n", "", t, count=1, flags=re.M), True),
    ("setup uncertainty 0.25 ns in the grade", "constraints/dpb_160.func.sdc",
     lambda t: re.sub(r"^set core_setup_uncertainty .*$", "set core_setup_uncertainty 0.25", t, count=1, flags=re.M), True),
    ("an extra line in the grade's shift constraints", "constraints/dpb_160.shift.sdc",
     lambda t: t + "set_max_transition 1.0 [current_design]\n", True),
    ("a fault dropped from the grade's configuration", GRADE_CONFIG, drop_first_fault, True),
    ("the extra DRC rules off in the grade's configuration", GRADE_CONFIG,
     lambda t: t.replace("extra_rules = true", "extra_rules = false", 1), True),
    ("the grade's shift mode on the base's constraints", GRADE_CONFIG,
     lambda t: t.replace('"constraints/dpb_160.shift.sdc"', '"constraints/dpb.shift.sdc"', 1), True),
    ("a comment added to the grade's configuration", GRADE_CONFIG,
     lambda t: t.replace("[[fault]]", "# planted comment\n[[fault]]", 1), False),
    ("a new title for the grade's shift constraints", "constraints/dpb_160.shift.sdc",
     lambda t: "# Converter bank, scan shift, planted title\n" + t.split("\n", 1)[1], False),
]


def copy_sources(root, folder):
    config = tomllib.loads((root / GRADE_CONFIG).read_text())
    base = tomllib.loads((root / BASE_CONFIG).read_text())
    files = {BASE_CONFIG, GRADE_CONFIG, config["design"], base["design"], config["include"]}
    files |= {path for settings in (base, config) for mode in settings["mode"] for path in mode["sdc"]}
    files |= {path for design in (config["design"], base["design"])
              for path in design_sdc(json.loads((root / design).read_text()))}
    for path in files:
        (folder / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(root / path, folder / path)


def self_test(root):
    print("grade check: self-test, planted faults must fail and harmless edits pass")
    failures = 0
    for name, path, plant, must_fail in PLANTED:
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            copy_sources(root, folder)
            text = (folder / path).read_text()
            planted = plant(text)
            if planted == text:
                print(f"  FAIL self-test {name}: the edit could not be made")
                failures += 1
                continue
            (folder / path).write_text(planted)
            try:
                failed = check(folder, quiet=True)
                verdict = f"caught by {', '.join(failed)}" if failed else "no difference found"
            except Unreadable as error:
                failed = ["unreadable"]
                verdict = f"stopped, {error}"
            ok = bool(failed) == must_fail
            failures += not ok
            print(f"  {'PASS' if ok else 'FAIL'} self-test {name}: {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that the 160 MHz grade differs from the 130 MHz design only in the core clock.")
    parser.add_argument("--root", default=".", help="repository folder")
    parser.add_argument("--self-test", action="store_true", help="plant differences in copies, each must fail")
    args = parser.parse_args()
    root = Path(args.root)

    print(f"grade check: {GRADE_CONFIG} against {BASE_CONFIG}")
    try:
        failures = len(check(root))
        if args.self_test:
            failures += self_test(root)
    except (OSError, KeyError, Unreadable) as error:
        sys.exit(f"grade check: FAIL, {error}")
    print(f"grade check: {'PASS' if not failures else f'FAIL, {failures} items'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
