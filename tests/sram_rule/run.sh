#!/usr/bin/env bash
# Runs sram_rule_tb.sv once per case on each SRAM wrapper and compares the
# simulator's exit code with the expected one, 0 where the wrapper's rules hold
# and 1 where a case breaks one. A case that must fail must also log its reason.
#   none, cutonly, scan                 both wrappers          pass
#   edge, cut                           both wrappers          fail, A_BIST_EN rule
#   scan, A_MEN not held                copy of 256x48         fail, scan hold
#   scan, A_BIST_MEN not held           copy of 512x32         fail, scan hold
# SIMULATOR names the simulator command, which takes +define+, --top, source
# files and plusargs and exits 1 on an error. A case that does not reach its
# end line, and any other outcome, fails this check.
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
work=${1:-build/sram_rule}
[ -n "${SIMULATOR:-}" ] || { echo "sram rule: FAIL: SIMULATOR is not set"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "sram rule: FAIL: PDK_ROOT is not set"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
status=0

# run one case: label, size, wrapper source, case, expected exit, reason to log
run_case() {
  local label=$1 size=$2 wrapper=$3 name=$4 want=$5 reason=$6
  local log=$work/$label.log define=
  [ "$size" = 512x32 ] && define=+define+SRAM_512X32
  $SIMULATOR --top sram_rule_tb +define+FUNCTIONAL $define \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v" \
    "$wrapper" "$here/sram_rule_tb.sv" +case=$name > "$log" 2>&1
  local got=$?
  if ! grep -q "case $name ended" "$log"; then
    echo "sram rule: FAIL: $label did not reach its end (exit $got, log $log)"
    status=1
  elif [ "$got" != "$want" ]; then
    echo "sram rule: FAIL: $label exited $got, expected $want (log $log)"
    status=1
  elif [ -n "$reason" ] && ! grep -q "$reason" "$log"; then
    echo "sram rule: FAIL: $label exited $got but logged no '$reason' (log $log)"
    status=1
  else
    echo "sram rule: $label exited $got as expected${reason:+: $(grep -m1 "$reason" "$log")}"
  fi
}

# run the cases on both wrappers
for size in 256x48 512x32; do
  for pair in none:0 edge:1 cutonly:0 cut:1 scan:0; do
    name=${pair%%:*}
    want=${pair##*:}
    reason=
    [ "$want" = 1 ] && reason="next to an A_BIST_EN change"
    run_case "${size}_$name" $size "$rtl/dpb_sram_$size.sv" $name $want "$reason"
  done
done

# Plant a hold fault in a copy of each wrapper by dropping the scan_mode term
# from one enable. The copies stay in the work folder, away from rtl/.
for fault in 256x48:port_men 512x32:port_bist_men; do
  size=${fault%%:*}
  enable=${fault##*:}
  copy=$work/fault_$enable/dpb_sram_$size.sv
  mkdir -p "$(dirname "$copy")"
  sed "s/^\( *assign $enable = .*\) && !scan_mode;/\1;/" "$rtl/dpb_sram_$size.sv" > "$copy"
  if cmp -s "$copy" "$rtl/dpb_sram_$size.sv"; then
    echo "sram rule: FAIL: could not drop scan_mode from $enable in a copy of dpb_sram_$size"
    status=1
    continue
  fi
  run_case "${size}_scan_fault_$enable" $size "$copy" scan 1 "SRAM enabled in scan mode"
done

[ $status = 0 ] && echo "sram rule: PASS" || echo "sram rule: FAIL"
exit $status
