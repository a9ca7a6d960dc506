#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan: FAIL, $*"
  exit 1
}

# ARGUMENTS
test $# -ge 2 || fail "usage: tests/scan/run.sh egs_partition|egs_top NETLIST..."
level=$1
shift
case "$level" in
  egs_partition) test $# -eq 1 || fail "egs_partition takes one netlist" ;;
  egs_top) test $# -eq 2 || fail "egs_top takes the top netlist and then the partition netlist" ;;
  *) fail "unknown level $level" ;;
esac

# TOOLS AND INPUTS
for tool in openroad iverilog vvp timeout sed grep awk; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

# dff.v is left out because it defines the kit's flops again without their UDP tables
libraries=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/empty.v"
)

bench=tests/scan/scan_tb.sv
models=(tests/scan/scan_flop.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv)
for file in "$@" "$bench" "${models[@]}" "${libraries[@]}"; do
  test -f "$file" || fail "missing file $file"
done

work=build/scan/$level
mkdir -p "$work"
rm -f "$work"/design_*.v "$work"/cone.v "$work"/chains.txt "$work"/members.txt "$work"/*.log "$work"/scan.vvp
trap 'rm -f "$work/scan.vvp"' EXIT

seconds=${SCAN_SECONDS:-900}
start=$(date +%s)

budget() {
  remaining=$((seconds - ($(date +%s) - start)))
  test "$remaining" -gt 0 || fail "no time left within ${seconds} s"
}

# TRACE
# The simulation reads the shift cone that the trace writes, or the given netlists with SCAN_FULL=1.
budget
status=0
cone=()
test "${SCAN_FULL:-0}" = 1 || cone=(SCAN_CONE="$work/cone.v")
env SCAN_LEVEL="$level" SCAN_NETLISTS="$*" SCAN_CHAINS="$work/chains.txt" "${cone[@]}" \
  timeout "$remaining" openroad -no_init -no_splash -threads 1 -exit tests/scan/trace_chains.tcl \
  > "$work/trace.log" 2>&1 || status=$?
grep "^scan:" "$work/trace.log" || true
test "$status" -ne 124 || fail "trace exceeded ${seconds} s"
test "$status" -eq 0 || fail "trace exited with $status, log in $work/trace.log"
test -s "$work/chains.txt" || fail "trace wrote no chains"

# The bench drives four chains in a partition and five at the top
expected=4
test "$level" != egs_top || expected=5
found=$(wc -l < "$work/chains.txt")
test "$found" -eq "$expected" || fail "$level has $found chains, not $expected"

netlists=("$@")
if [ "${SCAN_FULL:-0}" != 1 ]; then
  test -s "$work/cone.v" || fail "trace wrote no shift cone"
  netlists=("$work/cone.v")
fi

# SIMULATED NETLISTS
# The kit has Verilog models for RVT cells only, and LVT and SLVT cells have the same function, so
# each netlist is read through a scratch copy with every cell mapped to its RVT model. Scan flops
# are read as scan_flop, a faster model of the same function with a clock-to-QN delay.
given=()
index=0
for file in "${netlists[@]}"; do
  copy="$work/design_$index.v"
  sed -E -e 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' -e 's/\bSDFHx[1-4]_ASAP7_75t_R\b/scan_flop/g' "$file" > "$copy"
  given+=("$copy")
  index=$((index + 1))
done

library_options=()
for library in "${libraries[@]}"; do
  library_options+=(-l "$library")
done

defines=()
test "$level" != egs_top || defines+=(-DSCAN_TOP)

# COMPILE
budget
status=0
timeout "$remaining" iverilog -g2012 -o "$work/scan.vvp" -s scan_tb "${defines[@]}" "${library_options[@]}" \
  "${models[@]}" "${given[@]}" "$bench" > "$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  cat "$work/compile.log"
  test "$status" -ne 124 || fail "compile exceeded ${seconds} s"
  fail "iverilog exited with $status"
fi
compiled=$(date +%s)
echo "scan: traced and compiled in $((compiled - start)) s"

# SIMULATE
arguments=$(awk '{ printf "+length%d=%d +inverting%d=%d ", $1, $3, $1, $4 }' "$work/chains.txt")

budget
status=0
# shellcheck disable=SC2086
timeout "$remaining" vvp -n "$work/scan.vvp" $arguments > "$work/simulation.log" 2>&1 || status=$?
grep -v "finish called" "$work/simulation.log" || true
test "$status" -ne 124 || fail "simulation exceeded ${seconds} s"
test "$status" -eq 0 || fail "vvp exited with $status"
echo "scan: simulated in $(($(date +%s) - compiled)) s"
grep -q "^scan: bench PASS" "$work/simulation.log" || fail "the bench did not pass, log in $work/simulation.log"

echo "scan: PASS, $level, chain lengths $(awk '{ printf "%s%d", (NR > 1 ? " " : ""), $3 }' "$work/chains.txt")"
