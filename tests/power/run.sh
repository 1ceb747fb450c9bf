#!/bin/bash
# Idle power ratio of a netlist: standard-cell power of an idle window over that of
# a window in fit pass 1, at TT, from Verilator activity read into OpenSTA.
# Usage: tests/power/run.sh NETLIST [SPEF]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:?usage: tests/power/run.sh NETLIST [SPEF]}"
spef="${2:-}"
out="${POWER_BUILD:-build/power}"
threads="${THREADS:-4}"
mkdir -p "$out"

for tool in verilator sta python3 timeout md5sum; do
  command -v "$tool" > /dev/null || { echo "missing tool $tool"; echo "POWER FAIL"; exit 1; }
done

models=(tests/reset/fakeram_256x128.sv tests/reset/fakeram7_256x32.sv sim/fakeram7_64x256.sv)
for file in "$netlist" ${spef:+"$spef"} tests/power/power_tb.sv tests/power/power.tcl tests/power/power_ratio.py tests/power/vcd_for_sta.py \
    tests/reset/kit_cells.py tests/reset/seq_cells.v constraints/func.sdc \
    tests/cases/workload/config.hex tests/cases/taps_t4.hex "${models[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; echo "POWER FAIL"; exit 1; }
done
echo "design: $netlist${spef:+, parasitics $spef}"

# TT views of the three threshold voltages, and the macros
kit_lib="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM"
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$kit_lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$kit_lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
         "$kit_lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz" "$kit_lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
         "$kit_lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
  libs+=("$kit_lib/$macro.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "missing $lib"; echo "POWER FAIL"; exit 1; }
done

# Simulation build, skipped when its inputs are unchanged
# Names that start with an underscore are traced too, because most nets of
# the netlist are named that way.
python3 tests/reset/kit_cells.py --two-state "$out/cells.v"
sources=(tests/power/power_tb.sv "$netlist" "$out/cells.v" "${models[@]}")
stamp=$( { md5sum "${sources[@]}" | cut -d " " -f 1; verilator --version; } | md5sum | cut -d " " -f 1)
if [ -x "$out/obj/power_sim" ] && [ "$(cat "$out/build.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "build unchanged"
else
  rm -f "$out/build.stamp" "$out/obj/power_sim"
  start=$(date +%s)
  timeout 3600 verilator --binary --timing --trace --trace-underscore -j "$threads" --top-module power_tb \
    -Mdir "$out/obj" -o power_sim -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "${sources[@]}" \
    > "$out/build.log" 2>&1 || { grep "%Error" "$out/build.log" | head -20; tail -3 "$out/build.log"; echo "POWER FAIL"; exit 1; }
  echo "$stamp" > "$out/build.stamp"
  echo "build $(( $(date +%s) - start )) s"
fi

# One run per window
for window in idle full; do
  rm -f "$out/$window.vcd" "$out/$window.json"
  sim_status=0
  timeout 900 "$out/obj/power_sim" +case=tests/cases/workload +taps=tests/cases/taps_t4.hex +window=$window \
    +vcd="$out/$window.vcd" > "$out/sim_$window.log" 2>&1 || sim_status=$?
  grep -v "^- " "$out/sim_$window.log"
  [ $sim_status -ne 124 ] || { echo "the $window window timed out after 900 s"; echo "POWER FAIL"; exit 1; }
  grep -qx "POWER WINDOW DONE" "$out/sim_$window.log" || { echo "the $window window did not complete"; echo "POWER FAIL"; exit 1; }
  [ -s "$out/$window.vcd" ] || { echo "no activity file $out/$window.vcd"; echo "POWER FAIL"; exit 1; }
  python3 tests/power/vcd_for_sta.py "$out/$window.vcd" "$out/${window}_sta.vcd" || { echo "POWER FAIL"; exit 1; }
done

# Both windows in OpenSTA, side by side
pids=()
for window in idle full; do
  POWER_LIBS="${libs[*]}" POWER_NETLIST="$netlist" POWER_SDC=constraints/func.sdc POWER_SPEF="$spef" \
    POWER_SCOPE=power_tb/dut POWER_VCD="$out/${window}_sta.vcd" POWER_JSON="$out/$window.json" \
    timeout 1800 sta -no_init -exit tests/power/power.tcl > "$out/sta_$window.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || { echo "OpenSTA failed or timed out, see $out/sta_idle.log and $out/sta_full.log"; echo "POWER FAIL"; exit 1; }

python3 tests/power/power_ratio.py ${spef:+--spef} "$out/sta_idle.log" "$out/idle.json" "$out/sta_full.log" "$out/full.json"
