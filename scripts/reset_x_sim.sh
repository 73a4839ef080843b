#!/bin/sh
# four-state reset simulation: scripts/reset_x_sim.sh [rtl directory]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
work=${RESET_X_BUILD:-$root/build/reset_x}
bench=$root/tests/reset_x
mkdir -p "$work"

fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

for file in "$rtl_dir/varde_dpc.sv" "$root/tb/macros/fakeram_256x128.sv" "$root/tb/macros/fakeram_256x64.sv" \
  "$root/tb/macros/fakeram7_256x32.sv" "$bench/icg_model.sv" "$bench/reset_x_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# build
iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" \
  "$rtl_dir"/*.sv "$root"/tb/macros/*.sv "$bench/icg_model.sv" "$bench/reset_x_tb.sv" \
  > "$work/build.log" 2>&1
status=$?

# Icarus notes constant selects in always_comb and makes the whole vector the
# sensitivity, which is safe. Any other message fails the run.
other=$(grep -v "sorry: constant selects in always_\* processes" "$work/build.log")
if [ $status -ne 0 ] || [ -n "$other" ]; then
  echo "$other" | head -20
  fail "iverilog exited with $status or reported the lines above (see $work/build.log)"
fi

# run
timeout 300 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^(resets|both|checked|ring answer|PASS|FAIL)" "$work/sim.log"
[ $status -eq 124 ] && fail "vvp timed out after 300 s"
[ $status -eq 0 ] || fail "vvp exited with $status (see $work/sim.log)"
other=$(grep -v -E "^(resets|both|checked|ring answer|PASS)|reset_x_tb.sv:[0-9]+: \\\$finish called" "$work/sim.log")
[ -z "$other" ] || fail "unexpected lines in $work/sim.log: $other"
grep -q "^PASS reset_x" "$work/sim.log" || fail "no PASS line in $work/sim.log"
exit 0
