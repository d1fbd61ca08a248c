#!/usr/bin/env python3
"""Writes a copy of a memories JSON from the synthesis script with the named memories cut to a
narrower width, as synthesis leaves a RAM whose check bits nothing reads."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("memories")
    parser.add_argument("output")
    parser.add_argument("suffix", help="memory names ending in this are cut")
    parser.add_argument("width", type=int)
    args = parser.parse_args()

    memories = json.load(open(args.memories))
    cut = 0
    for module in memories["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$mem") and name.endswith(args.suffix):
                cell["parameters"]["WIDTH"] = format(args.width, "032b")
                cut += 1
    if not cut:
        print(f"narrow_memory: FAIL: no memory ending in {args.suffix} in {args.memories}")
        sys.exit(1)
    json.dump(memories, open(args.output, "w"))
    print(f"narrow_memory: {cut} memories cut to {args.width} bits")


if __name__ == "__main__":
    main()
