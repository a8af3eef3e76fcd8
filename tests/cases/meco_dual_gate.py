#!/usr/bin/env python3
"""Writes the patched netlist with the first spare gate of the patch replaced by its dual."""
import re
import sys

DUALS = {"OR2x2": "AND2x2", "AND2x2": "OR2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}

netlist_path, spares_path, output_path = sys.argv[1:]
with open(spares_path) as spares:
    used = [line.split() for line in spares if line.strip()]
for instance, master in used:
    family = master.split("_")[0]
    if family in DUALS:
        break
else:
    sys.exit(f"{spares_path}: no spare gate with a dual")
dual = master.replace(family, DUALS[family], 1)

with open(netlist_path) as netlist:
    text = netlist.read()
pattern = re.compile(rf"^ {re.escape(master)} {re.escape(instance)} ", re.M)
text, count = pattern.subn(f" {dual} {instance} ", text)
if count != 1:
    sys.exit(f"{netlist_path}: {instance} ({master}) found {count} times")
with open(output_path, "w") as output:
    output.write(text)
print(f"{instance}: {master} replaced by {dual}")
