#!/usr/bin/env bash
# axi_slave unit test, with csr behind it (Verilator, clock-gate cell model from the PDK)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

if ! verilator --binary --timing -j 0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_axi_slave --Mdir "$build" \
    "$here/tb_axi_slave.sv" \
    "$rtl/axi_slave.sv" "$rtl/csr.sv" "$rtl/sync_level.sv" "$rtl/reset_delay.sv" "$rtl/clock_gate.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/Vtb_axi_slave" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^PASS$'
