#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_transport}
rtl=${RTL_DIR:-$root/rtl}

# MEMORY=macro runs the SRAM wrapper on the kit's behavioural macro model
# instead of the testbench memory.
memory="$here/sram_1p_64x64.sv"
if [ "${MEMORY:-}" = macro ]; then
  models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  memory="-DFUNCTIONAL $root/rtl/sram_1p_64x64.sv $models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  memory="$memory $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  build=$build/macro
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_transport -I"$here" --Mdir "$build/obj" -o tb_transport \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$rtl/clock_gate.sv" \
  $memory "$rtl/tag_ctx.sv" "$rtl/transport.sv" "$here/tb_transport.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }
"$build/obj/tb_transport" "$@"
