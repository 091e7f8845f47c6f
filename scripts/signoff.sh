#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh
# Sign-off command and own checks on the final layout
# ----------------------------------------------------------------------
#
# scripts/signoff.sh BUILD [FINAL] [CONFIG], from make signoff and make
# eco-signoff, once BUILD holds FINAL.odb and FINAL.gds (8_swap, the
# database after the timing ECO, its route and the flavor swaps). CONFIG is mme, the closed block, or
# mme_eco, the block with the overflow guard, whose frozen start is the
# closed block in CLOSED_BUILD (build/mme). Every step runs. A step
# that fails is open when a row own/CONFIG/STEP of signoff/pending lists
# it, as the sign-off command's rows do its items (SIGNOFF OPEN), and
# scripts/own_verdict.py gives the verdict: the script fails if any step
# failed that no row lists, or if a row lists a step that passed.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${1:-build/mme}"
build="${build#$PWD/}"
final="${2:-8_swap}"
config="${3:-mme}"
closed="${CLOSED_BUILD:-build/mme}"
closed="${closed#$PWD/}"
logs="$build/signoff-logs"
# Each design's floorplan and scan are checked on its own stitching
# database: the closed block's global placement, or the ECO's patch,
# which adds the guard's flops to a chain. The scan shift takes its
# chain order from the closed block's tree stage, which reorders the
# chains, or from the patch.
case "$config" in
    mme)
        defines=""
        stitched="$build/4_gpl.odb"
        check_stage="placement"
        scan_order="$build/5_cts.odb"
        scan_report="$build/reports/4_gpl.rpt"
        ;;
    mme_eco)
        defines="MME_GUARD"
        stitched="$build/7_patch.odb"
        check_stage="patch"
        scan_order="$build/7_patch.odb"
        scan_report="$build/reports/7_patch.rpt"
        ;;
    *)
        echo "signoff: unknown configuration $config"
        exit 1
        ;;
esac
mkdir -p "$logs"

# Each step's status, pass or fail, for the verdict
results="$logs/steps.txt"
: > "$results"

run_step() {
    local name="$1"
    shift
    local log="$logs/$name.log"
    local start=$SECONDS
    echo "signoff: $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "$name pass" >> "$results"
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        echo "$name fail" >> "$results"
        echo "signoff: $name failed in $((SECONDS - start)) s, last lines of $log:"
        tail -n 20 "$log"
    fi
}

for file in "$build/$final.odb" "$build/$final.gds"; do
    if [ ! -f "$file" ]; then
        echo "signoff: $file is missing"
        exit 1
    fi
done

# Sign-off command, every check. Its figures go to runs/signoff.csv,
# which is committed with the run's record.
if [ "$config" = mme_eco ]; then
    run_step signoff signoff run "signoff/$config.toml" -D "build=$build" -D "closed=$closed" \
        --out "build/signoff/$config" --record
else
    run_step signoff signoff run "signoff/$config.toml" -D "build=$build" --out "build/signoff/$config" --record
fi
# The command exits 0 on SIGNOFF PASS and on SIGNOFF OPEN; the second
# is recorded as open, and an exit 0 with any other last verdict as a
# failure
verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -n 1)
echo "$verdict"
if grep -q '^signoff pass$' "$results"; then
    case "$verdict" in
        "SIGNOFF PASS"*) ;;
        "SIGNOFF OPEN"*) sed -i 's/^signoff pass$/signoff open/' "$results" ;;
        *) sed -i 's/^signoff pass$/signoff fail/' "$results" ;;
    esac
fi

# Four-state reset check and its failing cases, on the RTL of the design
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$(python3 -c 'import tomllib, sys; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' "signoff/$config.toml")")
run_step xprop env XPROP_RTL="$rtl_files" scripts/xprop.sh rtl "$build/checks/xprop"
run_step xprop-bad tests/cases/xprop_ungated_ready.sh
run_step xprop-front-bad tests/cases/xprop_unreset_front.sh

# Four-state reset run and port changes between clock edges, on the
# final netlist
run_step gatesim env GATESIM_OUT="$build/checks/gatesim" GATESIM_DEFINES="$defines" \
    scripts/gatesim.sh "$build/$final.odb"

# Scan shift through every chain of the final netlist against the chain
# order and lengths of the stitching
run_step scan env SCAN_OUT="$build/checks/scan" SCAN_REFERENCE="$scan_order" \
    SCAN_REPORT="$scan_report" scripts/scan_shift.sh "$build/$final.odb"

# Floorplan, pin order, scan chains and utilization on the stitching
# database, as in CI. On the final database, with its fill, the check's
# loops over every instance ran for over an hour without a result
# (route-02).
run_step floorplan env CHECK_DB="$stitched" CHECK_SCAN_REPORT="$scan_report" CHECK_STAGE="$check_stage" \
    openroad -no_init -exit scripts/check_floorplan.tcl

# SLVT share, clock skew and insertion delay at both corners
run_step vt env MEASURE_DB="$build/$final.odb" openroad -no_init -exit scripts/measure_vt.tcl
for corner in slow fast; do
    run_step "clock-$corner" env MEASURE_DB="$build/$final.odb" MEASURE_SPEF="$build/$final.spef" \
        MEASURE_CORNER="$corner" \
        openroad -no_init -exit scripts/measure_clock.tcl
done

# Feed points rebuilt from the final grid equal the committed ones
run_step bumps env SOURCES_DB="$build/$final.odb" SOURCES_OUT="$build/bumps.toml" \
    openroad -no_init -exit scripts/bump_sources.tcl
run_step bumps-equal diff <(tail -n +2 "$build/bumps.toml") <(tail -n +2 signoff/bumps.toml)

python3 scripts/own_verdict.py "$config" signoff/pending "$results"
