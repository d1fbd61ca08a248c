#!/usr/bin/env python3
"""Reads router2's congestion heatmaps of one iteration and tells where the overuse lies:
by tile region and unit, by wire type and by net."""
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import load, write_png  # noqa: E402

UNITS = ["tap[", "lookup", "buffer", "merge", "egress", "registers", "timebase"]


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit) or ("." + unit) in name:
            if unit == "tap[":
                match = re.search(r"tap\[(\d+)\]", name)
                return "tap%s" % match.group(1) if match else "tap"
            return unit
    return "other"


def read_grid(path):
    grid = []
    with open(path) as handle:
        for row in csv.reader(handle):
            values = [int(v) for v in row if v.strip() != ""]
            if values:
                grid.append(values)
    if not grid:
        sys.exit("congestion_map: FAIL: %s holds no grid" % path)
    return grid


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for row in csv.reader(handle):
            fields = [v for v in row if v.strip() != ""]
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit("congestion_map: FAIL: %s: unparsed line %r" % (path, row))
            pairs.append((fields[0], int(fields[1])))
    return pairs


def tile_units(placement):
    design = load(placement)
    counts = collections.defaultdict(collections.Counter)
    for cell in design["cells"]:
        counts[(cell["x"], cell["y"])][unit_of(cell["name"])] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="router2 heatmap prefix")
    parser.add_argument("iteration", type=int)
    parser.add_argument("placement", help="placement dump of pnr/dump_placement.py, or a placed or routed JSON")
    parser.add_argument("--png")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    grid = read_grid("%s_congestion_by_coordinate_%d.csv" % (args.prefix, args.iteration))
    units = tile_units(args.placement)
    total = sum(sum(column) for column in grid)
    if total == 0:
        print("iteration %d: no overused wire" % args.iteration)
        return
    tiles = sorted(((v, x, y) for x, column in enumerate(grid) for y, v in enumerate(column) if v > 0), reverse=True)
    print("iteration %d: overuse %d in %d tiles" % (args.iteration, total, len(tiles)))
    for share in (0.01, 0.05, 0.20):
        count = max(1, int(len(tiles) * share))
        print("  hottest %4.0f %% of those tiles hold %5.1f %% of it"
              % (share * 100, 100.0 * sum(v for v, _, _ in tiles[:count]) / total))

    by_unit = collections.Counter()
    for x, column in enumerate(grid):
        for y, v in enumerate(column):
            here = units.get((x, y))
            if v and here:
                unit, _ = here.most_common(1)[0]
                by_unit[unit] += v
            elif v:
                by_unit["(no cell)"] += v
    print("overuse by the unit with most cells in the tile:")
    for unit, v in by_unit.most_common():
        print("  %-12s %7d  %5.1f %%" % (unit, v, 100.0 * v / total))

    print("hottest tiles:")
    for v, x, y in tiles[:args.top]:
        here = units.get((x, y), collections.Counter())
        print("  X%-3d Y%-3d %5d  %s" % (x, y, v, ", ".join("%s %d" % item for item in here.most_common(3))))

    wiretype = "%s_congestion_by_wiretype_%d.csv" % (args.prefix, args.iteration)
    if os.path.exists(wiretype):
        print("overuse by wire type (wires at each bound):")
        with open(wiretype) as handle:
            for line in list(handle)[:12]:
                print("  " + line.strip()[:120])
    nets = "%s_congestion_by_net_%d.csv" % (args.prefix, args.iteration)
    if os.path.exists(nets):
        pairs = sorted(read_pairs(nets), key=lambda p: -p[1])
        by_net_unit = collections.Counter()
        for name, v in pairs:
            by_net_unit[unit_of(name)] += v
        print("overuse by the unit of the net:")
        for unit, v in by_net_unit.most_common():
            print("  %-12s %7d" % (unit, v))
        print("nets with most overuse:")
        for name, v in pairs[:args.top]:
            print("  %6d  %s" % (v, name[:110]))

    if args.png:
        peak = max(v for v, _, _ in tiles)
        width, height = len(grid), len(grid[0])
        pixels = []
        for y in range(height):
            row = []
            for x in range(width):
                level = grid[x][y] / peak if y < len(grid[x]) else 0
                row.extend([(int(255 * level), int(255 * (1 - level)) if level else 255,
                             0 if level else 255)] * 4)
            for _ in range(4):
                pixels.append(row)
        write_png(args.png, width * 4, height * 4, pixels)


if __name__ == "__main__":
    main()
