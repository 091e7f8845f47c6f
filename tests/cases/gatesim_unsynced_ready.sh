#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gatesim_unsynced_ready.sh
# Gate simulation of a netlist gating ing_ready by rst_n
# ----------------------------------------------------------------------
#
# tests/cases/gatesim_unsynced_ready.sh [NETLIST]
#
# The copy also gates ing_ready by rst_n itself, so it falls at the
# moment rst_n falls rather than at a clock edge. The harness must fail
# the reset run on a change between edges.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/gatesim/netlist.v}"
out=build/gatesim/case_unsynced
mkdir -p "$out"
[ -f "$netlist" ] || { echo "CASE FAIL $netlist is missing: run scripts/gatesim.sh on a database first"; exit 1; }
python3 tests/cases/gatesim_faults.py unsynced "$netlist" "$out/faulty.v" || { echo "CASE FAIL the fault could not be planted"; exit 1; }

GATESIM_OUT="$out" GATESIM_RUNS="r5_reset" scripts/gatesim.sh "$out/faulty.v" > "$out/case.log" 2>&1
status=$?
cat "$out/case.log"
if [ "$status" -eq 0 ]; then
    echo "CASE FAIL gatesim passed an ing_ready gated by rst_n"
    exit 1
fi
for line in '^GATESIM RUN r5_reset FAIL' '^GATESIM FAIL [0-9.]+: handshake outputs changed to 0[01]{6} between clock edges'; do
    grep -qE "$line" "$out/case.log" || { echo "CASE FAIL no line matches $line"; exit 1; }
done
echo "CASE PASS gatesim failed on ing_ready gated by rst_n, as it must"
