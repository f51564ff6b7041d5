#!/usr/bin/env bash
# link_table unit test (Verilator, kit cell and macro models from the PDK)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

if ! verilator --binary --timing -j 0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module tb_link_table --Mdir "$build" \
    "$here/tb_link_table.sv" \
    "$rtl/link_table.sv" "$rtl/sram_2p_512x16.sv" "$rtl/clock_gate.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$macros/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/Vtb_link_table" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^PASS$'
