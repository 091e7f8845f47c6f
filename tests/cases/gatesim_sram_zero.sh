#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gatesim_sram_zero.sh
# All-ones start check on SRAMs left at zero
# ----------------------------------------------------------------------
#
# tests/cases/gatesim_sram_zero.sh [OUT]
#
# Needs a run of scripts/gatesim.sh with OUT as its build folder
# (build/gatesim) first. Its two-state build is run with every variable
# initialised to zero but the flops set to 1, so every SRAM must fail the
# start-state check.
set -uo pipefail
cd "$(dirname "$0")/../.."

out="${1:-build/gatesim}"
[ -x "$out/verilator/Vgatesim" ] || { echo "CASE FAIL no two-state build: run scripts/gatesim.sh first"; exit 1; }
expected=$(awk '$2 ~ /^fake(ram|regfile)/ { count += $1 } END { print count + 0 }' "$out/cells.txt")

timeout 900 "$out/verilator/Vgatesim" +verilator+rand+reset+0 +gatesim_state=1 +test=latency > "$out/case_sram_zero.log" 2>&1
grep '^GATESIM FAIL SRAM' "$out/case_sram_zero.log"
failed=$(grep -c '^GATESIM FAIL SRAM .*: \([0-9]*\) of \1 words not at 1$' "$out/case_sram_zero.log")
if [ "$expected" -eq 0 ] || [ "$failed" -ne "$expected" ]; then
    echo "CASE FAIL $failed of $expected SRAMs failed the start-state check"
    exit 1
fi
echo "CASE PASS every one of $expected SRAMs failed the start-state check, as it must"
