#!/usr/bin/env bash
# Runs the project's own layout and netlist checks, each logged under build/checks/.
# A check that fails is open if tb/pending lists its key, and a failure otherwise.
# An argument (a shell pattern) runs only the checks whose key matches it.
set -uo pipefail
cd "$(dirname "$0")/../.."

selection=${1:-*}
out=build/checks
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
  printf "%-24s %-24s %s\n" "$key" "$result" "$(grep -E ': (PASS|FAIL)|reported only' "$log" | tail -1)" | tee -a "$summary"
}

# INPUTS
partition=build/egs_partition/results/asap7/egs_partition/base
top=build/egs_top/results/asap7/egs_top/base
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
openroad_run=(openroad -no_init -no_splash -threads 2 -exit)

# LAYOUT REPORTS
for block in egs_partition egs_top; do
  results=build/$block/results/asap7/$block/base
  check vt_share_$block env BLOCK=$block DATABASE=$results/6_final.odb LIMIT_PCT=22 "${openroad_run[@]}" flow/reports/vt_share.tcl
  check utilization_$block env BLOCK=$block DATABASE=$results/6_final.odb "${openroad_run[@]}" flow/reports/utilization.tcl
done
for corner in slow fast; do
  check clock_tree_egs_partition_$corner env BLOCK=egs_partition CORNER=$corner DATABASE=$partition/6_final.odb \
    SPEF=$partition/6_final.spef MACRO_LIBS="$nldm/fakeram_256x64.lib" "${openroad_run[@]}" flow/reports/clock_tree.tcl
  check clock_tree_egs_top_$corner env BLOCK=egs_top CORNER=$corner DATABASE=$top/6_final.odb SPEF=$top/6_final.spef \
    MACRO_LIBS="$nldm/fakeram7_256x32.lib build/egs_partition/views/egs_partition_$corner.lib" \
    "${openroad_run[@]}" flow/reports/clock_tree.tcl
done
check ir_sum python3 flow/reports/ir_sum.py --partition build/signoff/egs_partition --top build/signoff/egs_top

# FLAT TIMING
# Both levels' netlists and parasitics as signoff extracted them, the partition's once for each copy.
# Each mode's constraints are first resolved at the top, with the partitions as their views, so that
# every port budget names the reference register that the top's own sessions find
# (flow/lib/flat_timing.tcl says why).
for mode in func scan_shift; do
  rm -f $out/egs_top.$mode.resolved.sdc
  check resolved_sdc_$mode env DATABASE=$top/6_final.odb SPEF=build/signoff/egs_top/parasitics/SS.spef \
    SDC=flow/constraints/egs_top.$mode.sdc OUTPUT=$out/egs_top.$mode.resolved.sdc \
    MACRO_LIBS_SLOW="$nldm/fakeram7_256x32.lib build/egs_partition/views/egs_partition_slow.lib" \
    MACRO_LIBS_FAST="$nldm/fakeram7_256x32.lib build/egs_partition/views/egs_partition_fast.lib" \
    "${openroad_run[@]}" flow/lib/write_handoff_sdc.tcl
  for corner in slow fast; do
    extraction=$( [ $corner = slow ] && echo SS || echo FF )
    check flat_timing_${mode}_$corner env MODE=$mode CORNER=$corner RESOLVED_SDC=$out/egs_top.$mode.resolved.sdc \
      TOP_NETLIST=build/signoff/egs_top/layout/final.v PARTITION_NETLIST=build/signoff/egs_partition/layout/final.v \
      TOP_SPEF=build/signoff/egs_top/parasitics/$extraction.spef \
      PARTITION_SPEF=build/signoff/egs_partition/parasitics/$extraction.spef \
      sta -no_init -exit flow/lib/flat_timing.tcl
  done
done

# SLACK AT 1000 PS
# The ECO revision's period, reported for each level and flat with the base revision's constraints.
# These only report: a figure below zero is no failure, but a run that cannot finish is.
for block in egs_partition egs_top; do
  results=build/$block/results/asap7/$block/base
  macros="$nldm/fakeram_256x64.lib"
  [ $block = egs_top ] && macros="$nldm/fakeram7_256x32.lib build/egs_partition/views/egs_partition_slow.lib"
  check slack_1000ps_$block env BLOCK=$block DATABASE=$results/6_final.odb SPEF=build/signoff/$block/parasitics/SS.spef \
    MACRO_LIBS="$macros" "${openroad_run[@]}" flow/reports/slack_1000ps.tcl
done
for corner in slow fast; do
  extraction=$( [ $corner = slow ] && echo SS || echo FF )
  check flat_timing_func_${corner}_1000ps env MODE=func CORNER=$corner PERIOD_PS=1000 RESOLVED_SDC=$out/egs_top.func.resolved.sdc \
    TOP_NETLIST=build/signoff/egs_top/layout/final.v PARTITION_NETLIST=build/signoff/egs_partition/layout/final.v \
    TOP_SPEF=build/signoff/egs_top/parasitics/$extraction.spef \
    PARTITION_SPEF=build/signoff/egs_partition/parasitics/$extraction.spef \
    sta -no_init -exit flow/lib/flat_timing.tcl
done

# NETLIST SIMULATIONS
check fourstate_netlist tests/fourstate/run.sh $top/6_final.v $partition/6_final.v
check scan_shift_egs_partition tests/scan/run.sh egs_partition $partition/6_final.v
check scan_shift_egs_top tests/scan/run.sh egs_top $top/6_final.v $partition/6_final.v
check gatesim tests/gatesim/run.sh $top/6_final.v $partition/6_final.v

touch "$summary"
echo "checks: $( [ $status -eq 0 ] && echo PASS || echo FAIL ), summary in $summary"
exit $status
