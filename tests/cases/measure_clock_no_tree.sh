#!/usr/bin/env bash
# ----------------------------------------------------------------------
# measure_clock_no_tree.sh
# Clock measurement on a database without a tree
# ----------------------------------------------------------------------
#
# tests/cases/measure_clock_no_tree.sh [DATABASE], by default the placed
# database. scripts/measure_clock.tcl must fail and say that no tree
# exists.
set -uo pipefail
cd "$(dirname "$0")/../.."

database="${1:-build/mme/4_place.odb}"
out=build/checks/measure_clock_case
mkdir -p "$out"
[ -f "$database" ] || { echo "CASE FAIL $database is missing"; exit 1; }

MEASURE_DB="$database" MEASURE_CORNER=slow openroad -no_init -exit -threads 1 \
    scripts/measure_clock.tcl > "$out/case.log" 2>&1
status=$?
grep -E '^(clock_|FAIL|PASS)' "$out/case.log"
if [ "$status" -eq 0 ]; then
    echo "CASE FAIL measure_clock passed a database without a clock tree"
    exit 1
fi
if ! grep -q '^FAIL no clock tree' "$out/case.log"; then
    echo "CASE FAIL measure_clock failed without naming the missing tree"
    exit 1
fi
echo "CASE PASS measure_clock failed without a tree, as it must"
