#!/bin/bash
# Stand-alone synthesis and setup check of the datapath at SS
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
export REPO=$(cd "$here/../../.." && pwd)
export WORK=${WORK:-/var/cache/heron_orx/datapath}
export TAPS=${TAPS:-6}
export VT=${VT:-RVT}
export ABC_DELAY=${ABC_DELAY:-700}
mkdir -p "$WORK"

yosys -c "$here/synth.tcl" > "$WORK/synth_t${TAPS}_$VT.log" 2>&1 \
    || { tail -n 20 "$WORK/synth_t${TAPS}_$VT.log"; echo "FAIL synthesis"; exit 1; }
grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$|DFFHQN|Chip area" "$WORK/synth_stat_t${TAPS}_$VT.txt"

sta -no_splash -exit "$here/sta.tcl" > "$WORK/sta_t${TAPS}_$VT.log" 2>&1 \
    || { tail -n 20 "$WORK/sta_t${TAPS}_$VT.log"; echo "FAIL timing"; exit 1; }
grep -E "^(tns|wns) " "$WORK/sta_t${TAPS}_$VT.log"
python3 "$here/stages.py" "$WORK/sta_t${TAPS}_$VT.log"
