#!/usr/bin/env bash
# tsn_window unit test (Verilator, kit cell and macro models from the PDK)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

if ! verilator --binary --timing -j 0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module tsn_window_tb --Mdir "$build" \
    "$rtl/biarritz_pkg.sv" "$here/tsn_window_tb.sv" \
    "$rtl/tsn_window.sv" "$rtl/sram_2p_256x32.sv" "$rtl/clock_gate.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$macros/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/Vtsn_window_tb" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^PASS$'
