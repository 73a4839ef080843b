#!/bin/sh
set -e

build=${BUILD_DIR:-build}/ring_unit
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY -j 2 \
  --top-module ring_tb -Mdir "$build/obj" -o ring_tb \
  rtl/varde_dpc.sv rtl/dpc_registers.sv rtl/dpc_ring_node.sv \
  rtl/dpc_sync.sv rtl/dpc_reset_sync.sv rtl/dpc_clock_gate.sv \
  tb/unit/ring_stub_units.sv tb/unit/moment_icg_model.sv tb/unit/ring_tb.sv

# ring_clk at 100 MHz and at the core_clk frequency, with fixed and drifting phase
status=0
seed=1
for clock in "10000 0" "10000 3700" "1000 0" "1000 250" "1000 500" "1000 999" "1009 0" "1231 77"; do
  set -- $clock
  log="$build/ring_${1}_${2}.log"
  "$build/obj/ring_tb" +ring_period="$1" +ring_phase="$2" +seed="$seed" > "$log" 2>&1 || true
  seed=$((seed + 1))
  if grep -q '^PASS$' "$log"; then
    echo "PASS ring period $1 ps, phase $2 ps: $(grep '^answer margin' "$log")"
  else
    echo "FAIL ring period $1 ps, phase $2 ps (see $log)"
    status=1
  fi
done
exit $status
