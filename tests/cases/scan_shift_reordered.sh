#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift_reordered.sh
# Shift simulation on a netlist with two flops swapped
# ----------------------------------------------------------------------
#
# Needs a run of scripts/scan_shift.sh first, whose netlist and chain
# order it edits. Flops 100 and 101 of chain 3 change places, so the
# chain keeps its length and its ends but not its order. The shift
# simulation must fail at those positions of chain 3.
set -uo pipefail
cd "$(dirname "$0")/../.."

source_dir=build/checks/scan
out=build/checks/scan_case
mkdir -p "$out"
for file in "$source_dir/netlist.v" "$source_dir/chains.txt"; do
    [ -f "$file" ] || { echo "CASE FAIL $file is missing: run scripts/scan_shift.sh first"; exit 1; }
done

python3 - "$source_dir/netlist.v" "$source_dir/chains.txt" "$out/netlist.v" <<'PYTHON'
import re, sys
netlist_file, chains_file, out_file = sys.argv[1:4]
names = {}
for line in open(chains_file):
    fields = line.split()
    if fields[0] == "3" and fields[1] != "end":
        names[int(fields[1])] = fields[3].replace("\\", "")
text = open(netlist_file).read()

def instance(name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name + " "
    start = text.index(escaped)
    return start, text.index(";", start)

def pin(name, pin_name):
    start, end = instance(name)
    return re.search(r"\." + pin_name + r"\(([^()]*)\)", text[start:end]).group(1)

first, second, third = names[100], names[101], names[102]
before, first_out, second_out = pin(first, "SI"), pin(first, "QN"), pin(second, "QN")
edits = {second: before, first: second_out, third: first_out}
for name, net in edits.items():
    start, end = instance(name)
    block = re.sub(r"\.SI\([^()]*\)", ".SI(" + net + ")", text[start:end])
    text = text[:start] + block + text[end:]
open(out_file, "w").write(text)
PYTHON

SCAN_NETLIST="$out/netlist.v" SCAN_OUT="$out" scripts/scan_shift.sh > "$out/case.log" 2>&1
status=$?
cat "$out/case.log"
if [ "$status" -eq 0 ]; then
    echo "CASE FAIL scan_shift passed a reordered chain"
    exit 1
fi
if ! grep -q '^SCAN FAIL chain 3 position 10[01] ' "$out/case.log"; then
    echo "CASE FAIL scan_shift failed without naming the swapped flops"
    exit 1
fi
echo "CASE PASS scan_shift failed on the reordered chain, as it must"
