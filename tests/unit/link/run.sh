#!/bin/bash
# Builds the link unit testbench with Verilator and runs each test.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_link}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# SYNC_JITTER=1 swaps in the synchronizer model that delays bits at random
sync=${RTL_DIR:-$root/rtl}/sync_2ff.sv
jitter=
if [ -n "${SYNC_JITTER:-}" ]; then
  sync=$root/tb/sync_2ff_jitter.sv
  jitter=+sync_jitter
fi

# The simulator splits the bench's long processes into several C++
# functions and then loses the state of a 'wait fork' between them, so the
# build fails to compile. One function per process avoids that.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --assert -DFUNCTIONAL --timescale 1ns/1ps --output-split-cfuncs 0 \
  --top-module port_link_tb -Mdir "$build/obj" -o port_link_tb -I"$root/tests/unit/link" \
  "$root/tests/unit/link/port_link_tb.sv" \
  "${RTL_DIR:-$root/rtl}"/{port_link,link_rx,link_ctrl,rx_buffer,tx_buffer,crossing_reset,reset_sync,clock_gate,clock_inv,sram_2p_256x32}.sv \
  "$sync" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/build.log" 2>&1

status=0
for test in ${TESTS:-basic hold errors flush resets comreset oob latency restart_flush hold_full cominit_frame align_pairs receiving collision_hold withdraw}; do
  if ! "$build/obj/port_link_tb" +test=$test +seed=${SEED:-1} $jitter > "$build/$test.log" 2>&1; then
    status=1
  fi
  # The testbench ends with status 0 after a failed test too
  grep -q "^TEST PASS" "$build/$test.log" || status=1
  grep -m 3 -E "ERROR|Assertion failed" "$build/$test.log" || true
  grep -E "TEST (PASS|FAIL)|FIGURE" "$build/$test.log" || echo "TEST FAIL $test: no verdict"
done
exit $status
