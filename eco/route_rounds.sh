#!/bin/bash
# Routes the ECO's nets in rounds. Each round routes them alone
# (eco/route_nets.py, every other net held), splices their wiring into the
# patched DEF (eco/splice_nets.py) and runs the router's rule check on the
# spliced layout round them (eco/check_nets.py). The router does not check
# corner spacing against held wiring, so a marker on an ECO net is blocked
# in the next round. Markers after the last round fail the ECO.
# Usage: eco/route_rounds.sh BUILD THREADS, with the Makefile's LEF
#        variables, ECO_LAYERS and ECO_LAYER_ADJUSTMENTS set

set -euo pipefail

build=$1
threads=$2
rounds=3
openroad=${OPENROAD:-openroad}

step() {
    local name=$1 log=$2
    shift 2
    if ! "$@" > "$log" 2>&1; then
        tail -20 "$log"
        echo "FAIL: $name, see $log"
        exit 1
    fi
}

: > "$build/eco_blockages.txt"
for round in $(seq 1 $rounds); do
    step "routing round $round" "$build/logs/eco1_route_$round.log" \
        env ECO_DEF="$build/eco_patched.def" ECO_NETS="$build/eco_nets.txt" \
        ECO_ROUTED_DEF="$build/eco_routed.def" ECO_REPORT="$build/reports/eco_route_drc.rpt" \
        ECO_BLOCKAGES="$build/eco_blockages.txt" THREADS="$threads" \
        "$openroad" -python -exit -threads "$threads" eco/route_nets.py
    grep -E "^(held nets|blockages|routed nets)" "$build/logs/eco1_route_$round.log" | sed "s/^/round $round: /"
    step "splicing round $round" "$build/logs/eco1_splice_$round.log" \
        python3 eco/splice_nets.py "$build/eco_patched.def" "$build/eco_routed.def" "$build/eco_nets.txt" "$build/eco_spliced.def"
    step "rule check round $round" "$build/logs/eco1_check_$round.log" \
        env ECO_DEF="$build/eco_spliced.def" ECO_NETS="$build/eco_nets.txt" \
        ECO_MARKERS="$build/eco_markers.txt" ECO_CHECK_REPORT="$build/reports/eco_check_$round.rpt" \
        "$openroad" -python -exit -threads "$threads" eco/check_nets.py
    grep -E "^(checked areas|marker|rule check)" "$build/logs/eco1_check_$round.log" | sed "s/^/round $round: /"
    if [ ! -s "$build/eco_markers.txt" ]; then
        echo "round $round: no rule markers on the ECO's nets"
        exit 0
    fi
    cat "$build/eco_markers.txt" >> "$build/eco_blockages.txt"
done
echo "FAIL: rule markers on the ECO's nets after $rounds rounds"
exit 1
