#!/usr/bin/env bash
# Clock and area checks of one database, or the proof that they reject bad input
# Usage: scripts/run_checks.sh DATABASE [SPEF]
#        scripts/run_checks.sh --bad-input PLACED_DATABASE [TREE_DATABASE]
# Reports go to CHECK_OUT (default: reports/ beside the database), and the
# floorplan database is CHECK_FLOORPLAN (default: 2_floorplan.odb beside it).

set -eo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OPENROAD=${OPENROAD:-openroad}

# Library lists and the SDC as the Makefile defines them, unless make has
# already exported them
for name in SS_LIBS MACRO_LIBS SDC_FUNC; do
    if [[ -z "${!name}" ]]; then
        value=$(make -s --no-print-directory --eval='print-%: ; @echo $($*)' "print-$name")
        if [[ -z "$value" ]]; then
            echo "FAIL: $name is not defined in the Makefile"
            exit 1
        fi
        export "$name=$value"
    fi
done

bad_input=0
if [[ "$1" == "--bad-input" ]]; then
    bad_input=1
    shift
fi
database=$1
if [[ -z "$database" ]]; then
    echo "usage: $0 [--bad-input] DATABASE [SPEF]"
    exit 1
fi
out=${CHECK_OUT:-$(dirname "$database")/reports}
floorplan=${CHECK_FLOORPLAN:-$(dirname "$database")/2_floorplan.odb}
mkdir -p "$out"

skew() {
    SKEW_DB=$1 SKEW_SPEF=$2 SKEW_REPORT=$3 \
        "$OPENROAD" -exit -no_init -threads "$THREADS" scripts/clock_skew.tcl > "$3.log" 2>&1
}

area() {
    AREA_DB=$1 AREA_FLOORPLAN_DB=$2 AREA_REPORT=$3 \
        "$OPENROAD" -exit -no_init scripts/area_report.tcl > "$3.log" 2>&1
}

# Normal run
if [[ $bad_input -eq 0 ]]; then
    status=0
    area "$database" "$floorplan" "$out/area.txt" || status=1
    skew "$database" "$2" "$out/clock_skew.txt" || status=1
    for report in area clock_skew; do
        if [[ -f "$out/$report.txt" ]]; then
            grep -E "^(PASS|FAIL|INFO)" "$out/$report.txt"
        else
            echo "FAIL: $report stopped without a report, see $out/$report.txt.log"
            tail -5 "$out/$report.txt.log"
            status=1
        fi
    done
    exit $status
fi

# Bad input
# Every case must fail on its own FAIL line. A case that passes, or fails
# for another reason, stops the demonstration.
expect_failure() {
    local label=$1 report=$2 reason=$3
    shift 3
    if "$@"; then
        echo "$label: passed a bad input"
        exit 1
    fi
    if ! grep -q "^FAIL: .*$reason" "$report"; then
        echo "$label: failed without a FAIL line on '$reason', see $report.log"
        exit 1
    fi
    echo "$label: rejected"
    grep "^FAIL" "$report" | head -6 | sed 's/^/  /'
}

missing="$out/no_such.odb"
expect_failure "clock_skew, missing database" "$out/bad_skew_missing.txt" "input: database" \
    skew "$missing" "" "$out/bad_skew_missing.txt"
expect_failure "clock_skew, no clock tree" "$out/bad_skew_no_tree.txt" "core insertion" \
    skew "$database" "" "$out/bad_skew_no_tree.txt"
expect_failure "area_report, missing floorplan database" "$out/bad_area_missing.txt" "exists" \
    area "$database" "$missing" "$out/bad_area_missing.txt"

DAMAGE_IN=$database DAMAGE_OUT="$out/vt_damaged.odb" \
    "$OPENROAD" -exit -no_init scripts/damage_vt.tcl > "$out/vt_damaged.log" 2>&1
expect_failure "area_report, RVT cells turned SLVT" "$out/bad_area_slvt.txt" "SLVT share" \
    area "$out/vt_damaged.odb" "$floorplan" "$out/bad_area_slvt.txt"
rm -f "$out/vt_damaged.odb"

# A tree database with the parasitics of the placed one, which has none of
# the tree's nets
tree=$2
if [[ -n "$tree" ]]; then
    "$OPENROAD" -no_init -threads "$THREADS" > "$out/wrong_spef.log" 2>&1 <<EOF
foreach lib [concat \$::env(SS_LIBS) \$::env(MACRO_LIBS)] { read_liberty \$lib }
read_db $database
source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out/wrong.spef
exit
EOF
    if [[ ! -s "$out/wrong.spef" ]]; then
        echo "no parasitics written for the SPEF case, see $out/wrong_spef.log"
        exit 1
    fi
    expect_failure "clock_skew, SPEF of another netlist" "$out/bad_skew_spef.txt" "SPEF annotates" \
        skew "$tree" "$out/wrong.spef" "$out/bad_skew_spef.txt"
    rm -f "$out/wrong.spef"
fi
echo "every bad input was rejected"
