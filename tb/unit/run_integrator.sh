#!/bin/sh
# Integrator unit test: tb/unit/run_integrator.sh [units] [seed]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
units=${1:-2}
seed=${2:-1}
work=$root/build/integrator/u$units

rtl="$root/rtl/dpc_integrator.sv $root/rtl/dpc_tile_writer.sv $root/rtl/dpc_pass_sequencer.sv
  $root/rtl/dpc_butterfly.sv $root/rtl/dpc_complex_multiply.sv $root/rtl/dpc_twiddle_rom.sv
  $root/rtl/dpc_line_store.sv $root/rtl/dpc_filter_unit.sv $root/rtl/dpc_phase_queue.sv
  $root/rtl/dpc_clock_gate.sv $root/rtl/dpc_sram_256x64.sv $root/rtl/dpc_sram_256x32.sv"
models="$root/tb/macros/fakeram_256x64.sv $root/tb/macros/fakeram7_256x32.sv $root/tb/unit/integrator_cells.sv"

mkdir -p "$work"
python3 "$root/tb/unit/integrator_ref.py" --out "$work" --seed "$seed"

verilator --lint-only --quiet -Wall -Wno-DECLFILENAME -GBUTTERFLY_UNITS="$units" \
  --top-module dpc_integrator $rtl $models

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-DECLFILENAME \
  -GBUTTERFLY_UNITS="$units" --top-module integrator_tb -Mdir "$work/obj" -o sim \
  $rtl $models "$root/tb/unit/integrator_tb.sv" > "$work/build.log" 2>&1

"$work/obj/sim" +verilator+seed+"$seed" +events="$work/integrator_events.hex" +expected="$work/integrator_expected.hex" \
  > "$work/sim.log" 2>&1
grep -E "MISMATCH|TILE_CYCLES|PASS|FAIL" "$work/sim.log"
grep -q "^PASS" "$work/sim.log"
