#!/usr/bin/env python3
"""Writes a copy of a placed design that keeps only the nets of its global
buffers, so that the clocks can be routed and checked in under a minute, before
the full routing has finished.

usage: clocks_only.py PLACED.json OUT.json
"""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("clocks_only: usage: clocks_only.py PLACED.json OUT.json")
design = json.load(open(sys.argv[1]))
modules = [m for m in design["modules"].values() if "settings" in m]
if len(modules) != 1:
    sys.exit(f"clocks_only: FAIL: expected one module with settings in {sys.argv[1]}, found {len(modules)}")
module = modules[0]

keep = set()
for cell in module["cells"].values():
    if cell["type"] == "DCCA":
        for port in ("CLKI", "CLKO"):
            keep.update(bit for bit in cell["connections"].get(port, []) if isinstance(bit, int))
if not keep:
    sys.exit(f"clocks_only: FAIL: no global buffer in {sys.argv[1]}")
for cell in module["cells"].values():
    for port, bits in cell["connections"].items():
        cell["connections"][port] = [bit if not isinstance(bit, int) or bit in keep else "x" for bit in bits]
module["netnames"] = {name: net for name, net in module["netnames"].items()
                      if any(isinstance(bit, int) and bit in keep for bit in net["bits"])}
json.dump(design, open(sys.argv[2], "w"))
print(f"clocks_only: {len(module['netnames'])} nets kept")
