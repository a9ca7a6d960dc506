#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "power_estimate: FAIL, $*"
  exit 1
}

test $# -ge 2 && test $# -le 3 || fail "usage: flow/reports/power_estimate.sh BLOCK STAGE [DATABASE]"
block=$1
stage=$2

case $block in
  egs_partition | egs_top) ;;
  *) fail "unknown block $block" ;;
esac

case $stage in
  cts) parasitics=placement ;;
  grt) parasitics=global_routing ;;
  *) fail "stage $stage is neither cts nor grt" ;;
esac

# The databases are named from the caller's directory and the rest from the repository
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

database=$(absolute "${3:-build/$block/$stage.odb}")
partition_database=$(absolute "${PARTITION_DATABASE:-build/egs_partition/$stage.odb}")
work=$(absolute "${POWER_WORK:-build/power/$block/$stage}")
partition_summary=$(absolute "${PARTITION_SUMMARY:-$(dirname "$(dirname "$work")")/egs_partition/$stage/summary.txt}")
cd "$here/../.."

# TOOLS AND INPUTS
for tool in openroad verilator make g++ python3 timeout sed grep awk; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
platform="$FLOW_HOME/platforms/asap7"
cells="$platform/verilog/stdcell"
gatesim=tests/gatesim

libraries=(
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/empty.v"
)

hooks=(
  "$gatesim/sequential_cells.v"
  tests/power/activity_dump.sv
)

test -f "$database" || fail "missing database $database"

# The top charges each partition its own estimate at the same stage, as sign-off charges its own run
if [ "$block" = egs_top ]; then
  test -f "$partition_database" || fail "missing partition database $partition_database"
  partition_view=$(dirname "$partition_database")/views/egs_partition_typ.lib
  test -f "$partition_view" || fail "missing partition view $partition_view"
  test -f "$partition_summary" || fail "no partition estimate $partition_summary, run egs_partition $stage first"
  partition_mw=$(awk '$1 == "power_mw" {print $2}' "$partition_summary")
  test -n "$partition_mw" || fail "no power_mw in $partition_summary"
fi
for file in "${libraries[@]}" "${hooks[@]}" "$gatesim/start_state.cpp" flow/reports/power_netlist.tcl \
  flow/reports/power_estimate.tcl "signoff/$block.toml" designs/egs_top.json "designs/$block.json" \
  tests/cases/workload/info.hex; do
  test -f "$file" || fail "missing file $file"
done

# SETTINGS FROM SIGNOFF
# The memory allowances and any power window come from the sign-off configuration and its includes.
# A window, workload, mode or corner of its own is not followed here, so it stops the estimate.
settings=$(python3 - "$block" <<'EOF'
import json
import sys
import tomllib

block = sys.argv[1]
power = {}
pending = [f"signoff/{block}.toml"]
while pending:
    with open(pending.pop(), "rb") as handle:
        data = tomllib.load(handle)
    include = data.get("include", [])
    pending += [include] if isinstance(include, str) else include
    for key, value in data.get("power", {}).items():
        if key == "macro_mw":
            power.setdefault("macro_mw", {}).update(value)
        else:
            power[key] = value

for key in ("workload", "from_ns", "to_ns", "mode", "corner", "volts"):
    if key in power:
        print(f"unhandled [power] {key} = {power[key]!r}")
        sys.exit(1)

design = json.load(open(f"designs/{block}.json"))
top = json.load(open("designs/egs_top.json"))
print("scope", "egs_tb." + design["bench"].get("instance", "dut"))
print("macro_mw", " ".join(f"{name} {value}" for name, value in power.get("macro_mw", {}).items()))
print("rtl", " ".join(name for name in top["files"] if name not in ("rtl/egs_pkg.sv", "rtl/egs_partition.sv")))
print("bench", " ".join(top["bench"]["files"]))
EOF
) || fail "signoff/$block.toml: ${settings:-unreadable}"

setting() {
  awk -v key="$1" '$1 == key {sub(/^[^ ]+ ?/, ""); print}' <<< "$settings"
}

scope=$(setting scope)
macro_mw=$(setting macro_mw)
read -r -a rtl <<< "$(setting rtl)"
read -r -a bench <<< "$(setting bench)"
echo "power_estimate: $block at $stage, database $database"
echo "power_estimate: activity of $scope, memory allowances: ${macro_mw:-none}"

mkdir -p "$work"
rm -rf "$work/obj"
rm -f "$work"/*.v "$work"/*.saif "$work"/*.log "$work"/summary.txt

openroad_run() {
  openroad -no_init -no_splash -threads 2 -exit "$@"
}

# NETLISTS
# The kit has Verilog models for RVT cells only, and LVT and SLVT cells have the same function
write_netlist() {
  local source=$1
  local name=$2
  DATABASE=$source NETLIST="$work/$name.stage.v" openroad_run flow/reports/power_netlist.tcl \
    > "$work/netlist_$name.log" 2>&1 || fail "netlist of $source not written, see $work/netlist_$name.log"
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$work/$name.stage.v" > "$work/$name.v"
  grep -qE "^module $name[ (]" "$work/$name.v" || fail "$source does not hold $name"
  test "$(grep -c '^module ' "$work/$name.v")" -eq 1 || fail "$source holds more than $name"
}

if [ "$block" = egs_partition ]; then
  write_netlist "$database" egs_partition
  # The top runs as RTL around the four copies of the netlist
  sources=(rtl/egs_pkg.sv "${rtl[@]}" "$work/egs_partition.v")
else
  write_netlist "$database" egs_top
  write_netlist "$partition_database" egs_partition
  sources=(rtl/egs_pkg.sv "$work/egs_partition.v" "$work/egs_top.v")
fi

# The power reader takes the activity of cell pins, so the cell models are traced with their ports.
# The package would be a second root of the activity file, which the reader rejects.
printf '`verilator_config\ntracing_off -file "*egs_pkg.sv"\n' > "$work/trace.vlt"

# COMPILE
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(-v "$library")
done

compile_seconds=${POWER_COMPILE_SECONDS:-3600}
start=$(date +%s)
status=0
timeout "$compile_seconds" verilator --binary -j 2 --top-module egs_tb --Mdir "$work/obj" -o egs_power \
  --timescale-override 1ns/1ps --x-initial unique --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  "$work/trace.vlt" "${library_options[@]}" "${hooks[@]}" "${sources[@]}" "${bench[@]}" \
  "$gatesim/start_state.cpp" > "$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '%Error' "$work/compile.log" | head -20 || tail -20 "$work/compile.log"
  test "$status" -ne 124 || fail "compile exceeded $compile_seconds s"
  fail "verilator exited with $status, messages in $work/compile.log"
fi
echo "power_estimate: compiled in $(($(date +%s) - start)) s"

# WORKLOAD
# The same run as sign-off's: the workload case at the bench's own clk_core period
run_seconds=${POWER_RUN_SECONDS:-3600}
start=$(date +%s)
status=0
timeout "$run_seconds" "$work/obj/egs_power" +test=workload +gatesim_start=random +gatesim_seed=1 \
  +verilator+rand+reset+2 +verilator+seed+1 "+power_saif=$work/workload.saif" > "$work/workload.log" 2>&1 || status=$?
test "$status" -ne 124 || fail "workload run exceeded $run_seconds s"
test "$status" -eq 0 || fail "simulator exited with $status, see $work/workload.log"
grep -q '^BENCH PASS' "$work/workload.log" && ! grep -q 'BENCH FAIL' "$work/workload.log" \
  || fail "workload run did not pass: $(grep -m1 -E 'tx mismatches|BENCH FAIL' "$work/workload.log" || echo 'no verdict')"
period_ns=$(awk '/^bench: clk_core period/ {print $4}' "$work/workload.log")
test -n "$period_ns" || fail "no clk_core period in $work/workload.log"
test -s "$work/workload.saif" || fail "no activity written"
echo "power_estimate: workload passed in $(($(date +%s) - start)) s, clk_core period $period_ns ns," \
  "activity $(du -h "$work/workload.saif" | cut -f1)"

# The activity reader takes no "/" in a name, even escaped, and the flattened top's names hold it.
# It becomes "." here, and power_estimate.tcl renames the instances to match.
sed -E ':a; s#^( *\((INSTANCE )?[^ /]*)/#\1.#; ta' "$work/workload.saif" > "$work/activity.saif"

# POWER
tt_libraries=()
for kind in AO INVBUF OA SEQ SIMPLE; do
  for flavour in RVT LVT SLVT; do
    match=("$platform"/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_TT_nldm_*.lib*)
    test -f "${match[0]}" || fail "no TT Liberty for $kind $flavour"
    tt_libraries+=("${match[0]}")
  done
done

# OpenSTA starts its activity search at the register outputs of the Liberty functions and at the pins
# without an arc into them. A macro's clock-to-output arc is neither, so its outputs and the logic
# they alone drive would stay without activity. Copies of the macro views without those arcs let
# the search start there from the workload's activity.
if [ "$block" = egs_partition ]; then
  macro_views=("$platform/lib/NLDM/fakeram_256x64.lib")
else
  macro_views=("$platform/lib/NLDM/fakeram7_256x32.lib" "$partition_view")
  macro_mw="$macro_mw egs_partition $partition_mw"
fi
for view in "${macro_views[@]}"; do
  copy="$work/$(basename "$view")"
  python3 - "$view" "$copy" <<'EOF' || fail "$view: no clock-to-output arc removed"
import re
import sys

text = open(sys.argv[1]).read()
pieces = []
position = 0
for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    if re.search(r"timing_type\s*:\s*rising_edge\s*;", text[match.start():end]):
        pieces.append(text[position:match.start()])
        position = end + 1
if not pieces:
    sys.exit(1)
pieces.append(text[position:])
open(sys.argv[2], "w").write("".join(pieces))
EOF
  tt_libraries+=("$copy")
done

status=0
BLOCK=$block STAGE=$stage DATABASE=$database PARASITICS=$parasitics SAIF=$work/activity.saif \
  SCOPE=${scope//./\/} SDC=flow/constraints/$block.func.sdc LIBERTY="${tt_libraries[*]}" MACRO_MW="$macro_mw" \
  BENCH_PERIOD_NS=$period_ns SUMMARY=$work/summary.txt PLATFORM_DIR=$platform \
  openroad_run flow/reports/power_estimate.tcl > "$work/power.log" 2>&1 || status=$?
grep -E '^(power_estimate|\|)' "$work/power.log" || true
test "$status" -eq 0 || fail "openroad exited with $status, see $work/power.log"
test -s "$work/summary.txt" || fail "no summary written, see $work/power.log"
