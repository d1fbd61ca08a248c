#!/usr/bin/env python3
"""Hold check of a routed design from nextpnr's detailed timing report.

nextpnr reports setup for the ECP5 but prints no hold figure, so the least
arrival time of every clocked endpoint is compared here with the endpoint's hold
time from the Trellis timing database, plus a clock skew allowance, because
nextpnr leaves clock routing out of its arrival times."""
import argparse
import collections
import json
import os
import re
import sys

DEVICE_CELLS = ["SLOGICB", "SDPRAME", "DP16KD", "IOLOGIC"]


def fail(message):
    print(f"hold_check: FAIL: {message}")
    sys.exit(1)


def timing_database(speed):
    for root in [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"]:
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
        if root and os.path.isfile(path):
            return path
    fail(f"Trellis timing database for speed {speed} not found (set TRELLIS_DB)")


def pin_class(pin):
    return re.sub(r"\d+$", "", pin)


def hold_times(path):
    # the largest hold time of each pin class over every mode of the cells
    # that can end a path, so DI of a slice and DI of an I/O register share one
    holds = {}
    for cell, entries in json.load(open(path)).items():
        if cell.split(":")[0] not in DEVICE_CELLS:
            continue
        for entry in entries:
            # clock-to-clock entries of the gearing modes name an edge, not a pin
            if entry.get("type") != "SetupHold" or not isinstance(entry["pin"], str):
                continue
            pin = pin_class(entry["pin"])
            holds[pin] = max(holds.get(pin, 0), max(entry["hold"]) / 1000.0)
    if not holds:
        fail(f"no hold times in {path}")
    return holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--skew", type=float, default=0.3, help="clock skew allowance in ns (assumed)")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    holds = hold_times(timing_database(args.speed))
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"{args.report}: {error}")
    if "detailed_net_timings" not in report:
        fail(f"{args.report} has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")

    checked = collections.Counter()
    worst = {}
    mixed = 0
    crossings = 0
    violations = []
    unknown = set()
    for net in report["detailed_net_timings"]:
        # a net whose driver carries one launch clock lists each endpoint once,
        # and its event is that clock; otherwise every entry is checked
        seen = collections.Counter((e["cell"], e["port"]) for e in net["endpoints"])
        single_launch = all(n == 1 for n in seen.values())
        if not single_launch:
            mixed += 1
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if not capture.startswith("posedge ") and not capture.startswith("negedge "):
                continue
            if single_launch and net["event"] != capture:
                crossings += 1
                continue
            pin = pin_class(endpoint["port"])
            if pin not in holds:
                unknown.add(endpoint["port"])
                continue
            least, _ = endpoint["delay"]
            slack = least - holds[pin] - args.skew
            clock = capture.split(" ", 1)[1]
            checked[clock] += 1
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, least, endpoint["cell"], endpoint["port"], net["net"])
            if slack < 0:
                violations.append((slack, clock, least, endpoint["cell"], endpoint["port"], net["net"]))
    if unknown:
        fail(f"no hold time for endpoint pins {sorted(unknown)}")
    if not checked:
        fail("no clocked endpoint found")

    print(f"hold_check: skew allowance {args.skew:.3f} ns (assumed), hold times from the speed {args.speed} database")
    print(f"{'clock':28s} {'endpoints':>9s} {'least arrival':>13s} {'worst slack':>11s}  endpoint")
    for clock in sorted(checked):
        slack, least, cell, port, _ = worst[clock]
        print(f"{clock:28s} {checked[clock]:9d} {least:10.3f} ns {slack:8.3f} ns  {cell}.{port}")
    print(f"{crossings} crossing endpoints not checked, {mixed} nets with more than one launch clock checked in full")
    for slack, clock, least, cell, port, name in sorted(violations)[: args.worst]:
        print(f"violation {slack:.3f} ns on {clock}: {cell}.{port} (net {name}, least arrival {least:.3f} ns)")
    if violations:
        fail(f"{len(violations)} hold violations")
    print(f"hold_check: PASS: {sum(checked.values())} endpoints on {len(checked)} clocks")


if __name__ == "__main__":
    main()
