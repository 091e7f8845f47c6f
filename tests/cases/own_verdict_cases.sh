#!/usr/bin/env bash
# ----------------------------------------------------------------------
# own_verdict_cases.sh
# Own verdict on planted results and pending rows
# ----------------------------------------------------------------------
#
# tests/cases/own_verdict_cases.sh. Each case writes a pending file and
# a step result file, runs the verdict and compares its exit status with
# the expected one: 0 where every miss is listed, 1 where a failure is
# not listed or a row is wrong, 2 where the input can't be read. The
# script fails if any case gives another status.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/checks/own_verdict_cases
rm -rf "$out"
mkdir -p "$out"
wrong=0

# The steps of scripts/signoff.sh, each passing
all_pass() {
    for step in signoff xprop xprop-bad xprop-front-bad gatesim scan floorplan vt \
                clock-slow clock-fast bumps bumps-equal; do
        echo "$step pass"
    done
}

# run_case NAME EXPECTED CONFIG PENDING_TEXT SED_ON_RESULTS
run_case() {
    local name="$1" expected="$2" config="$3" rows="$4" edit="$5"
    local dir="$out/$name"
    mkdir -p "$dir"
    printf '%s' "$rows" > "$dir/pending"
    all_pass | sed -e "$edit" > "$dir/steps.txt"
    python3 scripts/own_verdict.py "$config" "$dir/pending" "$dir/steps.txt" > "$dir/verdict.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "CASE PASS $name: exit $status"
    else
        echo "CASE FAIL $name: exit $status, expected $expected"
        sed 's/^/    /' "$dir/verdict.log"
        wrong=$((wrong + 1))
    fi
}

command_row='mme:slack:setup/*   a row of the sign-off command, not read here
'
clock_row='own/*/clock-*   skew and insertion over the own targets
'

# Every step passes and no own row stands: pass
run_case all-pass 0 mme "$command_row" ''

# The clock steps fail under a row that lists them, the command's verdict
# is SIGNOFF OPEN: open, exit 0
run_case listed-clock 0 mme "$command_row$clock_row" \
    's/^clock-slow pass/clock-slow fail/; s/^clock-fast pass/clock-fast fail/; s/^signoff pass/signoff open/'

# The same row serves the design with the guard
run_case listed-clock-eco 0 mme_eco "$clock_row" 's/^clock-fast pass/clock-fast fail/'

# A failing step without a row: fail
run_case unlisted-scan 1 mme "$clock_row" \
    's/^clock-slow pass/clock-slow fail/; s/^scan pass/scan fail/'

# The clock steps fail with no own row: fail
run_case unlisted-clock 1 mme "$command_row" 's/^clock-slow pass/clock-slow fail/'

# A row for the other design only does not list this design's step
run_case other-config 1 mme 'own/mme_eco/clock-*   the guard design only
' 's/^clock-slow pass/clock-slow fail/'

# A row under which every step passed must be removed: fail
run_case stale-row 1 mme "$clock_row" ''

# The sign-off command's failure can't be listed by an own row
run_case command-fail 1 mme 'own/mme/signoff   the command itself
' 's/^signoff pass/signoff fail/'

# The command's FAIL is a failure even when the own steps all pass
run_case command-fail-alone 1 mme "$command_row" 's/^signoff pass/signoff fail/'

# Only the command's step may be reported open
run_case own-step-open 1 mme "$clock_row" 's/^clock-slow pass/clock-slow open/'

# A key that is not own/CONFIG/STEP
run_case bad-key 1 mme 'own/clock-slow   no design named
' 's/^clock-slow pass/clock-slow fail/'

# A row with no reason
run_case no-reason 1 mme 'own/mme/clock-slow
' 's/^clock-slow pass/clock-slow fail/'

# A result line that can't be read, and an empty result file
run_case unread-line 2 mme "$clock_row" 's/^clock-slow pass/clock-slow maybe/'
run_case no-results 2 mme "$clock_row" 'd'

# A missing pending file
mkdir -p "$out/no-pending"
all_pass > "$out/no-pending/steps.txt"
python3 scripts/own_verdict.py mme "$out/no-pending/pending" "$out/no-pending/steps.txt" \
    > "$out/no-pending/verdict.log" 2>&1
status=$?
if [ "$status" -eq 2 ]; then
    echo "CASE PASS no-pending: exit 2"
else
    echo "CASE FAIL no-pending: exit $status, expected 2"
    wrong=$((wrong + 1))
fi

if [ "$wrong" -ne 0 ]; then
    echo "own verdict cases: $wrong gave the wrong status"
    exit 1
fi
echo "own verdict cases: every case gave its expected status"
