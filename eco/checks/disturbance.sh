#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

block=$1
eco=$(realpath -m "${ECO_OUT:-build/eco}")
base_build=$(realpath -m "${ECO_BASE:-build}")
out=$eco/checks
mkdir -p "$out"
openroad_run=(openroad -no_init -no_splash -threads 2 -exit)

# Both databases are listed, and their comparison is held against the rounds' log.
DATABASE=$base_build/$block/results/asap7/$block/base/6_final.odb OUTPUT=$out/${block}_base.instances \
  "${openroad_run[@]}" eco/checks/instances.tcl || exit 1
DATABASE=$eco/$block/results/asap7/$block/eco/6_final.odb OUTPUT=$out/${block}_eco.instances \
  "${openroad_run[@]}" eco/checks/instances.tcl || exit 1
python3 eco/checks/disturbance.py --level "$block" --base "$out/${block}_base.instances" \
  --eco "$out/${block}_eco.instances" --log "$eco/$block/touched.tsv"
