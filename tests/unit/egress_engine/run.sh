#!/usr/bin/env bash
# egress_engine unit test: a clean run must pass and a run with one corrupted buffer byte must fail
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

verilator --binary --timing --timescale 1ns/1ps -j 0 -CFLAGS -O0 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module tb_egress_engine --Mdir "$build" -o tb \
  "$root/rtl/biarritz_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/egress_engine.sv" \
  "$here/tb_egress_engine.sv" \
  -v "$cells/sg13g2_udp.v" \
  -v "$cells/sg13g2_stdcell.v" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/tb"

if "$build/tb" +corrupt > "$build/corrupt.log" 2>&1; then
  echo "FAIL: the run with a corrupted buffer byte passed"
  exit 1
fi
grep -m1 "ERROR" "$build/corrupt.log"
echo "PASS: the corrupted run failed as it must"
