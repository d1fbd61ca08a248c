#!/usr/bin/env python3
"""Writes copies of a memories JSON and a netlist from the synthesis script without one memory and
its distributed RAM cells, as synthesis leaves a voted copy that nothing reads."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("memories")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("path", help="instance path of the copy, e.g. ring.copy[2].ram")
    parser.add_argument("memories_out")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    # the copy's memories: mem, and any mem_* that holds part of its word
    name = args.path + ".mem"

    def part(cell):
        return cell == name or cell.startswith(name + "_")

    memories = json.load(open(args.memories))
    dropped = 0
    for module in memories["modules"].values():
        for cell in [cell for cell in module["cells"] if part(cell)]:
            del module["cells"][cell]
            dropped += 1
    netlist = json.load(open(args.netlist))
    cells = netlist["modules"][args.top]["cells"]
    lut_rams = [cell for cell, body in cells.items()
                if body["type"] == "TRELLIS_DPR16X4" and part(cell.rsplit(".", 2)[0])]
    for cell in lut_rams:
        del cells[cell]
    if not dropped or not lut_rams:
        print(f"drop_memory: FAIL: {name} not found in {args.memories} and {args.netlist}")
        sys.exit(1)
    json.dump(memories, open(args.memories_out, "w"))
    json.dump(netlist, open(args.netlist_out, "w"))
    print(f"drop_memory: {name} and its {len(lut_rams)} TRELLIS_DPR16X4 cells removed")


if __name__ == "__main__":
    main()
