#!/bin/bash
# Builds the TX buffer unit testbench with Verilator and runs each test.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_tx_buffer}
rtl=${RTL_DIR:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --assert -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tb_tx_buffer -Mdir "$build/obj" -o tb_tx_buffer \
  "$root/tests/unit/tx_buffer/tb_tx_buffer.sv" \
  "$rtl"/{tx_buffer,crossing_reset,reset_sync,sync_2ff,clock_gate,sram_2p_256x32}.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

status=0
for test in ${TESTS:-stream flush resets abandon}; do
  "$build/obj/tb_tx_buffer" +test=$test +seed=${SEED:-1} > "$build/$test.log" 2>&1 || status=1
  # The testbench ends with status 0 after a failed test too
  grep -q "^TEST PASS" "$build/$test.log" || status=1
  grep -m 3 -E "ERROR|Assertion failed" "$build/$test.log" || true
  grep -E "TEST (PASS|FAIL)" "$build/$test.log" || echo "TEST FAIL $test: no verdict"
done
exit $status
