#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "sine_cosine: FAIL, $*"
  exit 1
}

# ARGUMENTS
# The mutant forces one bit of the negated first-order sine in 'sine <= -sine_first' (the
# quadrant 2 sine). Bit 15 stuck at 1 is the one signoff's mutant check could not decide; any
# other choice shows that the comparison fails.
bit=${1:-15}
level=${2:-1}
case "$bit" in
  [0-9] | 1[0-6]) ;;
  *) fail "usage: tests/sine_cosine/run.sh [BIT 0-16] [STUCK LEVEL 0|1]" ;;
esac
case "$level" in
  0) forced="(-sine_first) \& ~SINE_WIDTH'(1 << $bit)" ;;
  1) forced="(-sine_first) | SINE_WIDTH'(1 << $bit)" ;;
  *) fail "the stuck level is 0 or 1" ;;
esac

# TOOLS AND INPUTS
for tool in verilator python3 sed grep; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
sources=(rtl/egs_pkg.sv rtl/quarter_wave_table.sv rtl/carry_save_tree.sv rtl/sine_cosine.sv)
bench=tests/sine_cosine/sine_cosine_tb.sv
for file in "${sources[@]}" "$bench" model/egs_model.py; do
  test -f "$file" || fail "missing file $file"
done

work=build/sine_cosine
mkdir -p "$work"
rm -rf "$work/obj" "$work/expected.hex" "$work/sine_cosine_mutant.sv" "$work/simulation.log"

# MUTANT
statement='        sine <= -sine_first;'
test "$(grep -cxF "$statement" rtl/sine_cosine.sv)" -eq 1 || fail "rtl/sine_cosine.sv has no single '$statement'"
sed -e 's/^module sine_cosine$/module sine_cosine_mutant/' \
    -e "s/^        sine <= -sine_first;\$/        sine <= $forced;/" rtl/sine_cosine.sv > "$work/sine_cosine_mutant.sv"
grep -q '^module sine_cosine_mutant$' "$work/sine_cosine_mutant.sv" || fail "the module line of rtl/sine_cosine.sv has changed"
echo "sine_cosine: mutant bit $bit of -sine_first stuck at $level: $(grep -F '        sine <= (-sine_first)' "$work/sine_cosine_mutant.sv" | sed 's/^ *//')"

# MODEL VALUES
# One line per code of phase bits 31:12, sine and cosine as 17-bit two's complement
python3 - "$work/expected.hex" <<'PYTHON'
import sys

import numpy as np

sys.path.insert(0, "model")
import egs_model

codes = np.arange(1 << 20, dtype=np.int64)
sine, cosine = egs_model.sine_cosine(codes << 12, egs_model.read_table())
mask = (1 << 17) - 1
words = ((sine & mask) << 17) | (cosine & mask)
with open(sys.argv[1], "w") as output:
    output.write("\n".join(f"{int(word):09x}" for word in words) + "\n")
PYTHON

# BUILD AND RUN
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$work/obj" --top-module sine_cosine_tb \
  -o sine_cosine_tb "${sources[@]}" "$work/sine_cosine_mutant.sv" "$bench" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "verilator could not build the bench, see $work/build.log"; }
"$work/obj/sine_cosine_tb" "+expected=$work/expected.hex" | tee "$work/simulation.log"
grep -q '^sine_cosine: PASS' "$work/simulation.log" || fail "see $work/simulation.log"
