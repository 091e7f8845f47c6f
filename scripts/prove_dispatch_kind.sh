#!/usr/bin/env bash
# ----------------------------------------------------------------------
# prove_dispatch_kind.sh
# Proof that no time request reaches dispatch
# ----------------------------------------------------------------------
#
# scripts/prove_dispatch_kind.sh [DESIGN_JSON] [OUT]
#
# The ingress, location table and dispatch station of DESIGN_JSON and the
# reset distribution are proved with SymbiYosys and ABC's PDR, an
# unbounded proof. PROOF_RTL may name other RTL files in place of the
# design's (a faulty copy, for one).
set -uo pipefail
cd "$(dirname "$0")/.."

design="${1:-design.json}"
out="${2:-build/checks/dispatch_kind}"
rm -rf "$out"
mkdir -p "$out"

for tool in sby yosys yosys-abc; do
    if ! command -v "$tool" >/dev/null; then
        echo "PROOF FAIL $tool is not installed"
        exit 1
    fi
done

rtl="${PROOF_RTL:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")}"

# Units of the request path
files=""
for unit in mme_pkg mme_sync mme_rst mme_icg mme_sram_256x64 mme_ingress mme_loc mme_dispatch; do
    file=$(echo "$rtl" | tr ' ' '\n' | grep -m 1 "/$unit\.sv\$")
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "PROOF FAIL no file of $unit in the RTL list"
        exit 1
    fi
    files="$files $(realpath "$file")"
done
files="$files $(realpath models/fakeram_256x64.sv) $(realpath tests/formal/mme_dispatch_kind.sv)"

# Proof setup
{
    echo "[options]"
    echo "mode prove"
    echo "timeout 100"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo "read_slang$(for file in $files; do printf ' %s' "$(basename "$file")"; done) --top mme_dispatch_kind"
    echo "prep -top mme_dispatch_kind"
    echo
    echo "[files]"
    for file in $files; do
        echo "$file"
    done
} > "$out/dispatch_kind.sby"

# Run
status=0
timeout 120 sby -f -d "$out/work" "$out/dispatch_kind.sby" > "$out/sby.log" 2>&1 || status=$?
grep -E 'summary: |DONE' "$out/sby.log" | sed 's/^SBY [0-9:]* //'
grep -hE '^(Proved output|Property proved)' "$out"/work/engine_*/logfile.txt 2>/dev/null
verdict=$(cat "$out/work/status" 2>/dev/null | cut -d' ' -f1)
if [ "$status" -ne 0 ] || [ "$verdict" != "PASS" ]; then
    echo "PROOF FAIL sby ended with status $status and verdict ${verdict:-none} (124 is the time-out)"
    exit 1
fi
echo "PROOF PASS no request of kind KIND_TIME reaches the dispatch station ($design)"
