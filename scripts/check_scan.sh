#!/usr/bin/env bash
# Scan shift through every chain of a netlist, in Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/biarritz_seq/base}
netlist=${1:-${CHECK_NETLIST:-$results/6_final.v}}
out=${2:-${CHECK_OUT:-build/checks/scan}}
python=${PYTHON_EXE:-python3}
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[[ -f $netlist ]] || fail "no netlist at $netlist"
[[ -f $cells/sg13g2_stdcell.v && -d $srams ]] || fail "no cell models under \$PDK_ROOT"
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus is not on the PATH"
mkdir -p "$out"

# chain lengths
"$python" "$root/scripts/check_scan_trace.py" "$netlist" --models "$cells" --models "$srams" \
  --out "$out/chains.txt" | tee "$out/trace.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || exit 1
plusargs=$(awk '{printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3}' "$out/chains.txt")

# In Icarus the kit's flops lose bits behind a buffered clock tree, because Q
# changes in the same time step as a later leaf edge. A run-time copy of the
# models gives Q and Q_N 100 ps.
sed -E 's/\bbuf \((Q|Q_N), int_fwire_IQ/buf #(0.1) (\1, int_fwire_IQ/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"
[[ $(grep -c 'buf #(0.1)' "$out/sg13g2_stdcell_qdelay.v") -gt 10 ]] || fail "the clock-to-Q delay was not applied"

# The kit's specify blocks use ifnone on edge paths, which Icarus only warns about.
iverilog -g2012 -DFUNCTIONAL -Y .v -y "$srams" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$out/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" "$root/tests/scan/scan_shift_tb.sv" > "$out/iverilog.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/iverilog.log" | head -5
  fail "Icarus could not build the bench (see $out/iverilog.log)"
}

timeout 1800 vvp -n "$out/scan_shift.vvp" $plusargs > "$out/sim.log" 2>&1
status=$?
grep "^chain" "$out/sim.log"
verdict=$(grep -E "^(PASS|FAIL) scan shift" "$out/sim.log" | tail -1)
[[ -n $verdict ]] || fail "the simulation printed no verdict (exit $status, see $out/sim.log)"
echo "$verdict"
[[ $verdict == PASS* && $status -eq 0 ]]
