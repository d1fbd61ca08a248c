#!/usr/bin/env python3
"""Orders the global buffers of a placed design for nextpnr's global router, and
plans a global line for each clock that the router would leave to general routing.

nextpnr-ecp5 routes a global buffer whose net reaches any pin other than a slice
clock, a distributed RAM write clock or an I/O logic clock only on lines 0 to 7,
and a block RAM clock counts as such a pin. The image has eleven such clocks
(core_clk, sram_core_clk, tx_clk and the eight tap receive clocks), so three of
them found no line, and their loads were routed through general routing: in the
placed image of 34a70e7 that was core_clk itself. A block RAM clock is reached
from every line through its tile's clock multiplexer, so the limit is nextpnr's,
not the device's.

nextpnr takes the buffers in the reverse order of their names. This script
renames them so that the clocks with block RAM loads come first, largest first,
then the others, and writes a plan: lines 0 to 7 for the first eight, the next
lines for the others in order, and the highest free lines for the clocks that
nextpnr skips, which pnr/clock_overflow.py routes before the router starts.
pnr/clock_check.py compares the routed design with the plan.

usage: clock_order.py PLACED.json PLAN.json
"""
import json
import sys

CLOCK_PORTS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
FABRIC_LINES = 8
LINES = 16


def fail(message):
    sys.exit(f"clock_order: FAIL: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_order.py PLACED.json PLAN.json")
    path, plan_path = sys.argv[1], sys.argv[2]
    design = json.load(open(path))
    modules = [m for m in design["modules"].values() if "settings" in m]
    if len(modules) != 1:
        fail(f"expected one module with settings in {path}, found {len(modules)}")
    cells = modules[0]["cells"]
    netnames = modules[0]["netnames"]

    bit_name = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or name.startswith("$glbnet$")):
                bit_name[bit] = name

    buffers = {}
    for name, cell in cells.items():
        if cell["type"] == "DCCA":
            output = cell["connections"].get("CLKO", [])
            if len(output) != 1:
                fail(f"global buffer {name} has no output net")
            buffers[output[0]] = {"cell": name, "net": bit_name.get(output[0], str(output[0])),
                                  "loads": 0, "fabric": []}
    if not buffers:
        fail(f"no global buffer in {path}")
    if len(buffers) > LINES:
        fail(f"{len(buffers)} global buffers for {LINES} lines")

    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            for bit in bits:
                if bit in buffers:
                    entry = buffers[bit]
                    entry["loads"] += 1
                    if (cell["type"], port) not in CLOCK_PORTS:
                        entry["fabric"].append(f"{cell['type']}.{port}")

    fabric = sorted((b for b in buffers.values() if b["fabric"]), key=lambda b: (-b["loads"], b["net"]))
    others = sorted((b for b in buffers.values() if not b["fabric"]), key=lambda b: (-b["loads"], b["net"]))
    order = fabric + others
    taken = fabric[:FABRIC_LINES]
    skipped = fabric[FABRIC_LINES:]
    plan = {}
    line = 0
    for entry in taken + others:
        plan[entry["net"]] = {"line": line, "by": "nextpnr"}
        line += 1
    spare = LINES - 1
    for entry in skipped:
        if spare < line:
            fail("no free line for " + entry["net"])
        plan[entry["net"]] = {"line": spare, "by": "clock_overflow"}
        spare -= 1

    # nextpnr takes the buffers in the reverse order of their names
    for rank, entry in enumerate(order):
        new_name = f"$gbuf$order{LINES - rank:02d}${entry['net']}"
        cells[new_name] = cells.pop(entry["cell"])
        plan[entry["net"]]["cell"] = new_name
        plan[entry["net"]]["loads"] = entry["loads"]
    json.dump(design, open(path, "w"))
    json.dump(plan, open(plan_path, "w"), indent=1, sort_keys=True)
    for entry in order:
        item = plan[entry["net"]]
        kinds = ", ".join(sorted(set(entry["fabric"]))) or "clock pins only"
        print(f"clock_order: {entry['net']}: {entry['loads']} loads ({kinds}), line {item['line']} by {item['by']}")


if __name__ == "__main__":
    main()
