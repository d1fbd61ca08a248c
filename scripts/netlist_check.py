#!/usr/bin/env python3
"""Checks a synthesized netlist for the triplicated registers, their voters and the RAM check bits,
the key record of every ingress port included, and for the three copies of every voted RAM held in
distributed RAM.

Inputs are written by the synthesis script: the elaborated hierarchy before flattening,
the memories just before they are mapped to block RAM, and the final netlist.
"""
import argparse
import collections
import json
import re
import sys


def fail(message):
    print(f"netlist_check: FAIL: {message}")
    sys.exit(1)


def to_int(value):
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01xz]+", value):
        return int(value.replace("x", "0").replace("z", "0"), 2)
    return int(value)


def param(cell, name, default, modules=None):
    value = cell.get("parameters", {}).get(name)
    if value is None and modules is not None and cell.get("type") in modules:
        # after hierarchy the parameters live in the derived module
        value = modules[cell["type"]].get("parameter_default_values", {}).get(name)
    if value is None:
        return default
    return to_int(value)


# voted RAMs held in distributed RAM: the module of one copy, the unit that holds the three,
# and what the report calls them
VOTED_RAMS = {"ingress_ring_copy": ("ingress_port", "start ring"), "buffer_cells": ("buffer_copy", "cell RAM")}
COPY_PATH = re.compile(r"^(.*?)(?:\.copy)?\[([012])\]\.ram$")


def hamming_bits(k):
    return 3 if k <= 4 else 4 if k <= 11 else 5 if k <= 26 else 6 if k <= 57 else 7 if k <= 120 else 8


def base_name(module_type):
    if module_type.startswith("$paramod"):
        return module_type.split("\\")[1]
    return module_type.lstrip("\\")


def walk(hier, top):
    """Yields (flattened path, base module name, cell) for every instance below top."""
    modules = hier["modules"]
    stack = [("", top)]
    while stack:
        path, module = stack.pop()
        for name, cell in modules[module]["cells"].items():
            child = cell["type"]
            if child not in modules:
                continue
            child_path = f"{path}.{name}" if path else name
            yield child_path, base_name(child), cell
            stack.append((child_path, child))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchy")
    parser.add_argument("memories")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tap_top")
    parser.add_argument("--report", default=None)
    args = parser.parse_args()

    hier = json.load(open(args.hierarchy))
    if args.top not in hier["modules"]:
        fail(f"top {args.top} not in {args.hierarchy}")
    registers, rams, ports, key_records = [], [], [], []
    voted, holders = {}, []
    for path, name, cell in walk(hier, args.top):
        if name in VOTED_RAMS:
            match = COPY_PATH.match(path)
            if match is None:
                fail(f"{path}: copy of a voted RAM not named like copy[c].ram")
            voted.setdefault(match.group(1), {})[int(match.group(2))] = path
        elif name in (holder for holder, _ in VOTED_RAMS.values()):
            holders.append((path, name))
        if name == "tmr_reg":
            registers.append((path, param(cell, "W", 1, hier["modules"])))
        elif name in ("ecc_ram", "ecc_ram_2c"):
            k = param(cell, "K", 64, hier["modules"])
            nc = param(cell, "NC", 1, hier["modules"])
            rams.append((path, nc * (k + hamming_bits(k) + 1)))
        elif name == "ingress_port":
            ports.append(path)
        elif name == "ingress_key":
            # one (13,8) codeword per key byte
            key_records.append((f"{path}.key_mem", 8 + hamming_bits(8) + 1))
    if not registers:
        fail("no triplicated register found in the hierarchy")

    netlist = json.load(open(args.netlist))
    if args.top not in netlist["modules"]:
        fail(f"top {args.top} not in {args.netlist}")
    top = netlist["modules"][args.top]
    nets = {name: net["bits"] for name, net in top["netnames"].items()}
    drivers = {}
    for name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, cell["type"], port)
    cells = top["cells"]

    problems = []
    checked_bits = constant_bits = 0
    for path, width in registers:
        copies = [nets.get(f"{path}.r{c}") for c in range(3)]
        if any(bits is None for bits in copies):
            problems.append(f"{path}: copy net missing")
            continue
        if any(len(bits) != width for bits in copies):
            problems.append(f"{path}: copy width differs from {width}")
            continue
        for i in range(width):
            bits = [copies[c][i] for c in range(3)]
            constants = [isinstance(b, str) for b in bits]
            if all(constants):
                constant_bits += 1
                continue
            if any(constants) or len(set(bits)) != 3:
                problems.append(f"{path} bit {i}: copies merged or tied")
                continue
            if any(drivers.get(b, (None, None, None))[1] != "TRELLIS_FF" for b in bits):
                problems.append(f"{path} bit {i}: a copy is not a flip-flop")
                continue
            for v in range(3):
                voter = cells.get(f"{path}.v{v}.bits[{i}].maj")
                if voter is None or voter["type"] != "LUT4":
                    problems.append(f"{path} bit {i}: voter {v} missing")
                    break
                inputs = {voter["connections"][p][0] for p in ("A", "B", "C")}
                if inputs != set(bits):
                    problems.append(f"{path} bit {i}: voter {v} does not read the three copies")
                    break
            checked_bits += 1

    memories = json.load(open(args.memories))
    widths, memory_widths, memory_cells = {}, {}, {}
    for module in memories["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$mem"):
                widths[name.rsplit(".mem", 1)[0]] = param(cell, "WIDTH", 0)
                memory_widths[name] = param(cell, "WIDTH", 0)
                memory_cells[name] = cell
    for path, width in rams:
        found = widths.get(path)
        if found is None:
            problems.append(f"{path}: RAM missing before block RAM mapping")
        elif found != width:
            problems.append(f"{path}: RAM is {found} bits wide, {width} with check bits")
    for path in ports:
        if not any(name.startswith(path + ".") for name, _ in key_records):
            problems.append(f"{path}: no key record found")
    for name, width in key_records:
        found = memory_widths.get(name)
        if found is None:
            problems.append(f"{name}: key record missing before block RAM mapping")
        elif found != width:
            problems.append(f"{name}: key record is {found} bits wide, {width} with check bits")

    # three copies of every voted distributed RAM, each kept to the memory step and mapped
    # to its own distributed RAM cells
    kinds = {holder: kind for holder, kind in VOTED_RAMS.values()}
    for path, holder in holders:
        if not any(group.startswith(path + ".") for group in voted):
            problems.append(f"{path}: no {kinds[holder]} copies found")
    lut_rams = collections.Counter()
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_DPR16X4" and ".mem" in name:
            lut_rams[name.rsplit(".mem", 1)[0]] += 1
    voted_lines, voted_copies, voted_cells = [], 0, 0
    for group, copies in sorted(voted.items()):
        shapes = set()
        for c in range(3):
            path = copies.get(c)
            if path is None:
                problems.append(f"{group}[{c}]: copy missing in the hierarchy")
                continue
            # a copy may split its word into memories with different read ports (mem, mem_high)
            parts = sorted(name for name in memory_cells
                           if name == path + ".mem" or name.startswith(path + ".mem_"))
            if path + ".mem" not in parts:
                problems.append(f"{path}: copy missing before RAM mapping")
                continue
            shape = tuple((name[len(path) + 1:], param(memory_cells[name], "SIZE", 0),
                           param(memory_cells[name], "WIDTH", 0), param(memory_cells[name], "RD_PORTS", 0))
                          for name in parts)
            shapes.add(shape)
            needed = sum(-(-width // 4) * -(-depth // 16) * ports for _, depth, width, ports in shape)
            if lut_rams[path] != needed:
                described = ", ".join(f"{depth} x {width} with {ports} read ports" for _, depth, width, ports in shape)
                problems.append(f"{path}: {lut_rams[path]} TRELLIS_DPR16X4 cells, {needed} for {described}")
                continue
            voted_copies += 1
            voted_cells += needed
        if len(shapes) > 1:
            problems.append(f"{group}: copies differ in shape {sorted(shapes)}")
        if len(shapes) == 1:
            described = " and ".join(f"{depth} x {width}, {ports} read port{'s' if ports != 1 else ''}"
                                     for _, depth, width, ports in shapes.pop())
            voted_lines.append(f"voted RAM {group}: 3 copies of {described}, "
                               f"{lut_rams[copies.get(0, '')]} TRELLIS_DPR16X4 each")

    blocks = sum(1 for cell in cells.values() if cell["type"] in ("DP16KD", "PDPW16KD"))
    summary = (f"{len(registers)} triplicated registers, {checked_bits} voted bits, "
               f"{constant_bits} constant bits, {len(rams)} ECC RAMs, {len(key_records)} key records, "
               f"{len(voted)} voted distributed RAMs in {voted_copies} copies ({voted_cells} TRELLIS_DPR16X4), "
               f"{blocks} block RAMs")
    if args.report:
        with open(args.report, "w") as f:
            f.write(summary + "\n")
            for line in voted_lines:
                f.write(line + "\n")
            for p in problems:
                f.write(p + "\n")
    if problems:
        for p in problems[:40]:
            print(f"netlist_check: {p}")
        if len(problems) > 40:
            print(f"netlist_check: ... {len(problems) - 40} more")
        fail(f"{len(problems)} problems; {summary}")
    print(f"netlist_check: PASS: {summary}")


if __name__ == "__main__":
    main()
