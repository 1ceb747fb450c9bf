#!/bin/bash
# OCC capture windows at two leaf clock pins of the layout, with the SDF of SS and of FF, in Icarus.
# Usage: tests/occ/layout.sh NETLIST SPEF [PLUSARGS], for example +seed=7 or +expected=3
set -euo pipefail
cd "$(dirname "$0")/../.."

give_up() {
  echo "$1"
  echo "OCC LAYOUT FAIL"
  exit 1
}

[ $# -ge 2 ] || give_up "usage: tests/occ/layout.sh NETLIST SPEF [PLUSARGS]"
netlist="$1"
spef="$2"
shift 2
out="${OCC_BUILD:-build/occ}_layout"
mkdir -p "$out"
begin=$(date +%s)

for tool in sta iverilog vvp python3 timeout md5sum; do
  command -v "$tool" > /dev/null || give_up "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
for file in "$netlist" "$spef" constraints/capture.sdc tests/occ/layout_sdf.tcl tests/occ/clock_cut.py \
    tests/occ/layout_cells.py tests/occ/layout_report.py tests/occ/layout_tb.sv tests/occ/leaf_monitor.sv \
    tests/occ/gate_monitor.sv; do
  [ -f "$file" ] || give_up "missing $file"
done
echo "design: $netlist, parasitics $spef"

# Libraries of each corner, as the Makefile reads them
kit_lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
corner_libs() {
  for vt in LVT RVT SLVT; do
    echo "$kit_lib/asap7sc7p5t_AO_${vt}_$1_nldm_211120.lib.gz $kit_lib/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz"
    echo "$kit_lib/asap7sc7p5t_OA_${vt}_$1_nldm_211120.lib.gz $kit_lib/asap7sc7p5t_SIMPLE_${vt}_$1_nldm_211120.lib.gz"
    echo "$kit_lib/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib"
  done
  for macro in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
    echo "$kit_lib/$macro.lib"
  done
}
for lib in $(corner_libs SS) $(corner_libs FF); do
  [ -f "$lib" ] || give_up "missing $lib"
done

# SDF of both corners in capture mode, skipped when its inputs are unchanged
stamp=$( { md5sum "$netlist" "$spef" tests/occ/layout_sdf.tcl constraints/*.sdc $(corner_libs SS) $(corner_libs FF) \
  | cut -d " " -f 1; sta -version; } | md5sum | cut -d " " -f 1)
if [ -s "$out/ss.sdf" ] && [ -s "$out/ff.sdf" ] && [ "$(cat "$out/sdf.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "SDF unchanged"
else
  rm -f "$out/sdf.stamp" "$out/ss.sdf" "$out/ff.sdf"
  start=$(date +%s)
  pids=()
  for corner in ss ff; do
    OCC_LIBS="$(corner_libs "${corner^^}")" OCC_NETLIST="$netlist" OCC_SPEF="$spef" OCC_SDC=constraints/capture.sdc \
      OCC_SDF="$out/$corner.sdf" OCC_UNANNOTATED="$out/unannotated_$corner.txt" \
      timeout 1200 sta -no_init -exit tests/occ/layout_sdf.tcl > "$out/sdf_$corner.log" 2>&1 &
    pids+=($!)
  done
  status=0
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  for corner in ss ff; do
    grep -qx "OCC SDF WRITTEN" "$out/sdf_$corner.log" || status=1
    if grep -q "^Error" "$out/sdf_$corner.log"; then
      status=1
    fi
  done
  [ $status -eq 0 ] || { tail -n 5 "$out/sdf_ss.log" "$out/sdf_ff.log" || true; give_up "OpenSTA failed, see $out/sdf_*.log"; }
  echo "$stamp" > "$out/sdf.stamp"
  echo "SDF at SS and FF: $(( $(date +%s) - start )) s"
fi
grep -h "unannotated drivers" "$out/sdf_ss.log" | head -2

# Clock networks of core and tx, their control logic and one leaf in each
python3 tests/occ/layout_cells.py "$out/cells.v" || give_up "no cell models"
rm -rf "$out/cut"
start=$(date +%s)
timeout 900 python3 tests/occ/clock_cut.py --netlist "$netlist" --cells "$out/cells.v" \
  --sdf ss:max:"$out/ss.sdf" --sdf ff:min:"$out/ff.sdf" \
  --unannotated "$out/unannotated_ss.txt" --unannotated "$out/unannotated_ff.txt" --out "$out/cut" \
  > "$out/cut.log" 2>&1 || { cat "$out/cut.log"; give_up "the cut failed"; }
cat "$out/cut.log"
echo "cut: $(( $(date +%s) - start )) s"

# A damaged SDF for the check of this script: the core gate's rising edge is
# made later by OCC_DAMAGE_PS, so every core pulse is narrower by as much.
if [ -n "${OCC_DAMAGE_PS:-}" ]; then
  gate=$(sed -n 's/^`define CORE_GATE dut\.//p' "$out/cut/cut.svh")
  for corner in ss ff; do
    python3 tests/occ/damage_sdf.py "$out/cut/cut_$corner.sdf" "$gate" "$OCC_DAMAGE_PS" || give_up "no damage made"
  done
fi

# One simulation a corner, with the late values at SS and the early ones at FF
logs=()
start=$(date +%s)
for corner in ss ff; do
  choice=$([ $corner = ss ] && echo max || echo min)
  rm -f "$out/occ_layout_$corner.vvp" "$out/run_$corner.log"
  iverilog -g2012 -gspecify -ginterconnect -T$choice -DSDF_FILE="\"$out/cut/cut_$corner.sdf\"" -I "$out/cut" \
    -o "$out/occ_layout_$corner.vvp" -s occ_layout_tb tests/occ/layout_tb.sv tests/occ/leaf_monitor.sv \
    tests/occ/gate_monitor.sv "$out/cut/cut.v" "$out/cells.v" > "$out/build_$corner.log" 2>&1 \
    || { grep -v "Timing checks are not supported\|sorry: ifnone" "$out/build_$corner.log" | head -20
         give_up "the $corner simulation did not build"; }
  timeout 900 vvp -n "$out/occ_layout_$corner.vvp" $(cat "$out/cut/limits_$corner.txt") "$@" \
    > "$out/run_$corner.log" 2>&1 || give_up "the $corner simulation stopped, see $out/run_$corner.log"
  if grep -q "SDF" "$out/run_$corner.log"; then
    grep "SDF" "$out/run_$corner.log" | head -5
    give_up "the SDF of $corner did not annotate cleanly"
  fi
  logs+=("$corner=$out/run_$corner.log")
done

echo "simulations: $(( $(date +%s) - start )) s"
echo "run time $(( $(date +%s) - begin )) s"
python3 tests/occ/layout_report.py "${logs[@]}"
