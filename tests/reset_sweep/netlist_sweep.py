#!/usr/bin/env python3
"""APB reset sweep of the testbench on netlists"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH_TOP = "dpb_tb"
BENCH_FILES = ["dpb_model.sv", "dpb_tb_if.sv", "dpb_bench.sv", "dpb_tests.sv", "dpb_tb.sv"]

# the crossing clear's test-mode select in the core's peer reset, whose A0 is the crossing flag
# itself or a buffer or delay cell of it (hold repair may put one in front of the mux)
PEER_FLAG = r"\u_core_peer_reset.crossing_live "
BUFFER = re.compile(r"sg13g2_(?:buf|dlygate)\w*\s+\S+\s*\(\s*\.A\(([^)]*)\),\s*\.X\(([^)]*)\)\);")


def peer_mux(text):
    """Pattern of the mux whose A0 carries the crossing flag, through buffers and delay cells."""
    nets = {PEER_FLAG}
    grown = True
    while grown:
        grown = False
        for source, sink in BUFFER.findall(text):
            if source in nets and sink not in nets:
                nets.add(sink)
                grown = True
    choice = "|".join(re.escape(net) for net in sorted(nets))
    return re.compile(r"(sg13g2_mux2_\w+\s+\S+\s*\(\s*\.A0\((?:" + choice + r")\),"
                      r"\s*\.A1\([^)]*\),\s*\.S\()([^)]*)(\))")


def fail(message):
    print(f"reset sweep: FAIL: {message}", flush=True)
    sys.exit(1)


def make_models(liberty, path):
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {path}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not path.exists():
        fail(f"the cell models were not made: {result.stdout[-500:]}")


def plant_bypass(netlist, path):
    """Copy the netlist with the core's crossing clear held in its test-mode bypass."""
    text = Path(netlist).read_text()
    pattern = peer_mux(text)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{netlist} has {len(found)} muxes that select u_core_peer_reset.crossing_live, not one")
    text = pattern.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text)
    path.write_text(text)


def file_list(work, label, netlist):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    entries = [
        "+define+FUNCTIONAL",
        str(work / "cells.v"),
        str(ROOT / "tests" / "scan_shift" / "clock_gates.v"),
        str(ROOT / "tb" / "dpb_sram_plan_pkg.sv"),
        str(pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        str(ROOT / "tb" / "dpb_sram_models.sv"),
    ]
    entries += [str(ROOT / "rtl" / "dpb_pkg.sv"), str(Path(netlist).resolve())]
    entries += [str(ROOT / "tb" / name) for name in BENCH_FILES]
    path = work / f"{label}.f"
    path.write_text("\n".join(entries) + "\n")
    return path


def run(simulator, work, files, name, options, seed, period, timeout):
    """Run one sweep; return (passed, log text)."""
    command = simulator + ["-f", str(files), "--top", BENCH_TOP] + options + ["+test=reset_sweep", f"+seed={seed}",
                                                                             f"+period_ns={period}"]
    log = work / f"{name}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"{name} ran past {timeout} s")
    except FileNotFoundError:
        fail(f"the simulator {simulator[0]} is not installed")
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = (result.returncode == 0 and "BENCH FAIL" not in result.stdout
              and "BENCH PASS" in lines[-1:] and not any("ERROR" in line for line in lines))
    return passed, result.stdout, log


def table(text):
    """Edge counts at which loads were carried out, from the bench's summary."""
    taken = []
    lost = []
    for edges, loads, carried in re.findall(r"^dpb_tb: sweep (\d+\+?)\s+(\d+)\s+(\d+)\s+\d+\s+\d+\s+\d+\s+\d+\s*$",
                                            text, re.M):
        if int(carried) > 0:
            taken.append(edges)
        if int(carried) < int(loads):
            lost.append(edges)
    return taken, lost


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST of the block")
    parser.add_argument("--work", default="build/reset_sweep")
    parser.add_argument("--periods", nargs="+", default=["7.692", "6.25"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2])
    parser.add_argument("--start", type=int, default=3, help="seed of the random start state")
    parser.add_argument("--plant", help="label of the netlist in which the crossing clear's bypass is planted")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--liberty", default=None, help="Liberty that the cell models are made from")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        fail("SIMULATOR is not set; it names the simulator command, which takes -f FILE --top TOP and plusargs")
    random_start = os.environ.get("SIM_RANDOM_START", "")
    if "{seed}" not in random_start:
        fail("SIM_RANDOM_START is not set; it gives the simulator's options for a random start state, with {seed}")
    record_start = os.environ.get("SIM_RECORD_START", "")
    if "{seed}" not in record_start:
        fail("SIM_RECORD_START is not set; it gives the simulator's options for a random start of the step record's cells, with {seed}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # make cell models from the Liberty
    liberty = args.liberty or str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    print(f"reset sweep: making cell models from {liberty}", flush=True)
    make_models(liberty, work / "cells.v")

    netlists = {}
    for entry in args.netlists:
        label, _, path = entry.partition("=")
        if not path or not Path(path).is_file():
            fail(f"no netlist {entry}")
        netlists[label] = path

    # Run every netlist, period and bench seed from X and from a random start. The X start gives
    # the step record's cells, which no reset clears, a random start as in silicon.
    starts = {"x": shlex.split(record_start.format(seed=args.start)), "random": shlex.split(random_start.format(seed=args.start))}
    failed = 0
    runs = 0
    for label, path in netlists.items():
        files = file_list(work, label, path)
        for period in args.periods:
            for seed in args.seeds:
                for start, options in starts.items():
                    name = f"{label}-{period}-seed{seed}-{start}"
                    passed, text, log = run(simulator, work, files, name, options, seed, period, args.timeout)
                    runs += 1
                    taken, lost = table(text)
                    print(f"reset sweep: {name}: {'pass' if passed else 'FAIL'}, loads carried out at edge counts "
                          f"{','.join(taken) or 'none'}", flush=True)
                    if not passed:
                        failed += 1
                        print(f"reset sweep: see {log}", flush=True)

    # The bypass must lose loads at four and five edges at both periods.
    caught = 0
    if args.plant:
        if args.plant not in netlists:
            fail(f"no netlist labelled {args.plant} to plant into")
        planted = work / "planted.v"
        plant_bypass(netlists[args.plant], planted)
        print(f"reset sweep: planting the crossing clear's test-mode bypass into {args.plant}, which must fail", flush=True)
        files = file_list(work, "planted", planted)
        for period in args.periods:
            name = f"planted-{period}-seed{args.seeds[0]}-x"
            passed, text, log = run(simulator, work, files, name, [], args.seeds[0], period, args.timeout)
            taken, lost = table(text)
            missed = [line for line in text.splitlines() if "not carried out" in line]
            if passed or not missed:
                print(f"reset sweep: {name}: passed or failed without a lost request (see {log})", flush=True)
                failed += 1
                continue
            caught += 1
            print(f"reset sweep: {name}: fails as it must, loads lost at edge counts {','.join(lost)}", flush=True)
            print(f"  {missed[0]}", flush=True)

    if failed:
        fail(f"{failed} runs did not end as they must")
    print(f"reset sweep: PASS, {runs} runs on {len(netlists)} netlists"
          + (f", and the planted bypass fails at {caught} periods" if args.plant else ""), flush=True)


if __name__ == "__main__":
    main()
