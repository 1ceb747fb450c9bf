#!/bin/bash
# Datapath unit test: vectors, Verilator build and run for each tap count
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${WORK:-/var/cache/heron_orx/datapath}
kit=$FLOW_HOME/platforms/asap7/verilog

sources=(
    "$repo/rtl/datapath.sv"
    "$repo/rtl/tx_buffer.sv"
    "$repo/rtl/obs_buffer.sv"
    "$repo/rtl/tap_table.sv"
    "$repo/rtl/fold_unit.sv"
    "$repo/rtl/fit_accumulators.sv"
    "$repo/rtl/stream_output.sv"
    "$repo/rtl/sram_256x128.sv"
    "$repo/rtl/sram_256x32.sv"
    "$repo/rtl/sram_64x256.sv"
    "$repo/sim/fakeram7_64x256.sv"
    "$kit/fakeram_256x128.v"
    "$kit/fakeram7_256x32.v"
    "$here/datapath_tb.sv"
)

for taps in ${TAPS_LIST:-6 4 8}; do
    vectors=$work/vectors_t$taps
    build=$work/obj_t$taps
    python3 "$here/make_vectors.py" --taps "$taps" "$vectors"

    verilator --binary --timing -j "${JOBS:-4}" --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-WIDTHTRUNC \
        --top-module datapath_tb -GTAPS="$taps" -Mdir "$build" -o datapath_tb "${sources[@]}" > "$build.log" 2>&1 \
        || { cat "$build.log"; echo "FAIL build TAPS=$taps"; exit 1; }

    log=$work/run_t$taps.log
    if ! "$build/datapath_tb" +vectors="$vectors" > "$log" 2>&1; then
        tail -n 30 "$log"
        echo "FAIL TAPS=$taps"
        exit 1
    fi
    grep -q "^PASS TAPS=$taps" "$log" || { tail -n 30 "$log"; echo "FAIL TAPS=$taps, no PASS line"; exit 1; }
    cat "$log"
done

python3 "$here/make_vectors.py" --taps 4 "$work/vectors_t4" > /dev/null

# Four-state run with Icarus, one pass of each kind because it is slow. Its
# parser rejects the specify blocks of the kit models, so they are stripped
# into the work folder first.
for macro in fakeram_256x128 fakeram7_256x32; do
    sed '/specify/,/endspecify/d' "$kit/$macro.v" > "$work/$macro.v"
done
four_state=("${sources[@]}")
four_state[11]=$work/fakeram_256x128.v
four_state[12]=$work/fakeram7_256x32.v
iverilog -g2012 -s datapath_tb -P datapath_tb.TAPS=4 -o "$work/datapath_tb.vvp" "${four_state[@]}" > "$work/icarus_build.log" 2>&1 \
    || { cat "$work/icarus_build.log"; echo "FAIL Icarus build"; exit 1; }
log=$work/run_icarus.log
if ! vvp -n "$work/datapath_tb.vvp" +vectors="$work/vectors_t4" +passes=1 > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "FAIL four-state"
    exit 1
fi
grep -q "^PASS TAPS=4" "$log" || { tail -n 30 "$log"; echo "FAIL four-state, no PASS line"; exit 1; }
echo "four-state: $(grep '^PASS' "$log")"
