#!/bin/bash
# Scan shift simulation of a netlist in Icarus, every chain against the flow's chain report.
# Usage: tests/scan/run.sh NETLIST [SCAN_CHAINS_REPORT]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:?usage: tests/scan/run.sh NETLIST [SCAN_CHAINS_REPORT]}"
report="${2:-build/heron_orx/reports/scan_chains.txt}"
out="${SCAN_BUILD:-build/scan}"
mkdir -p "$out"

models=(tests/reset/fakeram_256x128.sv tests/reset/fakeram7_256x32.sv sim/fakeram7_64x256.sv)
for file in "$netlist" "$report" tests/scan/scan_tb.sv tests/scan/scan_check.py tests/reset/kit_cells.py "${models[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; echo "SCAN FAIL"; exit 1; }
done
echo "design: $netlist"
echo "chains: $report"

python3 tests/reset/kit_cells.py "$out/cells.v"
rm -f "$out/pattern.txt" "$out/result.txt"
cycles=$(python3 tests/scan/scan_check.py pattern "$report" "$out/pattern.txt" 1)

iverilog -g2012 -o "$out/scan_tb.vvp" -s scan_tb \
  tests/scan/scan_tb.sv "$netlist" "$out/cells.v" "${models[@]}" \
  > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | head -40; echo "SCAN FAIL"; exit 1; }

# One load of every chain, 128 bits longer than the longest one
start=$(date +%s)
vvp -n "$out/scan_tb.vvp" +pattern="$out/pattern.txt" +result="$out/result.txt" +cycles="$cycles" \
  > "$out/run.log" 2>&1 || true
grep -v "\$finish called" "$out/run.log"
echo "simulation $(( $(date +%s) - start )) s"
grep -qx "SCAN SHIFTED $cycles cycles" "$out/run.log" || { echo "SCAN FAIL"; exit 1; }

python3 tests/scan/scan_check.py check "$report" "$out/result.txt" "$cycles"
