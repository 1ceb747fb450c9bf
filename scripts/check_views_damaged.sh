#!/usr/bin/env bash
# Damaged copies of the hand-off views, each of which check_views.py must reject
# Usage: scripts/check_views_damaged.sh VIEWS SCRATCH TOP "CORNERS" "MODES"

set -eo pipefail
cd "$(dirname "$0")/.."

views=$1
scratch=$2
top=$3
corners=$4
modes=$5
if [[ -z "$modes" ]]; then
    echo "usage: $0 VIEWS SCRATCH TOP \"CORNERS\" \"MODES\""
    exit 1
fi
lef=$views/$top.lef
if [[ ! -s "$lef" ]]; then
    echo "no abstract at $lef"
    exit 1
fi

check() {
    # shellcheck disable=SC2086
    "${PYTHON_EXE:-python3}" scripts/check_views.py "$1" --top "$top" --corners $corners --modes $modes
}

# A folder of links to the views, with one file replaced
damaged_copy() {
    local folder=$scratch/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    for path in "$views"/*; do
        ln -s "$(realpath "$path")" "$folder/"
    done
    echo "$folder"
}

expect_failure() {
    local label=$1 folder=$2 reason=$3
    if check "$folder" > "$folder.log" 2>&1; then
        echo "$label: passed a damaged view, see $folder.log"
        exit 1
    fi
    if ! grep "^FAIL: " "$folder.log" | grep -qF -- "$reason"; then
        echo "$label: failed without a FAIL line on '$reason', see $folder.log"
        tail -5 "$folder.log"
        exit 1
    fi
    echo "$label: rejected"
    grep "^FAIL" "$folder.log" | head -4 | sed 's/^/  /'
}

rm -rf "$scratch"
mkdir -p "$scratch"

# The views as built must pass, or the cases below prove nothing.
if ! check "$views" > "$scratch/intact.log" 2>&1; then
    echo "the views as built fail the check, see $scratch/intact.log"
    grep "^FAIL" "$scratch/intact.log" | head -5
    exit 1
fi

# A signal pin taken out of the abstract
pin=$(awk '$1 == "PIN" {name = $2} $1 == "USE" && $2 == "SIGNAL" {print name; exit}' "$lef")
if [[ -z "$pin" ]]; then
    echo "no signal pin found in $lef"
    exit 1
fi
folder=$(damaged_copy lef_pin_removed)
rm "$folder/$top.lef"
awk -v pin="$pin" '$1 == "PIN" && $2 == pin {skip = 1} !skip {print} skip && $1 == "END" && $2 == pin {skip = 0}' \
    "$lef" > "$folder/$top.lef"
expect_failure "abstract without pin $pin" "$folder" "lef against netlist: 1 pins missing ($pin)"

# An output pin turned into an input
pin=$(awk '$1 == "PIN" {name = $2} $1 == "DIRECTION" && $2 == "OUTPUT" {print name; exit}' "$lef")
if [[ -z "$pin" ]]; then
    echo "no output pin found in $lef"
    exit 1
fi
folder=$(damaged_copy lef_direction)
rm "$folder/$top.lef"
awk -v pin="$pin" '$1 == "PIN" {inside = ($2 == pin)} inside && $1 == "DIRECTION" {sub(/OUTPUT/, "INPUT")} {print}' \
    "$lef" > "$folder/$top.lef"
expect_failure "abstract with $pin turned into an input" "$folder" "lef against netlist: 1 pins with another direction"

# An empty model and a model with a statement cut short
corner=${corners##* }
folder=$(damaged_copy liberty_empty)
rm "$folder/${top}_$corner.lib"
: > "$folder/${top}_$corner.lib"
expect_failure "empty $corner model" "$folder" "${top}_$corner.lib is empty"

folder=$(damaged_copy liberty_unparsed)
rm "$folder/${top}_$corner.lib"
sed -E 's/^(\s*area : [0-9.]+);/\1/' "$views/${top}_$corner.lib" > "$folder/${top}_$corner.lib"
expect_failure "$corner model with an area line cut short" "$folder" "attribute area has no semicolon"

echo "check_views rejected every damaged view"
