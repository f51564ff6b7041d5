#!/usr/bin/env bash
# stream_queues unit test: a clean run must pass and a run with wrong heads from the egress must fail
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
macros="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

verilator --binary --timing --timescale 1ns/1ps -j 0 -CFLAGS -O0 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module tb_stream_queues --Mdir "$build" -o tb \
  "$root/rtl/biarritz_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_1p_512x64.sv" \
  "$root/rtl/stream_queues.sv" \
  "$here/tb_stream_queues.sv" \
  -v "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -v "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_udp.v" \
  -v "$cells/sg13g2_stdcell.v" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/tb"

if "$build/tb" +corrupt > "$build/corrupt.log" 2>&1; then
  echo "FAIL: the run with wrong heads passed"
  exit 1
fi
grep -m1 "ERROR" "$build/corrupt.log"
echo "PASS: the run with wrong heads failed as it must"
