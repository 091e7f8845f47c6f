#!/usr/bin/env bash
# ----------------------------------------------------------------------
# dispatch_kind_time_issued.sh
# Dispatch kind proof on an ingress issuing time headers
# ----------------------------------------------------------------------
#
# tests/cases/dispatch_kind_time_issued.sh [DESIGN_JSON]
#
# The copy issues a time header like any other request, so a request of
# kind KIND_TIME reaches the dispatch station. The proof must fail with a
# counterexample to its assertion.
set -uo pipefail
cd "$(dirname "$0")/../.."

design="${1:-design.json}"
out=build/checks/dispatch_kind_case
rm -rf "$out"
mkdir -p "$out/rtl"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
ingress=$(echo "$rtl" | tr ' ' '\n' | grep '/mme_ingress\.sv$')

# Fault
cp "$ingress" "$out/rtl/mme_ingress.sv"
sed -i -E 's/^( +beat_issue +<= accept & \(\(port_header) & \(port_kind != KIND_TIME\)( & \(port_kind != KIND_RECORD_WRITE\)\) \|)$/\1\2/' \
    "$out/rtl/mme_ingress.sv"
if cmp -s "$ingress" "$out/rtl/mme_ingress.sv"; then
    echo "CASE FAIL the fault could not be planted"
    exit 1
fi
rtl=$(echo "$rtl" | tr ' ' '\n' | sed "s#^$ingress\$#$out/rtl/mme_ingress.sv#" | tr '\n' ' ')

# Proof
PROOF_RTL="$rtl" scripts/prove_dispatch_kind.sh "$design" "$out/proof" > "$out/case.log" 2>&1
status=$?
cat "$out/case.log"
if [ "$status" -eq 0 ]; then
    echo "CASE FAIL the proof passed an ingress that issues time headers"
    exit 1
fi
if ! grep -q 'DONE (FAIL, rc=2)' "$out/proof/sby.log" ||
   ! grep -q 'failed assertion mme_dispatch_kind\..*mme_dispatch_kind\.sv' "$out/proof/sby.log"; then
    echo "CASE FAIL the proof failed without a counterexample to its assertion"
    exit 1
fi
echo "CASE PASS the proof found a time request at the dispatch station, as it must"
