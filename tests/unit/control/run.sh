#!/usr/bin/env bash
# Unit benches of the clock roots, the FIFO and the control path.
# Run from the repository root: tests/unit/control/run.sh [BUILD_DIR]
set -euo pipefail

build=${1:-build/unit/control}
cells=tests/unit/control/cells
kit=$FLOW_HOME/platforms/asap7/verilog
verilate=(verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style)
failures=0

mkdir -p "$build"

# A run passes only when its last PASS or FAIL line is a PASS.
check() {
  local name=$1
  shift
  local log=$build/$name.log
  local verdict
  if ! "$@" > "$log" 2>&1; then
    echo "FAIL $name (exit status, see $log)"
    failures=$((failures + 1))
    return
  fi
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1 || true)
  if [[ $verdict != PASS* ]]; then
    echo "FAIL $name (see $log)"
    failures=$((failures + 1))
    return
  fi
  echo "$verdict"
}

# clock_root
"${verilate[@]}" --Mdir "$build/clock_root" --top-module clock_root_tb \
  tests/unit/control/clock_root_tb.sv rtl/clock_root.sv rtl/clock_mux.sv rtl/clock_gate.sv \
  rtl/sync_cell.sv rtl/reset_sync.sv $cells/*.sv > "$build/clock_root.build.log" 2>&1
for seed in 1 2 3; do
  check "clock_root_seed$seed" "$build/clock_root/Vclock_root_tb" "+seed=$seed"
done

# gray_fifo at the tx and orx rates
for setting in "16 1018" "8 4072"; do
  read -r depth period <<< "$setting"
  "${verilate[@]}" --Mdir "$build/gray_fifo_$depth" --top-module gray_fifo_tb \
    -GDEPTH="$depth" -GWRITE_PERIOD="$period" -GREAD_PERIOD=888 \
    tests/unit/control/gray_fifo_tb.sv rtl/gray_fifo.sv rtl/sync_cell.sv rtl/reset_sync.sv \
    > "$build/gray_fifo_$depth.build.log" 2>&1
  for seed in 1 2 3; do
    check "gray_fifo_${depth}_seed$seed" "$build/gray_fifo_$depth/Vgray_fifo_tb" "+seed=$seed"
  done
done

# Whole design on every case
# The kit's fakeram7_256x32.sv is an empty stub, so its .v model is used.
"${verilate[@]}" --Mdir "$build/smoke" --top-module alignment_smoke_tb \
  tests/unit/control/alignment_smoke_tb.sv rtl/*.sv sim/fakeram7_64x256.sv $cells/*.sv \
  "$kit/fakeram_256x128.v" "$kit/fakeram7_256x32.v" > "$build/smoke.build.log" 2>&1
shopt -s nullglob
configs=(tests/cases/*/config.hex)
if ((${#configs[@]} == 0)); then
  echo "FAIL no case folders in tests/cases"
  failures=$((failures + 1))
fi
for config in "${configs[@]}"; do
  name=$(basename "$(dirname "$config")")
  check "smoke_$name" "$build/smoke/Valignment_smoke_tb" "+case=$name"
done
check "smoke_workload_odd_cfg" "$build/smoke/Valignment_smoke_tb" "+case=workload" "+odd_cfg"
for abort in tx_early orx_early tx_late orx_late; do
  check "smoke_abort_$abort" "$build/smoke/Valignment_smoke_tb" "+case=workload" "+abort=$abort"
done

if ((failures > 0)); then
  echo "FAIL $failures runs"
  exit 1
fi
echo "PASS every control unit run"
