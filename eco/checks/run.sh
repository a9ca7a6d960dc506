#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

# A check that fails is open if tb/pending lists its key. An argument (a shell pattern) runs
# only the checks whose key matches it.
selection=${1:-*}
eco=$(realpath -m "${ECO_OUT:-build/eco}")
out=$eco/checks
mkdir -p "$out"
summary=$out/summary.txt
status=0

# CHECK NAME COMMAND...
check() {
  local key=$1
  shift
  # shellcheck disable=SC2254
  case $key in
    $selection) ;;
    *) return 0 ;;
  esac
  sed -i "/^$key /d" "$summary" 2>/dev/null
  local log=$out/$key.log
  echo "check $key: $*"
  if timeout 3600 "$@" > "$log" 2>&1; then
    result=pass
  elif grep -qE "^$key[[:space:]]" tb/pending; then
    result="open (tb/pending)"
  else
    result=FAIL
    status=1
  fi
  printf "%-32s %-24s %s\n" "$key" "$result" "$(grep -E ': (PASS|FAIL)' "$log" | tail -1)" | tee -a "$summary"
}

# DESIGN COPIES
# The ECO's design.json must follow the base one, with only clk_core's period and target changed.
for block in egs_partition egs_top; do
  check eco_design_copy_$block python3 eco/checks/design_copy.py designs/$block.json designs/${block}_eco.json
done

# DISTURBANCE AND SLVT SHARE
for block in egs_partition egs_top; do
  check eco_disturbance_$block eco/checks/disturbance.sh $block
  check eco_vt_share_$block env BLOCK=$block DATABASE="$eco/$block/results/asap7/$block/eco/6_final.odb" LIMIT_PCT=28 \
    openroad -no_init -no_splash -threads 2 -exit flow/reports/vt_share.tcl
done

# FLAT TIMING AT 1000 PS
# The flow's flat timing script reads flow/constraints/egs_top.MODE.sdc, so it runs in the ECO's copy
# of the constraints, with both levels' netlists and parasitics as signoff extracted them.
# Each mode's constraints are first resolved at the ECO top, with the ECO partition's views, as in the
# base revision's checks (flow/checks/run.sh).
runs=$eco/signoff
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for mode in func scan_shift; do
  resolved=$out/egs_top.$mode.resolved.sdc
  rm -f "$resolved"
  check eco_resolved_sdc_$mode env DATABASE="$eco/egs_top/results/asap7/egs_top/eco/6_final.odb" \
    SPEF="$runs/egs_top_eco/parasitics/SS.spef" SDC="$eco/constraints/flow/constraints/egs_top.$mode.sdc" \
    OUTPUT="$resolved" \
    MACRO_LIBS_SLOW="$nldm/fakeram7_256x32.lib $eco/egs_partition/views/egs_partition_slow.lib" \
    MACRO_LIBS_FAST="$nldm/fakeram7_256x32.lib $eco/egs_partition/views/egs_partition_fast.lib" \
    openroad -no_init -no_splash -threads 2 -exit flow/lib/write_handoff_sdc.tcl
  for corner in slow fast; do
    extraction=$( [ $corner = slow ] && echo SS || echo FF )
    check eco_flat_timing_${mode}_$corner env -C "$eco/constraints" MODE=$mode CORNER=$corner RESOLVED_SDC="$resolved" \
      TOP_NETLIST="$runs/egs_top_eco/layout/final.v" PARTITION_NETLIST="$runs/egs_partition_eco/layout/final.v" \
      TOP_SPEF="$runs/egs_top_eco/parasitics/$extraction.spef" \
      PARTITION_SPEF="$runs/egs_partition_eco/parasitics/$extraction.spef" \
      sta -no_init -exit "$root/flow/lib/flat_timing.tcl"
  done
done

# IR DROP OF BOTH LEVELS
check eco_ir_sum python3 flow/reports/ir_sum.py --partition "$runs/egs_partition_eco" --top "$runs/egs_top_eco"

touch "$summary"
echo "eco checks: $( [ $status -eq 0 ] && echo PASS || echo FAIL ), summary in $summary"
exit $status
