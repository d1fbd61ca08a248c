#!/usr/bin/env python3
"""Summarizes place-and-route runs: achieved frequency per clock against its target, and utilization."""
import json
import os
import re
import sys

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]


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
    for clock, (achieved, target, verdict) in sorted(clocks.items()):
        lines.append(f"  {clock:40s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    lines.append("  " + ", ".join(f"{k} {used[k][0]}/{used[k][1]}" for k in UTILIZATION if k in used))
    met = bool(clocks) and all(v[2] == "PASS" for v in clocks.values()) and "exit 0 " in status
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
