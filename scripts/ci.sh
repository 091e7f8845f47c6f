#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Runs the CI steps and counts their results
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 40 "$log"
    fi
    grep -E '^SIGNOFF ' "$log" | tail -n 1 || true
}

mkdir -p build/ci

# Function: design, bench, coverage and mutants
run_step bench signoff run signoff/mme.toml --only lock,design,bench,coverage,mutants --out build/ci/bench

# The same for the design with the overflow guard
run_step eco-bench signoff run signoff/mme_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/eco-bench

# Flow through global placement
run_step place make gpl

# Constraints and taps on the placed database
run_step early signoff run signoff/mme.toml --early build/mme/4_gpl.odb --out build/ci/early

# Floorplan and scan targets
run_step floorplan make check-floorplan

# The checker must still reject a bad floorplan
run_step floorplan-bad make check-floorplan-bad

# Four-state reset simulation of the port controls, and its planted
# fault, which it must fail (the fault's pattern once stopped matching
# the RTL unnoticed, since the case ran only in make signoff)
run_step xprop make xprop
run_step xprop-bad make xprop-bad

# Reset test from random starts on the RTL of both designs, and the
# faults that its checks and the short_queue and bank_queue tests must
# catch
run_step reset-starts make reset-starts
run_step reset-starts-bad make reset-starts-bad
run_step short-queue-bad make short-queue-bad
run_step bank-queue-bad make bank-queue-bad

# Proof that no time request reaches the dispatch station, and the
# faulty ingress on which it must fail
run_step dispatch-kind make prove-dispatch-kind
run_step dispatch-kind-bad make prove-dispatch-kind-bad

# The bench's ingress stop check must fail with too small a bound
run_step pause-bound-bad make pause-bound-bad

# The verdict of make signoff's own checks must fail on an unlisted
# failure and on a wrong or stale pending row
run_step own-verdict-bad make own-verdict-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
