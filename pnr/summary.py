#!/usr/bin/env python3
"""Summarizes place-and-route runs and decides sign-off: every clock, hold too,
met on the committed seed and on at least one other, four seeds reported."""
import argparse
import json
import os
import re
import sys

SEEDS_REPORTED = 4
CLOCK_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
PASSING = re.compile(r'"(timing/allowFail|timing/ignoreRelClk)":\s*"0*1"')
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


def settings_that_pass(routed):
    # nextpnr keeps these in the design's settings, so a routing stage can
    # inherit them from placement without naming them
    if not os.path.exists(routed):
        return []
    text = open(routed).read()
    return sorted(set(PASSING.findall(text)))


def seed_summary(folder, exit_code):
    log = os.path.join(folder, "pnr.log")
    status = open(os.path.join(folder, "status.txt")).read().strip() if os.path.exists(os.path.join(folder, "status.txt")) else "no status"
    lines = [f"{folder}: {status.replace(chr(10), ', ')}, pnr/run.sh exit {exit_code}"]
    if not os.path.exists(log):
        return None, lines + ["  no routing log, so no figures"]
    text = open(log).read()
    clocks = {}
    for m in CLOCK_LINE.finditer(text):
        clocks[m.group(1)] = (float(m.group(2)), float(m.group(4)), m.group(3))
    used = {}
    for m in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text):
        used[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    if not clocks:
        return None, lines + ["  no timing figures in the routing log"]
    # the routing stage must time each clock against the target it was placed
    # against; a clock at nextpnr's 12 MHz default means the constraints were lost
    place_log = os.path.join(folder, "place.log")
    placed = {}
    if os.path.exists(place_log):
        for m in CLOCK_LINE.finditer(open(place_log).read()):
            placed[m.group(1)] = float(m.group(4))
    lost = [c for c in clocks if placed.get(c) != clocks[c][1]]
    if not placed or lost:
        lines.append(f"  routing targets differ from placement targets for: {', '.join(lost) or 'all (no placement figures)'}")
        return None, lines
    for clock, (achieved, target, verdict) in sorted(clocks.items()):
        lines.append(f"  {clock:40s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    lines.append("  " + ", ".join(f"{k} {used[k][0]}/{used[k][1]}" for k in UTILIZATION if k in used))
    lines += worst_paths(os.path.join(folder, "report.json"))

    missed = []
    failing = [clock for clock, value in clocks.items() if value[2] != "PASS"]
    if failing:
        missed.append(f"{len(failing)} of {len(clocks)} clocks short of their targets")
    if "routing exit 0 " not in status or exit_code != 0:
        missed.append("nextpnr or pnr/run.sh exited non-zero")
    passing = settings_that_pass(os.path.join(folder, "routed.json"))
    if passing:
        missed.append(f"routed with {', '.join(passing)}")
    hold = os.path.join(folder, "hold.txt")
    hold_text = open(hold).read() if os.path.exists(hold) else ""
    verdict = [line for line in hold_text.splitlines() if line.startswith("hold_check: ") and ("PASS" in line or "FAIL" in line)]
    lines.append("  hold: " + (verdict[-1].removeprefix("hold_check: ") if verdict else "no hold check result"))
    if not verdict or "PASS" not in verdict[-1]:
        missed.append("hold not shown met")
    lines.append("  every clock met, hold too" if not missed else "  not met: " + "; ".join(missed))
    return not missed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="FOLDER:EXIT", help="a seed's run folder and the exit status of its pnr/run.sh")
    parser.add_argument("--committed", required=True, help="the committed seed")
    args = parser.parse_args()

    results = {}
    for run in args.runs:
        folder, _, code = run.rpartition(":")
        if not folder or not code.lstrip("-").isdigit():
            sys.exit(f"summary: FAIL: {run} is not FOLDER:EXIT")
        seed = os.path.basename(os.path.normpath(folder)).removeprefix("seed")
        met, lines = seed_summary(folder, int(code))
        results[seed] = met
        print("\n".join(lines))

    met = [seed for seed, value in results.items() if value]
    unreported = [seed for seed, value in results.items() if value is None]
    others = [seed for seed in met if seed != args.committed]
    print(f"{len(met)} of {len(results)} seeds met every clock, hold too"
          + (f" ({', '.join(met)})" if met else ""))
    reasons = []
    if len(results) < SEEDS_REPORTED:
        reasons.append(f"{len(results)} seeds run, sign-off reports {SEEDS_REPORTED}")
    if unreported:
        reasons.append(f"no figures for seed {', '.join(unreported)}")
    if args.committed not in results:
        reasons.append(f"the committed seed {args.committed} was not run")
    elif not results[args.committed]:
        reasons.append(f"the committed seed {args.committed} is not met")
    if not others:
        reasons.append("no other seed is met")
    if reasons:
        print("summary: FAIL: " + "; ".join(reasons))
        sys.exit(1)
    print(f"summary: PASS: seed {args.committed} and seed {', '.join(others)} meet every clock, hold too")


if __name__ == "__main__":
    main()
