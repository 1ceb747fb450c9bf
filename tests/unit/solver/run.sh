#!/bin/bash
# Solver unit test: multiplier, divider, then replay of reference-model vectors
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${WORK:-/var/cache/heron_orx/solver/unit}
mkdir -p "$work"

rtl=(
    "$repo/rtl/solver.sv"
    "$repo/rtl/solver_multiplier.sv"
    "$repo/rtl/solver_divider.sv"
    "$repo/rtl/solver_adder.sv"
    "$repo/rtl/solver_increment.sv"
)

# Build one bench as $work/obj_NAME/tb, then run it and demand its PASS line
bench() {
    local name=$1 top=$2 parameters=$3
    shift 3
    local log=$work/run_$name.log
    verilator --binary --timing -j 4 -Wno-WIDTH --top-module "$top" $parameters \
        -Mdir "$work/obj_$name" -o tb "${rtl[@]}" "$here/$top.sv" > "$work/build_$name.log" 2>&1 \
        || { tail -n 30 "$work/build_$name.log"; echo "FAIL build $name"; exit 1; }
    if ! "$work/obj_$name/tb" "$@" > "$log" 2>&1; then
        tail -n 30 "$log"
        echo "FAIL $name"
        exit 1
    fi
    grep -q "^PASS" "$log" || { tail -n 30 "$log"; echo "FAIL $name, no PASS line"; exit 1; }
    grep "^PASS" "$log"
}

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module solver "${rtl[@]}" > "$work/lint.log" 2>&1 \
    || { cat "$work/lint.log"; echo "FAIL lint"; exit 1; }
echo "PASS lint"

for width in 4 6 8 32; do
    bench "multiplier_$width" solver_multiplier_tb "-GWIDTH=$width"
done

for widths in "8 4 6" "10 5 8" "64 32 34"; do
    read -r numerator denominator quotient <<< "$widths"
    bench "divider_${numerator}_${denominator}_$quotient" solver_divider_tb \
        "-GNUMERATOR_WIDTH=$numerator -GDENOMINATOR_WIDTH=$denominator -GQUOTIENT_WIDTH=$quotient"
done

# The model's own vector set, a larger set from a second seed, and any file
# named in VECTORS
(cd "$repo" && python3 -m model.solver_vectors "$work/vectors_model.txt" > "$work/vectors_model.log")
(cd "$repo" && python3 -m model.solver_vectors --seed 7 --count 20000 "$work/vectors_seed7.txt" > "$work/vectors_seed7.log")
bench solver solver_tb "" +vectors="$work/vectors_model.txt"
"$work/obj_solver/tb" +vectors="$work/vectors_seed7.txt" > "$work/run_solver_seed7.log" 2>&1 \
    || { tail -n 30 "$work/run_solver_seed7.log"; echo "FAIL solver seed 7"; exit 1; }
grep "^PASS" "$work/run_solver_seed7.log" || { echo "FAIL solver seed 7, no PASS line"; exit 1; }
if [ -n "${VECTORS:-}" ]; then
    "$work/obj_solver/tb" +vectors="$VECTORS" > "$work/run_solver_extra.log" 2>&1 \
        || { tail -n 30 "$work/run_solver_extra.log"; echo "FAIL solver $VECTORS"; exit 1; }
    grep "^PASS" "$work/run_solver_extra.log" || { echo "FAIL solver $VECTORS, no PASS line"; exit 1; }
fi
