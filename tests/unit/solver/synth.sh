#!/bin/bash
# Solver synthesis with Yosys and a setup check with OpenSTA at SS
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${OUT:-/var/cache/heron_orx/solver/synth}
mkdir -p "$out"
export REPO=$repo OUT=$out

yosys -q -l "$out/synth.log" -c "$here/synth.tcl" > /dev/null 2>&1 \
    || { tail -n 20 "$out/synth.log"; echo "FAIL synthesis"; exit 1; }
grep -E "cells$|DFFHQN|Chip area" "$out/solver_stat.txt"
python3 "$here/netlist_check.py" "$out/solver_synth.v"

sta -no_splash -exit "$here/sta.tcl" > "$out/sta.log" 2>&1 || { tail -n 20 "$out/sta.log"; echo "FAIL sta"; exit 1; }
grep "^STAGE" "$out/sta.log"

wns=$(awk '$1 == "worst" && $2 == "slack" {print $NF}' "$out/sta.log")
stages=$(grep -c "^STAGE .* slack" "$out/sta.log" || true)
if [ -z "$wns" ] || [ "$stages" -lt 10 ]; then
    echo "FAIL no slack figures in $out/sta.log"
    exit 1
fi
if awk -v wns="$wns" 'BEGIN {exit !(wns < 0)}'; then
    echo "FAIL worst slack $wns ps"
    exit 1
fi
echo "PASS synthesis, worst slack $wns ps"
