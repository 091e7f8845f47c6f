#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gatesim_ungated_ready.sh
# Gate simulation of a netlist without the ing_ready gate
# ----------------------------------------------------------------------
#
# tests/cases/gatesim_ungated_ready.sh [NETLIST]
#
# NETLIST defaults to the one written by the last scripts/gatesim.sh run
# on a database. The copy drives ing_ready from the port register alone,
# so it stays high into reset. Both the four-state run and the reset run
# must fail, and the reset run must name the handshake outputs.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/gatesim/netlist.v}"
out=build/gatesim/case_ungated
mkdir -p "$out"
[ -f "$netlist" ] || { echo "CASE FAIL $netlist is missing: run scripts/gatesim.sh on a database first"; exit 1; }
python3 tests/cases/gatesim_faults.py ungated "$netlist" "$out/faulty.v" || { echo "CASE FAIL the fault could not be planted"; exit 1; }

GATESIM_OUT="$out" GATESIM_RUNS="xprop r5_reset" scripts/gatesim.sh "$out/faulty.v" > "$out/case.log" 2>&1
status=$?
cat "$out/case.log"
if [ "$status" -eq 0 ]; then
    echo "CASE FAIL gatesim passed an ungated ing_ready"
    exit 1
fi
for line in '^GATESIM RUN xprop FAIL' '^GATESIM RUN r5_reset FAIL' \
        '^ERROR edge [0-9]*: (handshake outputs 1[01]{6} not low in reset|ing_ready high during reset)'; do
    grep -qE "$line" "$out/case.log" || { echo "CASE FAIL no line matches $line"; exit 1; }
done
echo "CASE PASS gatesim failed on the ungated ing_ready, as it must"
