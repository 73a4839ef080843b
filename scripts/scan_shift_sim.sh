#!/bin/sh
# scan shift simulation: scripts/scan_shift_sim.sh [database.odb | netlist.v]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_SIM_BUILD:-$root/build/scan_sim}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${SCAN_SIM_JOBS:-4}
mkdir -p "$work"

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

for tool in openroad yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

input=${1:-}
if [ -z "$input" ]; then
  input=$root/build/varde_dpc/final.odb
  [ -f "$input" ] || input=$root/build/varde_dpc/7_dplace.odb
fi
[ -f "$input" ] || fail "missing $input"

lib_dir=$flow_home/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done
macros="$root/tb/macros/fakeram_256x128.sv $root/tb/macros/fakeram_256x64.sv $root/tb/macros/fakeram7_256x32.sv"
for file in $libs $macros "$root/scripts/scan_shift_sim.py"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work/netlist.v" "$work/cells.v" "$work/extra_cells.sv" "$work/scan_shift_tb.sv" "$work/obj"

# netlist
case $input in
  *.v)
    cp "$input" "$work/netlist.v" || fail "cannot copy $input"
    ;;
  *)
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$work/netlist.v" > "$work/write_netlist.tcl"
    timeout 300 openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist (see $work/write_netlist.log)"
    ;;
esac
[ -s "$work/netlist.v" ] || fail "no netlist from $input"

# cell models
# read_liberty leaves out the clock gates, whose models the bench generator writes
read_libs=""
for lib in $libs; do
  read_libs="$read_libs read_liberty -ignore_miss_func $lib;"
done
timeout 300 yosys -q -l "$work/cells.log" -p "$read_libs write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write the cell models (see $work/cells.log)"

# chains and bench
python3 "$root/scripts/scan_shift_sim.py" "$work/netlist.v" --models "$work/cells.v" --macros $macros \
  --extra-models "$work/extra_cells.sv" --bench "$work/scan_shift_tb.sv" > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || fail "chain trace exited with $status"
[ -s "$work/scan_shift_tb.sv" ] || fail "no bench written"

# build
start=$(date +%s)
timeout 1800 verilator --binary --timing -j "$jobs" --top-module scan_shift_tb -Mdir "$work/obj" \
  --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/cells.v" "$work/extra_cells.sv" $macros "$work/netlist.v" "$work/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after 1800 s"
[ $status -eq 0 ] || fail "verilator exited with $status (see $work/build.log)"
echo "build $(($(date +%s) - start)) s"
if grep -q "^%Warning" "$work/build.log"; then
  grep "^%Warning" "$work/build.log" | head -10
  fail "verilator warnings above (see $work/build.log)"
fi

# run
start=$(date +%s)
timeout 600 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$work/sim.log"
echo "simulation $(($(date +%s) - start)) s"
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -eq 0 ] || fail "simulation exited with $status (see $work/sim.log)"
grep -q "^FAIL" "$work/sim.log" && fail "see $work/sim.log"
grep -q "^PASS scan_shift" "$work/sim.log" || fail "no PASS line in $work/sim.log"
exit 0
