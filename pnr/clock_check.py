#!/usr/bin/env python3
"""Checks that every clock of a routed design runs on the global network.

Each net driven by a global buffer must reach its loads through global wires and
the tiles' clock multiplexers only, on one global line, and that line must be the
one that pnr/clock_order.py planned. A general routing wire on a clock, a clock on
two lines or a slice clock pin fed from anything but a global buffer fails.

usage: clock_check.py ROUTED.json [PLAN.json]
"""
import collections
import json
import re
import sys

GENERAL = re.compile(r"/[HV]0[0-9]")
LINE = re.compile(r"(?:HPBX|VPTX)(\d\d)00$")


def fail(message):
    print(f"clock_check: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: clock_check.py ROUTED.json [PLAN.json]")
    design = json.load(open(sys.argv[1]))
    plan = json.load(open(sys.argv[2])) if len(sys.argv) == 3 else None
    modules = [m for m in design["modules"].values() if "settings" in m]
    if len(modules) != 1:
        fail(f"expected one module with settings in {sys.argv[1]}, found {len(modules)}")
    cells = modules[0]["cells"]
    netnames = modules[0]["netnames"]

    bit_net = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_net or "ROUTING" in net.get("attributes", {})):
                bit_net[bit] = name
    buffered = {}
    for name, cell in cells.items():
        if cell["type"] == "DCCA":
            buffered[cell["connections"]["CLKO"][0]] = name
    if not buffered:
        fail("no global buffer in the design")

    problems = []
    lines = {}
    for bit, buffer in sorted(buffered.items(), key=lambda item: bit_net.get(item[0], "")):
        net = bit_net.get(bit)
        routing = netnames.get(net, {}).get("attributes", {}).get("ROUTING", "")
        if not routing:
            problems.append(f"{net}: no routing")
            continue
        fields = routing.split(";")
        wires = fields[0::3]
        general = [wire for wire in wires if GENERAL.search(wire)]
        used = sorted({int(match.group(1)) for match in (LINE.search(wire) for wire in wires) if match})
        lines[net] = used
        if general:
            problems.append(f"{net}: {len(general)} general routing wires, e.g. {general[0]}")
        if len(used) != 1:
            problems.append(f"{net}: on global lines {used or 'none'}")
        elif plan is not None:
            if net not in plan:
                problems.append(f"{net}: not in the plan")
            elif plan[net]["line"] != used[0]:
                problems.append(f"{net}: on line {used[0]}, planned {plan[net]['line']}")
        print(f"clock_check: {net}: {len(wires)} wires, line {used}, {len(general)} general routing wires")

    # every slice and block RAM clock pin must hang on a global buffer's net
    clock_pins = collections.Counter()
    for name, cell in cells.items():
        for port in ("CLK", "WCK", "CLKA", "CLKB"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int) and cell.get("port_directions", {}).get(port) == "input" \
                        and bit not in buffered:
                    clock_pins[bit_net.get(bit, str(bit))] += 1
    for net, count in sorted(clock_pins.items()):
        problems.append(f"{net}: {count} clock pins not on a global buffer")

    if plan is not None:
        for net in sorted(set(plan) - set(lines)):
            problems.append(f"{net}: planned, but no global buffer drives it")
    for problem in problems:
        print(f"clock_check: {problem}")
    if problems:
        fail(f"{len(problems)} clock routing problems")
    print(f"clock_check: PASS: {len(lines)} clocks on global lines only")


if __name__ == "__main__":
    main()
