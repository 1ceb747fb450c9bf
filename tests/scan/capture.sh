#!/bin/bash
# Scan capture simulation of a netlist in Icarus, every chain cell against its loaded state or its D.
# Usage: tests/scan/capture.sh NETLIST [SCAN_CHAINS_REPORT]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:?usage: tests/scan/capture.sh NETLIST [SCAN_CHAINS_REPORT]}"
report="${2:-build/heron_orx/reports/scan_chains.txt}"
out="${CAPTURE_BUILD:-build/scan_capture}"
rounds="${CAPTURE_ROUNDS:-4}"
mkdir -p "$out"

models=(tests/reset/fakeram_256x128.sv tests/reset/fakeram7_256x32.sv sim/fakeram7_64x256.sv)
for file in "$netlist" "$report" tests/scan/capture_tb.sv tests/scan/capture_check.py tests/reset/kit_cells.py "${models[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; echo "CAPTURE FAIL"; exit 1; }
done
[[ "$rounds" =~ ^[1-9][0-9]*$ ]] || { echo "CAPTURE_ROUNDS must be a positive number"; echo "CAPTURE FAIL"; exit 1; }
echo "design: $netlist"
echo "chains: $report"

python3 tests/reset/kit_cells.py "$out/cells.v"
rm -f "$out/probes.svh" "$out/scan_in.txt" "$out/patterns.txt" "$out/plan.json" "$out/result.txt"
python3 tests/scan/capture_check.py setup "$netlist" "$report" "$out" "$rounds" | tee "$out/setup.log"
read -r _ patterns length cells program_bits < <(grep "^PLAN " "$out/setup.log") || true
[ -n "${program_bits:-}" ] || { echo "CAPTURE FAIL"; exit 1; }

iverilog -g2012 -o "$out/capture_tb.vvp" -s capture_tb -I "$out" \
  tests/scan/capture_tb.sv "$netlist" "$out/cells.v" "${models[@]}" \
  > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | head -40; echo "CAPTURE FAIL"; exit 1; }

# Each load takes about 0.25 s of Icarus per shift cycle, so the limit
# allows four times that for every load.
limit=$(( (patterns + 1) * length + 600 ))
start=$(date +%s)
status=0
timeout "$limit" vvp -n "$out/capture_tb.vvp" +scan_in="$out/scan_in.txt" +patterns="$out/patterns.txt" \
  +result="$out/result.txt" +count="$patterns" +length="$length" +program_bits="$program_bits" \
  > "$out/run.log" 2>&1 || status=$?
grep -v "\$finish called" "$out/run.log" || true
echo "simulation $(( $(date +%s) - start )) s"
if [ "$status" -eq 124 ]; then
  echo "simulation stopped after $limit s"
  echo "CAPTURE FAIL"
  exit 1
fi
grep -qx "CAPTURE DONE $patterns patterns" "$out/run.log" || { echo "CAPTURE FAIL"; exit 1; }

python3 tests/scan/capture_check.py check "$out" "$out/result.txt"
