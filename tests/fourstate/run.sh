#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "fourstate: FAIL, $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout sed grep; do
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

bench=tests/fourstate/fourstate_tb.sv
for file in rtl/egs_pkg.sv rtl/egs_top.sv rtl/egs_partition.sv "$bench" tb/models/fakeram7_256x32.sv \
            tb/models/fakeram_256x64.sv "${libraries[@]}" "$@"; do
  test -f "$file" || fail "missing file $file"
done

work=build/fourstate
mkdir -p "$work"
rm -f "$work"/design_*.v "$work"/fourstate.vvp "$work"/compile.log "$work"/simulation.log

# A netlist image takes hundreds of megabytes
trap 'rm -f "$work/fourstate.vvp"' EXIT

# GIVEN FILES
# A file on the command line (a gate-level netlist, or one module) takes the place of the rtl/
# and tb/models/ modules that it defines. The kit has Verilog models for RVT cells only, and
# LVT and SLVT cells have the same function, so each file is read through a scratch copy with
# every cell mapped to its RVT model.
given=()
index=0
for file in "$@"; do
  copy="$work/design_$index.v"
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$file" > "$copy"
  echo "fourstate: $copy is $file"
  given+=("$copy")
  index=$((index + 1))
done

defined_by_given() {
  local module=$1
  local file
  for file in "${given[@]}"; do
    grep -qE "^[[:space:]]*module[[:space:]]+\\\\?${module}([[:space:]]|\(|;|$)" "$file" && return 0
  done
  return 1
}

# One module per file, named after the file
sources=(rtl/egs_pkg.sv)
for file in rtl/*.sv tb/models/*.sv; do
  module=$(basename "$file" .sv)
  test "$module" != egs_pkg || continue
  defined_by_given "$module" && echo "fourstate: $file replaced" && continue
  sources+=("$file")
done

library_options=()
for library in "${libraries[@]}"; do
  library_options+=(-l "$library")
done

# COMPILE
# A gate-level run of all four partitions takes minutes in Icarus, so it gets a longer limit
if [ $# -eq 0 ]; then
  seconds=${FOURSTATE_SECONDS:-30}
else
  seconds=${FOURSTATE_SECONDS:-600}
fi
start=$(date +%s)

status=0
timeout "$seconds" iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb "${library_options[@]}" \
  "${sources[@]}" "${given[@]}" "$bench" > "$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  cat "$work/compile.log"
  test "$status" -ne 124 || fail "compile exceeded ${seconds} s"
  fail "iverilog exited with $status"
fi
compiled=$(date +%s)
echo "fourstate: compiled in $((compiled - start)) s, messages in $work/compile.log"

# SIMULATE
left=$((seconds - (compiled - start)))
test "$left" -gt 0 || fail "no time left to simulate within ${seconds} s"

status=0
timeout "$left" vvp -n "$work/fourstate.vvp" > "$work/simulation.log" 2>&1 || status=$?
cat "$work/simulation.log"
test "$status" -ne 124 || fail "simulation exceeded ${seconds} s"
test "$status" -eq 0 || fail "vvp exited with $status"
grep -q "^fourstate: PASS" "$work/simulation.log" || fail "no pass line from the bench"

echo "fourstate: simulated in $(($(date +%s) - compiled)) s"
