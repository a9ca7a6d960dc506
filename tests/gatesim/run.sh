#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "gatesim: FAIL, $*"
  exit 1
}

test $# -eq 2 || fail "usage: tests/gatesim/run.sh TOP_NETLIST PARTITION_NETLIST"

# The netlists are named from the caller's directory and the rest from the repository
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

top_netlist=$(absolute "$1")
partition_netlist=$(absolute "$2")
cd "$here/../.."

# TOOLS AND INPUTS
for tool in verilator make g++ timeout sed grep awk; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

# The sequential cells come from sequential_cells.v, so the kit's SEQ file is not read.
# empty.v holds the tap, fill and decap cells, in case a netlist keeps them.
libraries=(
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/empty.v"
)

hooks=(
  "$here/sequential_cells.v"
  "$here/fakeram_256x64_start.sv"
  "$here/fakeram7_256x32_start.sv"
  "$here/start_census.sv"
)

bench=(
  rtl/egs_pkg.sv
  tb/models/fakeram_256x64.sv
  tb/models/fakeram7_256x32.sv
  tb/ahb_master.sv
  tb/egs_tb.sv
)

# Every case of the bench, since a run takes seconds once compiled
runs=(
  "phase"
  "enables"
  "workload"
  "core_reset"
  "bus_reset"
  "scan_reset +scan_mode=1"
  "tables +hclk_locked=1"
  "segments"
  "long_ramp"
  "gaps"
  "ahb"
  "chirp_wrap"
  "fraction"
  "two_segments"
  "late_profile_write"
  "short_bus_reset"
  "late_table_write"
)

for file in "$top_netlist" "$partition_netlist" "${libraries[@]}" "${hooks[@]}" "$here/start_state.cpp" "${bench[@]}"; do
  test -f "$file" || fail "missing file $file"
done
for run in "${runs[@]}"; do
  name=${run%% *}
  test -f "tests/cases/$name/info.hex" || fail "missing case tests/cases/$name"
done

work=${GATESIM_WORK:-build/gatesim/run}
mkdir -p "$work"
rm -rf "$work/obj"
rm -f "$work"/*.v "$work"/*.log

# NETLISTS
# The kit has Verilog models for RVT cells only, and LVT and SLVT cells have the same function
sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$top_netlist" > "$work/egs_top.v"
sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$partition_netlist" > "$work/egs_partition.v"
echo "gatesim: top $top_netlist"
echo "gatesim: partition $partition_netlist"

grep -qE '^module egs_top[ (]' "$work/egs_top.v" || fail "$top_netlist does not define egs_top"
grep -qE '^module egs_partition[ (]' "$work/egs_partition.v" || fail "$partition_netlist does not define egs_partition"
test "$(grep -c '^module ' "$work/egs_top.v")" -eq 1 || fail "$top_netlist defines more than egs_top"
test "$(grep -c '^module ' "$work/egs_partition.v")" -eq 1 || fail "$partition_netlist defines more than egs_partition"

count() {
  grep -cE "^ *$1 " "$2" || true
}

sequential='(SDF[HL]x[0-9]|DFF[HL]Q[N]?x[0-9]|DFFASRHQNx[0-9]|D[HL]Lx[0-9])[A-Za-z0-9]*_ASAP7_75t_R'
gates='ICGx[0-9][A-Za-z0-9]*_ASAP7_75t_R'
memories='(fakeram_256x64|fakeram7_256x32)'

partitions=$(count egs_partition "$work/egs_top.v")
test "$partitions" -eq 4 || fail "the top netlist has $partitions partition instances, 4 expected"

expected_flops=$(($(count "$sequential" "$work/egs_top.v") + partitions * $(count "$sequential" "$work/egs_partition.v")))
expected_latches=$(($(count "$gates" "$work/egs_top.v") + partitions * $(count "$gates" "$work/egs_partition.v")))
expected_memories=$(($(count "$memories" "$work/egs_top.v") + partitions * $(count "$memories" "$work/egs_partition.v")))
expected_words=$((expected_memories * 256))
echo "gatesim: netlists hold $expected_flops flops, $expected_latches clock gates, $expected_memories memories"
test "$expected_flops" -gt 0 || fail "no flops found in the netlists"
test "$expected_memories" -eq 18 || fail "$expected_memories memories found, 18 expected"

# COMPILE
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(-v "$library")
done

compile_seconds=${GATESIM_COMPILE_SECONDS:-3600}
start=$(date +%s)

status=0
timeout "$compile_seconds" verilator --binary -j 4 --top-module egs_tb --Mdir "$work/obj" -o egs_gatesim \
  --timescale-override 1ns/1ps --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  rtl/egs_pkg.sv "${library_options[@]}" "${hooks[@]}" "$work/egs_partition.v" "$work/egs_top.v" \
  "${bench[@]:1}" "$here/start_state.cpp" > "$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '%Error' "$work/compile.log" | head -20 || tail -20 "$work/compile.log"
  test "$status" -ne 124 || fail "compile exceeded $compile_seconds s"
  fail "verilator exited with $status, messages in $work/compile.log"
fi
echo "gatesim: compiled in $(($(date +%s) - start)) s, messages in $work/compile.log"

# SIMULATE
# Each case runs from a random start with its own seed and from an all-ones start
run_seconds=${GATESIM_RUN_SECONDS:-1800}
seed=${GATESIM_SEED:-$(date +%s)}
failures=0
results=()

check_start() {
  local log=$1
  local kind=$2
  local flops flop_ones latches latch_ones words bits ones full outputs output_ones
  read -r flops flop_ones < <(awk '/^gatesim: flops / {print $3, $5}' "$log")
  read -r latches latch_ones < <(awk '/^gatesim: latches / {print $3, $5}' "$log")
  read -r words bits ones full < <(awk '/^gatesim: memory words / {print $4, $6, $8, $10}' "$log")
  read -r outputs output_ones < <(awk '/^gatesim: memory outputs / {print $4, $6}' "$log")
  test -n "${flops:-}" && test -n "${words:-}" && test -n "${outputs:-}" || { echo "no start report"; return 1; }
  test "$flops" -eq "$expected_flops" || { echo "$flops of $expected_flops flops started"; return 1; }
  test "$latches" -eq "$expected_latches" || { echo "$latches of $expected_latches clock gates started"; return 1; }
  test "$words" -eq "$expected_words" || { echo "$words of $expected_words memory words started"; return 1; }
  test "$outputs" -eq "$expected_memories" || { echo "$outputs of $expected_memories memory outputs started"; return 1; }
  if [ "$kind" = ones ]; then
    test "$flop_ones" -eq "$flops" || { echo "$flop_ones of $flops flops start at one"; return 1; }
    test "$latch_ones" -eq "$latches" || { echo "$latch_ones of $latches clock gates start at one"; return 1; }
    test "$full" -eq "$words" || { echo "$full of $words memory words start all ones"; return 1; }
  else
    # A random start has close to half its bits at one, far inside these bounds for this many bits
    test $((flop_ones * 100)) -ge $((flops * 45)) && test $((flop_ones * 100)) -le $((flops * 55)) \
      || { echo "$flop_ones of $flops flops at one is not a random start"; return 1; }
    test $((ones * 100)) -ge $((bits * 45)) && test $((ones * 100)) -le $((bits * 55)) \
      || { echo "$ones of $bits memory bits at one is not a random start"; return 1; }
  fi
  echo "$flops flops, $latches clock gates, $words memory words"
}

index=0
for run in "${runs[@]}"; do
  read -r name options <<< "$run"
  for kind in random ones; do
    log="$work/$(echo "$run" | tr -c 'a-z0-9\n' '_')_$kind.log"
    if [ "$kind" = random ]; then
      run_seed=$((seed + index))
      start_options=(+gatesim_start=random "+gatesim_seed=$run_seed" +verilator+rand+reset+2 "+verilator+seed+$run_seed")
      label="$run, random start, seed $run_seed"
    else
      start_options=(+gatesim_start=ones +verilator+rand+reset+1)
      label="$run, all-ones start"
    fi
    index=$((index + 1))

    run_start=$(date +%s)
    status=0
    # options stays unquoted so that a run's extra plusargs split into words
    timeout "$run_seconds" "$work/obj/egs_gatesim" "+test=$name" $options "${start_options[@]}" > "$log" 2>&1 || status=$?
    seconds=$(($(date +%s) - run_start))

    verdict=PASS
    reason=$(check_start "$log" "$kind") || verdict=FAIL
    if [ "$status" -eq 124 ]; then
      verdict=FAIL
      reason="time-out after $run_seconds s"
    elif [ "$status" -ne 0 ]; then
      verdict=FAIL
      reason="simulator exited with $status"
    elif ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      verdict=FAIL
      reason=$(grep -E '^bench: [0-9]+ tx mismatches' "$log" || grep -m1 -E 'ERROR|FAIL' "$log" || echo "no verdict from the bench")
    fi
    test "$verdict" = PASS || failures=$((failures + 1))

    results+=("$verdict  $label, $seconds s: $reason")
    echo "gatesim: $verdict $label, $seconds s, $reason, log $log"
  done
done

# VERDICT
echo "gatesim: summary"
for line in "${results[@]}"; do
  echo "  $line"
done
test "$failures" -eq 0 || fail "$failures of ${#results[@]} runs failed"
echo "gatesim: PASS, ${#results[@]} runs"
