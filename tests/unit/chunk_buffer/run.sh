#!/usr/bin/env bash
# chunk_buffer unit test (Verilator, kit cell and macro models from the PDK)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

if ! verilator --binary --timing -j 0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module tb_chunk_buffer --Mdir "$build" \
    "$here/tb_chunk_buffer.sv" \
    "$rtl/chunk_buffer.sv" "$rtl/sram_1p_512x64.sv" "$rtl/clock_gate.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/Vtb_chunk_buffer" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^PASS$'
