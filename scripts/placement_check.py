#!/usr/bin/env python3
"""Checks the routed placement: no slice holds cells of two triplicated copies,
and every copy's flip-flops and voters lie in that copy's region."""
import argparse
import json
import re
import sys

COPY_NET = re.compile(r"\.r([012])(\[\d+\])?$")
VOTER_CELL = re.compile(r"\.v([012])\.bits\[\d+\]\.maj")
SLICE = re.compile(r"^(X\d+/Y\d+/SLICE[A-D])")


def copy_of(cell):
    m = VOTER_CELL.search(cell["name"])
    if m:
        return int(m.group(1)), cell["name"].split(".v" + m.group(1) + ".bits")[0]
    for net in cell.get("outputs", []):
        m = COPY_NET.search(net)
        if m and cell["type"] in ("TRELLIS_FF", "TRELLIS_SLICE"):
            return int(m.group(1)), net[: m.start()]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("--regions", help="JSON written by the floorplan: register path prefix -> three rectangles")
    args = parser.parse_args()
    dump = json.load(open(args.placement))

    slices = {}
    copies = []
    for cell in dump["cells"]:
        found = copy_of(cell)
        if found is None:
            continue
        copy, path = found
        copies.append((copy, path, cell))
        m = SLICE.match(cell["bel"])
        if m is None:
            print(f"placement_check: FAIL: bel name not understood: {cell['bel']}")
            sys.exit(1)
        slices.setdefault(m.group(1), set()).add(copy)
    if not copies:
        print("placement_check: FAIL: no triplicated copy found in the placement")
        sys.exit(1)

    shared = [s for s, c in slices.items() if len(c) > 1]
    problems = [f"slice {s} holds copies {sorted(slices[s])}" for s in shared]

    if args.regions:
        regions = json.load(open(args.regions))
        outside = 0
        for copy, path, cell in copies:
            for prefix, rects in regions.items():
                if path.startswith(prefix):
                    x0, y0, x1, y1 = rects[copy]
                    if not (x0 <= cell["x"] <= x1 and y0 <= cell["y"] <= y1):
                        outside += 1
                        if outside <= 20:
                            problems.append(f"{cell['name']} (copy {copy}) at X{cell['x']}/Y{cell['y']} outside its region")
                    break
            else:
                outside += 1
                if outside <= 20:
                    problems.append(f"{cell['name']}: no region for {path}")
        if outside > 20:
            problems.append(f"... {outside} cells outside their regions in all")
    else:
        problems.append("no floorplan regions given, so the region rule was not checked")

    summary = f"{len(copies)} copy cells in {len(slices)} slices, {len(shared)} slices shared"
    if problems:
        for p in problems[:40]:
            print(f"placement_check: {p}")
        print(f"placement_check: FAIL: {summary}")
        sys.exit(1)
    print(f"placement_check: PASS: {summary}")


if __name__ == "__main__":
    main()
