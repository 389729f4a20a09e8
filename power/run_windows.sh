#!/usr/bin/env bash
# Power and IR drop of the workload windows and scan shift on the routed netlist

set -euo pipefail

build=${BUILD_DIR:-build/dpb}
run=${POWER_DIR:-build/power}
verilate=${VERILATE_CMD:-verilator}
threads=${THREADS:-4}
windows="full fund idle"
modes="$windows shift"
corners="slow fast"

say() { echo "power windows: $*"; }
fail() { echo "power windows: FAIL: $*"; exit 1; }

for variable in CELL_LIB_TYP MACRO_LIBS_TYP CELL_LIB_SLOW MACRO_LIBS_SLOW CELL_LIB_FAST MACRO_LIBS_FAST \
  MACRO_LEFS TECH_LEF CELL_LEF RCX_RULES FUNC_SDC SHIFT_SDC SIMULATOR \
  SUPPLY_VOLTS SUPPLY_VOLTS_SLOW SUPPLY_VOLTS_FAST SUPPLY_TAPS IR_LIMIT_PCT IR_LOAD_FACTOR; do
  [ -n "${!variable:-}" ] || fail "$variable is not set; run this through make power-modes"
done
design=${DESIGN_JSON:-design.json}
for file in "$build/6_final.v" "$build/6_final.def" $CELL_LIB_TYP $MACRO_LIBS_TYP "$design" "$FUNC_SDC" "$SHIFT_SDC"; do
  [ -s "$file" ] || fail "$file is missing"
done

# Check that the functional constraints clock the core at the design description's period,
# since the bench takes its period from the description and the reports their clocks from
# the constraints, and a grade's description paired with the other's constraints still runs.
period=$(jq -r '.clocks[0].period_ns' "$design")
sdc_period=$(awk '$1 == "set" && $2 == "core_period" { print $3 }' "$FUNC_SDC")
[ -n "$sdc_period" ] || fail "$FUNC_SDC sets no core_period"
awk -v a="$period" -v b="$sdc_period" 'BEGIN { exit !(a + 0 > 0 && a == b + 0) }' \
  || fail "$design clocks the core at $period ns but $FUNC_SDC at $sdc_period ns"
say "core clock $period ns from $design and $FUNC_SDC"

# Snapshot the routed design, since the flow may rewrite it during the run. The flow
# writes the netlist after the DEF, so a netlist older than its DEF is still to come.
mkdir -p "$run/sim" "$run/activity"
rm -rf "$run"/*.rpt "$run"/*.annotation "$run"/activity/*.saif "$run"/activity/*.vcd "$run/summary.txt" \
  "$run"/ir* "$run/planted_ir" "$run/modes.csv" "$run/modes.txt"
for attempt in 1 2 3 4 5 6; do
  before=$(sha256sum "$build/6_final.def" "$build/6_final.v" | cut -c1-12 | tr '\n' ' ')
  cp "$build/6_final.def" "$run/6_final.def"
  sed -E '/^\s*sg13g2_(fill|decap)_[0-9]+\s+\S+\s*\(\);$/d' "$build/6_final.v" > "$run/6_final.v"
  after=$(sha256sum "$build/6_final.def" "$build/6_final.v" | cut -c1-12 | tr '\n' ' ')
  [ "$before" = "$after" ] && [ ! "$build/6_final.v" -ot "$build/6_final.def" ] && break
  [ "$attempt" -lt 6 ] || fail "the layout in $build kept changing while it was copied"
  say "the layout in $build is being written, waiting"
  sleep 30
done
read -r def_sum netlist_sum <<< "$after"
commit=$(git rev-parse --short HEAD)
[ -z "$(git status --porcelain -- rtl tb constraints flow tools power tests/scan_shift "$design")" ] || commit="$commit+changes"
{
  echo "commit $commit"
  echo "design $design, core clock $period ns, constraints $FUNC_SDC $SHIFT_SDC"
  echo "netlist $build/6_final.v sha256 $netlist_sum"
  echo "def $build/6_final.def sha256 $def_sum"
  echo "flow key $(cat "$build/finish.key" 2>/dev/null || echo none)"
  echo "started $(date -u +%FT%TZ)"
} > "$run/run.txt"
say "run of commit $commit, netlist $netlist_sum, DEF $def_sum"

# make cell models from the typical Liberty
say "making cell models"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB_TYP; write_verilog -noattr $run/sim/cells.v" \
  || fail "the cell models were not made"
sram_models=""
for lib in $MACRO_LIBS_TYP; do
  macro=$(basename "$lib" | sed -E 's/_(typ|slow|fast)_.*//')
  model="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$macro.v"
  [ -s "$model" ] || fail "no simulation model $model"
  sram_models="$sram_models $model"
done
sram_models="$sram_models $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# take the bench's files and the packages it imports from the design description
packages=$(jq -r '.files[] | select(endswith("_pkg.sv"))' "$design")
bench_files=$(jq -r '.bench.files[]' "$design")
bench_dirs=$(jq -r '.bench.inc[] | "+incdir+" + .' "$design")
[ -n "$bench_files" ] || fail "$design names no bench files"

# Build the bench around the netlist. The build is kept while the netlist and sources are the same.
sources="$run/sim/cells.v power/clock_gate.v $sram_models $run/6_final.v $packages $bench_files power/power_main.cpp"
build_key=$(cat $sources $(jq -r '.bench.inc[]' "$design" | sed 's|$|/*|') 2>/dev/null | sha256sum | cut -c1-16)
objects="$run/sim/obj"
if [ "$(cat "$run/sim/build.key" 2>/dev/null)" != "$build_key" ]; then
  say "building the bench on the netlist with $verilate (log $run/sim/build.log)"
  rm -rf "$objects"
  start=$(date +%s)
  $verilate --cc --exe --build -j "$threads" --timing --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial 0 --x-assign 0 --top-module dpb_tb $bench_dirs \
    -Mdir "$objects" -o dpb_power $sources > "$run/sim/build.log" 2>&1 \
    || { tail -20 "$run/sim/build.log"; fail "the bench did not build on the netlist"; }
  echo "$build_key" > "$run/sim/build.key"
  say "built in $(( $(date +%s) - start )) s"
fi
bench="$objects/dpb_power"
plusargs="+test=workload +period_ns=$period"

# Run the workload once for its window times.
say "running the workload for its windows (log $run/sim/workload.log)"
start=$(date +%s)
"$bench" $plusargs > "$run/sim/workload.log" 2>&1 || say "the workload run ended with an error"
say "ran in $(( $(date +%s) - start )) s"
grep '^FIGURE' "$run/sim/workload.log" > "$run/figures.txt" || true
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$run/figures.txt"
}
window_args=""
for window in $windows; do
  from=$(figure "${window}_start_ns")
  to=$(figure "${window}_end_ns")
  [ -n "$from" ] && [ -n "$to" ] || { tail -5 "$run/sim/workload.log"; fail "the workload printed no ${window} window"; }
  say "$window window from $from to $to ns"
  window_args="$window_args +power_window=$window,$from,$to"
done

# Run it again with each window traced. The run must repeat the first exactly.
say "running the workload with the windows traced (log $run/sim/traced.log)"
start=$(date +%s)
"$bench" $plusargs +power_dir="$run/activity" $window_args > "$run/sim/traced.log" 2>&1 \
  || say "the traced run ended with an error"
say "ran in $(( $(date +%s) - start )) s"
grep '^FIGURE' "$run/sim/traced.log" | cmp -s - "$run/figures.txt" \
  || fail "the traced run did not repeat the first run's figures"
bench_verdict=PASS
for log in "$run/sim/workload.log" "$run/sim/traced.log"; do
  grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || bench_verdict=FAIL
done
say "$bench_verdict: the workload on the netlist ends in $(grep -E '^BENCH (PASS|FAIL)' "$run/sim/workload.log" | tail -1 || echo 'no verdict')"

# Cut each window out of its trace.
for window in $windows; do
  python3 power/saif_window.py "$run/activity/$window.trace.saif" "$run/activity/$window.probe.saif" \
    "$run/activity/$window.saif" || fail "no activity for the $window window"
done

# Shift random data through every chain at 25 MHz, with the nets dumped once the chains are full.
say "shifting the scan chains for their activity (log $run/scan_shift.log)"
start=$(date +%s)
python3 tests/scan_shift/scan_shift.py "$run/6_final.v" --work "$run/scan_shift" --activity "$run/activity/shift.vcd" \
  > "$run/scan_shift.log" 2>&1 || { tail -20 "$run/scan_shift.log"; fail "the scan shift did not pass on the netlist"; }
grep -E "^scan shift: (activity|PASS)" "$run/scan_shift.log" | sed 's/^/  /'
say "shifted in $(( $(date +%s) - start )) s"

# Report power and drop of the functional windows, then of scan shift on the same wires.
export POWER_RUN_DIR=$run SUPPLY_VOLTS
say "reporting power and IR drop of $windows (log $run/power.log)"
start=$(date +%s)
POWER_SESSION=func POWER_SDC=$FUNC_SDC POWER_SCOPE=dpb_tb/dut POWER_WINDOWS=$windows \
  openroad -no_init -no_splash -threads "$threads" -exit power/windows.tcl > "$run/power.log" 2>&1 \
  || { tail -20 "$run/power.log"; fail "the power reports were not made"; }
say "reported in $(( $(date +%s) - start )) s"
say "reporting power and IR drop of scan shift (log $run/power_shift.log)"
start=$(date +%s)
POWER_SESSION=shift POWER_SDC=$SHIFT_SDC POWER_SCOPE=scan_shift_tb/dut POWER_WINDOWS=shift POWER_SPEF=$run/6_final.spef \
  openroad -no_init -no_splash -threads "$threads" -exit power/windows.tcl > "$run/power_shift.log" 2>&1 \
  || { tail -20 "$run/power_shift.log"; fail "the scan shift power reports were not made"; }
say "reported in $(( $(date +%s) - start )) s"

# report the full window again at the slow and fast corners
for corner in $corners; do
  volts_variable=SUPPLY_VOLTS_${corner^^}
  say "reporting power and IR drop of the full window at the $corner corner (log $run/power_$corner.log)"
  start=$(date +%s)
  POWER_SESSION=corner POWER_CORNER=$corner SUPPLY_VOLTS=${!volts_variable} POWER_SDC=$FUNC_SDC \
    POWER_SCOPE=dpb_tb/dut POWER_WINDOWS=full POWER_SPEF=$run/6_final.spef \
    openroad -no_init -no_splash -threads "$threads" -exit power/windows.tcl > "$run/power_$corner.log" 2>&1 \
    || { tail -20 "$run/power_$corner.log"; fail "the $corner corner's power reports were not made"; }
  say "reported in $(( $(date +%s) - start )) s"
done

# judge the targets
verdict=0
python3 power/check_power.py "$run" --windows $windows --bench "$bench_verdict" --planted "$run/planted.annotation" \
  | tee "$run/summary.txt" || verdict=1

# Give the targets the full window's reports in place of the others, which must fail.
planted="$run/planted"
rm -rf "$planted"
mkdir -p "$planted/activity"
for window in $windows; do
  ln -s "$(realpath "$run/activity/full.saif")" "$planted/activity/$window.saif"
  cp "$run/power_full.rpt" "$planted/power_$window.rpt"
  cp "$run/power_full_srams.rpt" "$planted/power_${window}_srams.rpt"
  cp "$run/full.annotation" "$planted/$window.annotation"
done
python3 power/check_power.py "$planted" --windows $windows > "$planted/check.log" || true
if grep -q "FAIL: idle/full standard-cell power 100.0%" "$planted/check.log"; then
  say "the targets fail as they must with the full window's power in every window"
else
  say "FAIL: the targets were not refused with the full window's power in every window (see $planted/check.log)"
  verdict=1
fi

# summarize every mode and judge the drop, with a grid fed at one tap a rail that must fail
python3 power/report_modes.py "$run" --modes $modes --limit "$IR_LIMIT_PCT" --load-factor "$IR_LOAD_FACTOR" \
  --supply "$SUPPLY_VOLTS" --taps "$SUPPLY_TAPS" --corners slow="$SUPPLY_VOLTS_SLOW" fast="$SUPPLY_VOLTS_FAST" \
  --csv "$run/modes.csv" --table "$run/modes.txt" \
  --self-test "$run/planted_ir" || verdict=1
[ "$verdict" = 0 ] && say "PASS" || say "FAIL"
exit "$verdict"
