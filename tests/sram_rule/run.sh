#!/usr/bin/env bash
# Runs sram_rule_tb.sv once per case and compares the simulator's exit code
# with the expected one: 0 where the wrapper's rule holds, 1 where the rule is
# broken at a clock edge. SIMULATOR names the simulator command, which takes
# +define+, --top, source files and plusargs and exits 1 on a failed
# assertion. Any other outcome fails this check.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-build/sram_rule}
[ -n "${SIMULATOR:-}" ] || { echo "sram rule: FAIL: SIMULATOR is not set"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "sram rule: FAIL: PDK_ROOT is not set"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
status=0
for pair in none:0 edge:1 cutonly:0 cut:1; do
  name=${pair%%:*}
  want=${pair##*:}
  $SIMULATOR --top sram_rule_tb +define+FUNCTIONAL \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$here/../../rtl/dpb_sram_256x48.sv" "$here/sram_rule_tb.sv" +case=$name > "$work/$name.log" 2>&1
  got=$?
  if ! grep -q "case $name ended" "$work/$name.log"; then
    echo "sram rule: FAIL: case $name did not reach its end (exit $got, log $work/$name.log)"
    status=1
  elif [ "$got" != "$want" ]; then
    echo "sram rule: FAIL: case $name exited $got, expected $want (log $work/$name.log)"
    status=1
  else
    echo "sram rule: case $name exited $got as expected"
  fi
done
[ $status = 0 ] && echo "sram rule: PASS" || echo "sram rule: FAIL"
exit $status
