#!/bin/bash
# Four-state check of the control outputs after reset, run with Poppy from the project's root.
#
# The check first runs without any reset and must then see a result other than the
# expected one, so every call shows that it can fail. The real run must exit without
# error and print exactly tests/cases/four_state/expected.txt.

set -u
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=${FOUR_STATE_DIR:-build/four_state}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# list the kit models, the design and the four-state testbench
{
  echo +define+FUNCTIONAL
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))"
  echo tests/four_state/four_state_tb.sv
} > "$out/files.f" || { echo "four_state: FAIL, no file list"; exit 1; }

# run one simulation and keep its result lines
simulate() {
  local name=$1
  shift
  echo "four_state: running $name"
  poppy sim -f "$out/files.f" --top four_state_tb --seed 1 "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep '^four_state:' "$out/$name.log" | grep -v '^four_state: running' > "$out/$name.result"
  return $status
}

# a run without reset must not match
simulate no_reset +no_reset
if cmp -s "$out/no_reset.result" tests/cases/four_state/expected.txt; then
  echo "four_state: FAIL, the run without reset matched the expected result"
  exit 1
fi
echo "four_state: the run without reset differs, as it must:"
diff tests/cases/four_state/expected.txt "$out/no_reset.result" | sed 's/^/  /'

# the real run
simulate reset
status=$?
errors=$(grep -c '^ERROR' "$out/reset.log")
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ]; then
  echo "four_state: FAIL, the simulator exited with $status and $errors errors (see $out/reset.log)"
  grep '^ERROR' "$out/reset.log" | sort | uniq -c | sed 's/^/  /'
  exit 1
fi
if ! cmp -s "$out/reset.result" tests/cases/four_state/expected.txt; then
  echo "four_state: FAIL, result differs from tests/cases/four_state/expected.txt"
  diff tests/cases/four_state/expected.txt "$out/reset.result" | sed 's/^/  /'
  exit 1
fi
echo "four_state: PASS"
