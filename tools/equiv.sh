#!/bin/bash
# Equivalence of the flow's last netlist with the RTL, proved by eqcheck

set -u
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  echo "usage: tools/equiv.sh [--netlist FILE] [--design JSON] [--work DIR] [--rev REV] [--threads N] [--wall SECONDS] [--no-self-test]"
  echo "  --rev REV: take the RTL files of design.json from git revision REV, not from the work tree"
}

netlist=build/dpb/6_final.v
design=design.json
work=build/equiv
rev=
threads=4
wall=900
self_test=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --rev) rev=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --no-self-test) self_test=0; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 4 ;;
  esac
done

say() { echo "equiv: $*"; }
fail() { echo "equiv: FAIL, $*"; exit 1; }

# resolve the folders: eqcheck refuses paths through symbolic links
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
in=$work/in
netlist=$(realpath "$netlist") || fail "no netlist $netlist"
[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$in"
mkdir -p "$in/st" "$in/hints" "$in/synth" "$in/rtl"

# read the kit's files and the synthesis settings from the flow's settings
settings() {
  make --no-print-directory -s -f flow/settings.mk -f <(printf 'print:\n\t@echo $(%s)\n' "$1") print
}
for name in DESIGN_TOP TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW MACRO_LIBS_SLOW SYNTH_DONT_USE \
            SYNTH_EFFORT CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS SIGNOFF_SDC_DIR FUNC_SDC; do
  export "$name=$(settings "$name")"
done
top=$DESIGN_TOP
clocks=$(python3 -c "import json; print(', '.join(\"'%s'\" % c['port'] for c in json.load(open('$design'))['clocks']))")

# gather the RTL files of design.json
rtl=()
for file in $(python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))"); do
  if [ -n "$rev" ]; then
    git show "$rev:$file" > "$in/rtl/$(basename "$file")" || fail "no $file in $rev"
    rtl+=("$in/rtl/$(basename "$file")")
  else
    rtl+=("$(realpath "$file")")
  fi
done
say "netlist $netlist"
say "RTL ${#rtl[@]} files${rev:+ from $rev}, clocks $clocks, $threads threads, wall budget $wall s"

# synthesize again with the flow's script to write the inner stages as hints
start=$(date +%s)
say "synthesis for hints: started $(date +%T), log $work/synth.log"
sed 's|^synthesize .*|& -stages $::env(EQUIV_STAGES)\nwrite_hints $::env(EQUIV_HINTS)|' tools/synth.tcl > "$work/synth_stages.tcl"
grep -q -- '-stages' "$work/synth_stages.tcl" || fail "tools/synth.tcl has no synthesize line"
RTL_FILES="${rtl[*]}" THREADS=$threads EQUIV_STAGES=$in/st EQUIV_HINTS=$in/hints SYNTH_SDC=$FUNC_SDC \
  SYNTH_NETLIST=$in/synth/1_synth.v SYNTH_REPORT_DIR=$in/synth \
  gatesyn "$work/synth_stages.tcl" > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; fail "synthesis for hints, see $work/synth.log"; }
say "synthesis for hints: done in $(( $(date +%s) - start )) s"

# write the reference without the scan outputs, which the chains drive only in scan mode
start=$(date +%s)
libs=(--lib "$CELL_LIB_SLOW")
for lib in $MACRO_LIBS_SLOW; do libs+=(--lib "$lib"); done
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$in/ref.findings" -o "$in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "reference, see $work/ref.log"; }
say "reference: done in $(( $(date +%s) - start )) s, findings: $(cut -f1 -d' ' "$in/ref.findings" | sort | uniq -c | tr -s ' \n' ' ')"

# copy a netlist without the scan outputs
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF' || fail "cannot take scan_out off $1"
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
ports = [p.strip() for p in head.split('(', 1)[1].split(',')]
if 'scan_out' not in ports:
    sys.exit('no port scan_out')
ports.remove('scan_out')
head = head.split('(', 1)[0] + '(' + ',\n    '.join(ports)
body, n = re.subn(r'\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;', r'wire \1 scan_out;', body, count=1)
if n != 1:
    sys.exit('no output scan_out')
open(sys.argv[2], 'w').write(head + ');' + body)
EOF
}
strip_scan_out "$netlist" "$in/net.v"

# write a job for one candidate netlist
write_job() {
  cat > "$work/$1.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$2', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$CELL_LIB_SLOW', $(printf "'%s', " $MACRO_LIBS_SLOW | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/st', 'in/hints']
threads: $threads
budget_wall_s: $wall
report_json: '$1.report.json'
log_file: '$1.log'
EOF
}

# run eqcheck in the real work folder on one job
run_check() {
  local start=$(date +%s) code
  say "$1: eqcheck started $(date +%T), log $work/$1.log"
  (cd "$work" && eqcheck --config "$1.yaml" > "$1.out" 2>&1)
  code=$?
  say "$1: eqcheck exit $code in $(( $(date +%s) - start )) s"
  tail -5 "$work/$1.out" | sed "s/^/equiv: $1: /"
  return $code
}

# prove the netlist
write_job netlist in/net.v
run_check netlist
code=$?
case $code in
  0) say "netlist: PASS, equal to the RTL" ;;
  1) fail "the netlist differs from the RTL, see $work/netlist.out" ;;
  2) fail "no answer within the budget, see $work/netlist.out" ;;
  *) fail "eqcheck could not check (exit $code), see $work/netlist.out" ;;
esac
[ $self_test = 1 ] || exit 0

# check that a netlist with one gate's function changed is refused: the buffer or delay cell to
# link_out_valid becomes an inverter
python3 - "$in/net.v" "$in/bad.v" <<'EOF' || fail "cannot make the bad netlist"
import re, sys
text = open(sys.argv[1]).read()
cell = r'sg13g2_(?:buf_\d+|dlygate\w+)'
m = re.search(cell + r' +(\S+) *\((?:\.A\([^)]*\)\s*,\s*\.X\(link_out_valid\)|\.X\(link_out_valid\)\s*,\s*\.A\([^)]*\))\);', text)
if not m:
    sys.exit('no buffer or delay cell drives link_out_valid')
print('equiv: bad netlist: %s to link_out_valid made an inverter' % m.group(1))
instance = re.sub(r'^' + cell, 'sg13g2_inv_1', m.group(0)).replace('.X(link_out_valid)', '.Y(link_out_valid)')
open(sys.argv[2], 'w').write(text[:m.start()] + instance + text[m.end():])
EOF
write_job bad in/bad.v
run_check bad
code=$?
[ $code = 1 ] || fail "the bad netlist was not refused (exit $code, 1 wanted)"
say "bad netlist: refused as it should be"
say "PASS"
