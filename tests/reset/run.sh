#!/bin/bash
# Four-state reset simulation in Icarus, on the RTL or on the netlist given.
# Usage: tests/reset/run.sh [NETLIST] [+plusarg ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=""
plusargs=()
for arg in "$@"; do
  case "$arg" in
    +*) plusargs+=("$arg") ;;
    *) [ -z "$netlist" ] || { echo "more than one netlist given"; exit 1; }; netlist="$arg" ;;
  esac
done

kit_lib="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM"
rtl_root="${RTL_ROOT:-.}"
out="${RESET_BUILD:-build/reset}"
mkdir -p "$out"

models=(tests/reset/fakeram_256x128.sv tests/reset/fakeram7_256x32.sv sim/fakeram7_64x256.sv)
for file in tests/reset/reset_tb.sv tests/reset/kit_cells.py "${models[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

python3 tests/reset/kit_cells.py "$out/cells.v"

# The RTL goes through Yosys first, because Icarus cannot parse the solver's
# struct patterns. proc and opt_clean keep every X of the RTL.
if [ -z "$netlist" ]; then
  design="$rtl_root/design.json"
  [ -f "$design" ] || { echo "missing $design"; exit 1; }
  files=()
  for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); do
    [ -f "$rtl_root/$file" ] || { echo "missing $rtl_root/$file"; exit 1; }
    files+=("$rtl_root/$file")
  done
  [ ${#files[@]} -gt 0 ] || { echo "no RTL files in $design"; exit 1; }
  netlist="$out/heron_orx_rtl.v"
  rm -f "$netlist"
  yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $kit_lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz
    read_liberty -lib $kit_lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz
    read_liberty -lib $kit_lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
    read_liberty -lib $kit_lib/fakeram_256x128.lib
    read_liberty -lib $kit_lib/fakeram7_256x32.lib
    read_liberty -lib $kit_lib/fakeram7_64x256.lib
    read_slang --top heron_orx ${files[*]}
    hierarchy -check -top heron_orx
    proc
    opt_clean
    write_verilog -noattr $netlist" > /dev/null || { tail -20 "$out/elaborate.log"; echo "RTL elaboration failed"; exit 1; }
  echo "design: RTL of $design"
else
  [ -f "$netlist" ] || { echo "missing netlist $netlist"; exit 1; }
  echo "design: $netlist"
fi

# Icarus says sorry for the kit's edge paths with ifnone, which only
# matter to timing, so those lines are kept out of the screen.
iverilog -g2012 -o "$out/reset_tb.vvp" -s reset_tb \
  tests/reset/reset_tb.sv "$netlist" "$out/cells.v" "${models[@]}" \
  > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | head -40; echo "compile failed"; exit 1; }

# All resets released together, then one at a time
status=0
for order in "" "+stagger_ns=5"; do
  echo "run ${order:-with the resets released together}"
  vvp -n "$out/reset_tb.vvp" $order ${plusargs[@]+"${plusargs[@]}"} > "$out/run.log" 2>&1 || true
  grep -v "\$finish called" "$out/run.log"
  [ "$(grep -v "\$finish called" "$out/run.log" | tail -n 1)" = "RESET PASS" ] || status=1
done
exit $status
