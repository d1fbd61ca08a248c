#!/usr/bin/env python3
"""Summarizes place-and-route runs: achieved frequency per clock against its target, and utilization."""
import json
import os
import re
import sys

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]


def worst_paths(report):
    # one line per clock: logic and routing shares, levels, span and both ends
    if not os.path.exists(report):
        return ["  no report.json, so no worst paths"]
    lines = []
    for path in json.load(open(report)).get("critical_paths", []):
        segments = path["path"]
        if not segments:
            continue
        routing = sum(x["delay"] for x in segments if x["type"] == "routing")
        total = sum(x["delay"] for x in segments)
        levels = sum(1 for x in segments if x["type"] == "logic")
        xs = [x["to"]["loc"][0] for x in segments]
        ys = [x["to"]["loc"][1] for x in segments]
        start, end = segments[0]["from"], segments[-1]["to"]
        lines.append(f"  {path['from']} -> {path['to']}: {total:.2f} ns, routing {routing:.2f} ns, "
                     f"{levels} cells, span {max(xs) - min(xs)} x {max(ys) - min(ys)} tiles, "
                     f"{start['cell']} -> {end['cell']}.{end['port']}")
    return lines


def seed_summary(folder):
    log = os.path.join(folder, "pnr.log")
    status = open(os.path.join(folder, "status.txt")).read().strip() if os.path.exists(os.path.join(folder, "status.txt")) else "no status"
    if not os.path.exists(log):
        return None, [f"{folder}: no log ({status})"]
    text = open(log).read()
    clocks = {}
    for m in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        clocks[m.group(1)] = (float(m.group(2)), float(m.group(4)), m.group(3))
    used = {}
    for m in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text):
        used[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    lines = [f"{folder}: {status}"]
    if not clocks:
        lines.append("  no timing figures in the log")
    # the routing stage must time each clock against the target it was placed
    # against; a clock at nextpnr's 12 MHz default means the constraints were lost
    place_log = os.path.join(folder, "place.log")
    placed = {}
    if os.path.exists(place_log):
        for m in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", open(place_log).read()):
            placed[m.group(1)] = float(m.group(4))
    lost = [c for c in clocks if placed.get(c) != clocks[c][1]]
    if clocks and (not placed or lost):
        lines.append(f"  routing targets differ from placement targets for: {', '.join(lost) or 'all (no placement figures)'}")
        return None, lines
    for clock, (achieved, target, verdict) in sorted(clocks.items()):
        lines.append(f"  {clock:40s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    lines.append("  " + ", ".join(f"{k} {used[k][0]}/{used[k][1]}" for k in UTILIZATION if k in used))
    lines += worst_paths(os.path.join(folder, "report.json"))
    met = bool(clocks) and all(v[2] == "PASS" for v in clocks.values()) and "routing exit 0 " in status
    return met, lines


def main():
    results = []
    for folder in sys.argv[1:]:
        met, lines = seed_summary(folder)
        results.append(met)
        print("\n".join(lines))
    passed = sum(1 for r in results if r)
    print(f"{passed} of {len(results)} seeds met every clock")
    sys.exit(0 if results and all(r is not None for r in results) else 1)


if __name__ == "__main__":
    main()
