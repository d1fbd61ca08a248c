#!/usr/bin/env python3
"""Routed delays of the clock crossings against the bounds of a crossing table.

The timing graph of scripts/setup_slack.py is rebuilt from the routed design
(route delays from the pips of each net, cell delays from the report and the
Trellis database), and the latest and earliest arrival of every launch clock
is carried to every register input. An input whose arrival comes from another
clock, or from a pin, is a crossing endpoint. Every crossing endpoint must
belong to a row of the table, and every row must find its endpoints.

Row kinds:
  skew    bits of one count copy: latest minus earliest arrival within a group,
          the group taken from the register bit name (name[index]) or else the
          cell name; a group pattern ending in " /N" divides its last captured
          number by N, for copies held in one vector
  beyond  data: its latest arrival minus the earliest arrival of its qualifier
          row's endpoints with the same pairing key
  delay   latest arrival
  single  single-bit synchronizers, found but not bounded
  none    found but not bounded

Data held in a RAM is written in the source domain, so its endpoints are the
RAM's write inputs on the source clock and its arrival is measured there. The
RAM's own write-to-read time is not in the graph."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import setup_slack  # noqa: E402

KINDS = ("skew", "beyond", "delay", "single", "none")
FIELDS = ("name", "kind", "bound", "launch", "capture", "endpoint", "group", "pair", "qualifier")


def fail(message):
    print(f"crossing_check: FAIL: {message}")
    sys.exit(1)


setup_slack.fail = fail


class Row:
    def __init__(self, fields, where):
        values = dict(zip(FIELDS, fields))
        self.where = where
        self.name = values["name"]
        self.kind = values["kind"]
        if self.kind not in KINDS:
            fail(f"{where}: kind {self.kind} is not one of {', '.join(KINDS)}")
        try:
            self.bound = None if values["bound"] == "-" else float(values["bound"])
            self.launch = re.compile(values["launch"])
            self.capture = re.compile(values["capture"])
            self.endpoint = re.compile(values["endpoint"])
            pattern, _, divisor = values["group"].partition(" /")
            self.group = re.compile(pattern) if pattern != "-" else None
            self.divisor = int(divisor) if divisor else None
            self.pair = re.compile(values["pair"]) if values["pair"] != "-" else None
        except (re.error, ValueError) as error:
            fail(f"{where}: {error}")
        self.qualifier = values["qualifier"]
        if self.kind in ("skew", "beyond", "delay") and self.bound is None:
            fail(f"{where}: a {self.kind} row needs a bound")
        if self.kind == "skew" and self.group is None:
            fail(f"{where}: a skew row needs a group pattern")
        if self.kind == "beyond" and (self.pair is None or self.qualifier == "-"):
            fail(f"{where}: a beyond row needs a pairing pattern and a qualifier row")
        self.arrivals = []

    def takes(self, pin, launch, capture):
        return (self.endpoint.fullmatch(f"{pin[0]}.{pin[1]}") is not None
                and self.launch.fullmatch(launch) is not None
                and self.capture.fullmatch(capture) is not None)


def read_table(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"crossing table {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(FIELDS)} ({', '.join(FIELDS)})")
        rows.append(Row(fields, f"{path}:{number}"))
    if not rows:
        fail(f"no rows in {path}")
    names = collections.Counter(row.name for row in rows)
    doubled = [name for name, count in names.items() if count > 1]
    if doubled:
        fail(f"rows named twice in {path}: {', '.join(doubled)}")
    for row in rows:
        if row.kind == "beyond" and row.qualifier not in names:
            fail(f"{row.where}: qualifier row {row.qualifier} is not in the table")
    return rows


def propagate(edges, starts):
    """Latest and earliest arrival of every launch clock at every pin."""
    arrival = {pin: {launch: [times[0], times[0]] for launch, times in values.items()}
               for pin, values in starts.items()}
    indegree = collections.Counter()
    for targets in edges.values():
        for target, _, _ in targets:
            indegree[target] += 1
    ready = [pin for pin in set(edges) | set(arrival) if indegree[pin] == 0]
    while ready:
        pin = ready.pop()
        here = arrival.get(pin)
        for target, delay, _ in edges.get(pin, ()):
            if here:
                there = arrival.setdefault(target, {})
                for launch, (late, early) in here.items():
                    if launch not in there:
                        there[launch] = [late + delay, early + delay]
                    else:
                        there[launch][0] = max(there[launch][0], late + delay)
                        there[launch][1] = min(there[launch][1], early + delay)
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if any(count > 0 for count in indegree.values()):
        fail("combinational loop in the timing graph")
    return arrival


def label(clock):
    return "<async>" if clock == setup_slack.ASYNC[0] else setup_slack.clock_label(clock)


def key_of(pattern, name, divisor=None):
    match = pattern.search(name)
    if match is None:
        return None
    groups = [group or "" for group in match.groups()]
    if divisor:
        # the last group is a bit index, and the key names its copy
        if not groups or not groups[-1].isdigit():
            return None
        groups[-1] = f"copy {int(groups[-1]) // divisor}"
    return "/".join(groups) if groups else match.group(0)


def register_bits(design):
    """Register bit name (name[index]) of every flip-flop cell, from the
    names of the net on its Q output, because the cell names of a flattened
    netlist do not carry the bit index."""
    aliases = collections.defaultdict(list)
    for name, net in design.netnames.items():
        bits = net["bits"]
        if len(bits) == 1 and isinstance(bits[0], int):
            aliases[bits[0]].append(name)
    found = {}
    for cell_name, cell in design.cells.items():
        q = cell["connections"].get("Q", []) if cell["type"] == "TRELLIS_FF" else []
        prefix = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        if len(q) == 1 and isinstance(q[0], int):
            named = [name for name in aliases[q[0]] if re.fullmatch(re.escape(prefix) + r"\[\d+\]", name)]
            if named:
                found[cell_name] = named[0]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON after routing")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("table", help="crossing table, one tab-separated row per crossing")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--worst", type=int, default=3, help="worst groups listed per row")
    args = parser.parse_args()

    rows = read_table(args.table)
    folder = setup_slack.database_folder(args.speed)
    report = setup_slack.load_json(args.report, "timing report")
    for section in ("critical_paths", "detailed_net_timings", "fmax"):
        if not isinstance(report, dict) or section not in report:
            fail(f"{args.report} has no {section} section (run nextpnr with --report and --detailed-timing-report)")
    design = setup_slack.Design(args.routed)
    timing = setup_slack.CellTiming(os.path.join(folder, "cells.json"))
    routes = setup_slack.RouteTiming(folder)
    setup_slack.calibrate(report, design, timing)
    edges, starts, endpoints, route_delay, _ = setup_slack.build_graph(design, timing, routes)
    arrival = propagate(edges, starts)
    bits = register_bits(design)

    # The crossing figures must be nextpnr's own arrivals. Same-clock arrivals
    # are only printed, because the graph is pessimistic at some LUT inputs.
    latest = {pin: {launch: (times[0], None, 0) for launch, times in values.items()} for pin, values in arrival.items()}
    for line in setup_slack.compare_with_report(report, route_delay, latest):
        print(f"against nextpnr: {line}")
    reported = collections.defaultdict(list)
    try:
        for net in report["detailed_net_timings"]:
            for entry in net["endpoints"]:
                reported[(entry["cell"], entry["port"])].append((net["event"], round(entry["delay"][1] * 1000)))
    except (KeyError, TypeError, IndexError) as error:
        fail(f"detailed net timing entry of the report not understood ({error})")
    # the report names one launch clock per net, so only pins reached from one are compared
    compared, differing = 0, []
    for pin, capture, _ in endpoints:
        if len(arrival.get(pin, {})) != 1:
            continue
        for launch, (late, _) in arrival[pin].items():
            if launch[0] == capture[0] or setup_slack.ASYNC in (launch, capture):
                continue
            theirs = [delay for event, delay in reported.get(pin, []) if event == f"{launch[1]} {launch[0]}"]
            if theirs:
                compared += 1
                if abs(max(theirs) - late) > 1:
                    differing.append(f"{pin[0]}.{pin[1]} {late / 1000:.3f} ns here, {max(theirs) / 1000:.3f} ns by nextpnr")
    print(f"against nextpnr: {compared} crossing endpoint arrivals, {len(differing)} differ by more than 1 ps")
    if compared == 0:
        fail("no crossing endpoint arrival of the report could be compared with the graph")
    if differing:
        fail(f"crossing arrivals differ from nextpnr's, e.g. {differing[0]}")

    # every endpoint arrival, crossing or not, so that data rows can take RAM write inputs
    unlisted = collections.Counter()
    unlisted_example = {}
    crossing_count = 0
    for pin, capture, _ in endpoints:
        for launch, (late, early) in arrival.get(pin, {}).items():
            crossing = launch[0] != capture[0] or setup_slack.ASYNC in (launch, capture)
            crossing_count += crossing
            taken = [row for row in rows if row.takes(pin, label(launch[0]), label(capture[0]))]
            for row in taken:
                row.arrivals.append((pin, late, early))
            if crossing and not taken:
                pair = (label(launch[0]), label(capture[0]))
                unlisted[pair] += 1
                unlisted_example.setdefault(pair, f"{pin[0]}.{pin[1]}")

    print(f"crossing_check: {args.routed}, {len(rows)} rows, {crossing_count} crossing endpoint arrivals")
    print(f"{'row':28s} {'kind':6s} {'endpoints':>9s} {'groups':>6s} {'figure ns':>9s} {'bound ns':>8s}  worst")
    problems = []
    for row in rows:
        if not row.arrivals:
            problems.append(f"{row.name}: no endpoint found for this crossing ({row.where})")
            print(f"{row.name:28s} {row.kind:6s} {0:9d} {'-':>6s} {'-':>9s} {'-':>8s}  not found")
            continue
        groups = collections.defaultdict(list)
        ungrouped = []
        for pin, late, early in row.arrivals:
            if row.kind == "skew":
                key = key_of(row.group, bits.get(pin[0], pin[0]), row.divisor)
            else:
                key = key_of(row.pair, pin[0]) if row.pair else "all"
            if key is None:
                ungrouped.append(pin[0])
            else:
                groups[key].append((pin, late, early))
        if ungrouped:
            problems.append(f"{row.name}: {len(ungrouped)} endpoints outside any group, e.g. {ungrouped[0]}")
        results = []
        if row.kind == "skew":
            for key, items in groups.items():
                latest = max(items, key=lambda item: item[1])
                earliest = min(items, key=lambda item: item[2])
                results.append(((latest[1] - earliest[2]) / 1000, key,
                                f"{earliest[0][0]} to {latest[0][0]}, {len(items)} bits"))
            single = [key for key, items in groups.items() if len(items) < 2]
            if len(single) == len(groups):
                problems.append(f"{row.name}: every group holds one bit, so no skew was measured")
        elif row.kind == "delay":
            for key, items in groups.items():
                latest = max(items, key=lambda item: item[1])
                results.append((latest[1] / 1000, key, f"{latest[0][0]}.{latest[0][1]}"))
        elif row.kind == "beyond":
            qualifier = next(other for other in rows if other.name == row.qualifier)
            counts = collections.defaultdict(list)
            for pin, late, early in qualifier.arrivals:
                key = key_of(row.pair, pin[0])
                if key is not None:
                    counts[key].append((pin, late, early))
            for key, items in groups.items():
                if key not in counts:
                    problems.append(f"{row.name}: no endpoint of {row.qualifier} pairs with data {key}")
                    continue
                latest = max(items, key=lambda item: item[1])
                earliest = min(counts[key], key=lambda item: item[2])
                results.append(((latest[1] - earliest[2]) / 1000, key,
                                f"{latest[0][0]}.{latest[0][1]} after {earliest[0][0]}"))
        if results:
            results.sort(reverse=True)
            worst = results[0]
            over = [result for result in results if result[0] >= row.bound]
            for figure, key, where in over:
                problems.append(f"{row.name}: {figure:.3f} ns against {row.bound:.3f} ns in {key} ({where})")
            print(f"{row.name:28s} {row.kind:6s} {len(row.arrivals):9d} {len(groups):6d} {worst[0]:9.3f} "
                  f"{row.bound:8.3f}  {worst[1]}: {worst[2]}")
            for figure, key, where in results[1: args.worst]:
                print(f"{'':28s} {'':6s} {'':9s} {'':6s} {figure:9.3f} {'':8s}  {key}: {where}")
        else:
            print(f"{row.name:28s} {row.kind:6s} {len(row.arrivals):9d} {len(groups):6d} {'-':>9s} {'-':>8s}  found")

    for (launch, capture), count in sorted(unlisted.items()):
        problems.append(f"{count} crossing endpoints from {launch} to {capture} are in no row, "
                        f"e.g. {unlisted_example[(launch, capture)]}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} crossing problems")
    print(f"crossing_check: PASS: {len(rows)} rows within their bounds, every crossing endpoint listed")


if __name__ == "__main__":
    main()
