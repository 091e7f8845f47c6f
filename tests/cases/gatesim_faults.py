#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gatesim_faults.py
# Port-gating faults planted in a gate netlist
# ----------------------------------------------------------------------
#
# gatesim_faults.py FAULT NETLIST OUT, with FAULT one of
#   ungated  ing_ready driven from its port register alone
#   unsynced ing_ready also gated by rst_n, ahead of its synchronizer
import re
import sys

fault, netlist_file, out_file = sys.argv[1:4]
text = open(netlist_file).read()


def instance_span(pattern):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"no instance matches {pattern}")
    return match.start(), text.index(";", match.start()) + 1


# Output buffer of ing_ready and the net that it drives from
start, end = instance_span(r"^\s*\w+\s+\S+\s*\((?:[^;]*?)\.Y\(ing_ready\)")
port_buffer = text[start:end]
source = re.search(r"\.A\(([^()]*)\)", port_buffer).group(1).strip()

if fault == "ungated":
    flop_start, flop_end = instance_span(r"^\s*\w+\s+\\u_ingress\.ready_q_reg\s")
    ready_n = re.search(r"\.QN\(([^()]*)\)", text[flop_start:flop_end]).group(1).strip()
    added = f" INVx1_ASAP7_75t_R fault_ready (.A({ready_n}),\n    .Y(fault_ready_net));\n"
elif fault == "unsynced":
    added = f" AND2x2_ASAP7_75t_R fault_ready (.A({source}),\n    .B(rst_n),\n    .Y(fault_ready_net));\n"
else:
    sys.exit(f"unknown fault {fault}")

port_buffer = port_buffer.replace(f".A({source})", ".A(fault_ready_net)", 1)
text = text[:start] + "\n wire fault_ready_net;\n" + added + port_buffer + text[end:]
open(out_file, "w").write(text)
print(f"planted {fault}: ing_ready buffer now driven by fault_ready instead of {source}")
