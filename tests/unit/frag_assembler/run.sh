#!/usr/bin/env bash
# frag_assembler unit test: the clean run must pass, and runs with a corrupted buffer word or a lost chain must fail
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

if ! verilator --binary --timing -j 0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module tb_frag_assembler --Mdir "$build" -o tb \
    "$rtl/biarritz_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sram_1p_512x64.sv" "$rtl/frag_assembler.sv" \
    "$here/tb_frag_assembler.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/tb" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^PASS$'

for fault in corrupt leak; do
  if "$build/tb" "+$fault" > "$build/$fault.log" 2>&1; then
    echo "FAIL: the run with +$fault passed"
    exit 1
  fi
  grep -m1 "ERROR" "$build/$fault.log"
  echo "PASS: the run with +$fault failed as it must"
done
