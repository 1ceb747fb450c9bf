#!/bin/bash
# OCC and root gate simulation of clock_root with the kit's cell models, in Icarus.
# Extra arguments go to the simulation, for example +seed=7 or +expected=3.
set -euo pipefail
cd "$(dirname "$0")/../.."

kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
out="${OCC_BUILD:-build/occ}"
mkdir -p "$out"

iverilog -g2012 -o "$out/occ_tb.vvp" -s occ_tb \
  tests/occ/occ_tb.sv tests/occ/pulse_monitor.sv tests/occ/asap7_slvt_cells.v \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  rtl/clock_root.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv rtl/reset_sync.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# Once without skew, then with the ICG's enables late and with its clock late
status=0
for skew in "" "+enable_delay_ps=60" "+clock_delay_ps=60"; do
  echo "run ${skew:-without skew}"
  vvp -n "$out/occ_tb.vvp" $skew "$@" | tee "$out/run.log"
  [ "$(tail -n 1 "$out/run.log")" = "OCC PASS" ] || status=1
done
exit $status
