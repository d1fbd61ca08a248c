#!/usr/bin/env python3
"""Writes a yosys selection of the synchronous-reset flip-flops whose reset net
drives fewer than LIMIT of them."""
import collections
import json
import sys

LIMIT = 32

design = json.load(open(sys.argv[1]))
top = sys.argv[2]
cells = design["modules"][top]["cells"]

users = collections.defaultdict(list)
for name, cell in cells.items():
    if cell["type"].startswith(("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")):
        users[tuple(cell["connections"]["R"])].append(name)
if not users:
    sys.exit("small_resets: no synchronous-reset flip-flops in the netlist")

small = [name for net, names in users.items() if len(names) < LIMIT for name in names]
with open(sys.argv[3], "w") as out:
    for name in small:
        out.write(f"{top}/{name}\n")
print(f"small_resets: {len(users)} reset nets, {sum(len(v) for v in users.values())} flip-flops; "
      f"{len(small)} flip-flops on {sum(1 for v in users.values() if len(v) < LIMIT)} nets under {LIMIT} unmapped")
