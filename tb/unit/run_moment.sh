#!/bin/sh
# Moment path unit test: tb/unit/run_moment.sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/moment_unit

rtl="$root/rtl/dpc_moment_path.sv $root/rtl/dpc_pixel_input.sv $root/rtl/dpc_mask_fetch.sv
  $root/rtl/dpc_lane.sv $root/rtl/dpc_adder_tree.sv $root/rtl/dpc_row_accumulator.sv
  $root/rtl/dpc_pattern_accumulator.sv $root/rtl/dpc_centre_correction.sv $root/rtl/dpc_centroid.sv
  $root/rtl/dpc_divider.sv $root/rtl/dpc_moment_queue.sv $root/rtl/dpc_clock_gate.sv $root/rtl/dpc_sram_256x128.sv"
models="$root/tb/macros/fakeram_256x128.sv $root/tb/unit/moment_icg_model.sv"

mkdir -p "$work"

# the port name abort is fixed by the interface and only clashes with a C++ name
verilator --lint-only --quiet -Wall -Wno-SYMRSVDWORD --top-module dpc_moment_path $rtl -v $root/tb/macros/fakeram_256x128.sv \
  -v $root/tb/unit/moment_icg_model.sv

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-DECLFILENAME -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module moment_path_tb -Mdir "$work/obj" -o sim \
  $rtl $models "$root/tb/unit/moment_path_tb.sv" > "$work/build.log" 2>&1

"$work/obj/sim" > "$work/sim.log" 2>&1 || true
grep -E "ERROR|^records|PASS|FAIL" "$work/sim.log" | head -40
grep -q "^PASS" "$work/sim.log"
