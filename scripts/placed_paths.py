#!/usr/bin/env python3
"""Longest register-to-register paths of one clock in a placed design, with delays estimated
from the placement alone.

nextpnr prints no critical path after placement, only each clock's estimated fmax, so this
script rebuilds the paths from the placed JSON. A net's delay grows with the Manhattan
distance of driver and sink, 76 ps a step and two steps a tile for the first five tiles
in either direction. LUT and flip-flop delays are those of the project's routed reports,
and those of the wide multiplexers and carry chains are assumed. The estimates are rough:
on seed 23 of the landed RTL they ran 5 to 16 % longer than the placer's own figures, so
only the ranking of the paths and their make-up should be read from them.
"""
import argparse
import collections
import json
import re
import sys

CLOCK_TO_Q = 0.40
LUT = 0.18
MUX = 0.30
CARRY_IN, CARRY_THROUGH, CARRY_LOGIC = 0.20, 0.06, 0.30
NS_PER_STEP = 0.076
RAM_WRITE_PINS = ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="placed JSON written by nextpnr --write")
    parser.add_argument("clock", help="regular expression matching the clock net's name")
    parser.add_argument("--groups", type=int, default=12, help="endpoint registers listed")
    parser.add_argument("--paths", type=int, default=1, help="worst paths printed in full")
    args = parser.parse_args()

    design = json.load(open(args.placed))
    modules = [m for m in design["modules"].values() if len(m.get("cells", {})) > 0]
    if len(modules) != 1:
        sys.exit(f"placed_paths: FAIL: expected one module in {args.placed}")
    cells = modules[0]["cells"]
    names = {}
    for name, net in modules[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    where = {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if match is None and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            sys.exit(f"placed_paths: FAIL: {name} is not placed")
        where[name] = (int(match.group(1)), int(match.group(2))) if match else (0, 0)

    def net_delay(driver, sink):
        (x0, y0), (x1, y1) = where[driver], where[sink]
        dx, dy = abs(x0 - x1), abs(y0 - y1)
        return NS_PER_STEP * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))

    def bit_of(name, port):
        bits = cells[name]["connections"].get(port) or [None]
        return bits[0] if isinstance(bits[0], int) else None

    def clock_of(name):
        for port in ("CLK", "WCK"):
            bit = bit_of(name, port)
            if bit is not None:
                return names.get(bit, "")
        return None

    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction != "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        sinks[bit].append((name, port))

    # output pins reached from an input pin, with the cell delay
    def arcs(name, port):
        cell = cells[name]
        if cell["type"] == "TRELLIS_RAMW":
            return [(out, 0.0) for out in ("WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3")]
        if cell["type"] != "TRELLIS_COMB":
            return []
        mode = cell["parameters"].get("MODE", "LOGIC")
        if mode == "CCU2":
            if port == "FCI":
                return [("F", CARRY_IN), ("FCO", CARRY_THROUGH)]
            return [("F", CARRY_LOGIC), ("FCO", CARRY_LOGIC)] if port in "ABCD" else []
        if port in ("A", "B", "C", "D"):
            return [("F", LUT), ("OFX", MUX)]
        if port in ("M", "FXA", "FXB", "F1"):
            return [("OFX", MUX - LUT)]
        return []

    def endpoint(name, port):
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF":
            return port in ("DI", "M", "CE", "LSR")
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            return port in RAM_WRITE_PINS
        return cell["type"] == "DP16KD"

    starts = [n for n, c in cells.items() if c["type"] == "TRELLIS_FF" and re.search(args.clock, clock_of(n) or "")]
    clocks = {clock_of(n) for n in starts}
    if len(clocks) != 1:
        sys.exit(f"placed_paths: FAIL: {args.clock} matches the clocks {sorted(clocks)}, not one")
    clock = clocks.pop()
    print(f"{len(starts)} flip-flops on {clock}")

    arrival, previous, ends = {}, {}, []
    work = collections.deque()
    for name in starts:
        arrival[(name, "Q")] = CLOCK_TO_Q
        work.append((name, "Q"))
    while work:
        name, port = work.popleft()
        bit = bit_of(name, port)
        if bit is None or names.get(bit, "").startswith("$glbnet"):
            continue
        for sink, sink_port in sinks[bit]:
            chained = port == "FCO" and sink_port == "FCI"
            time = arrival[(name, port)] + (0.0 if chained else net_delay(name, sink))
            if endpoint(sink, sink_port):
                if clock_of(sink) == clock:
                    ends.append((time, sink, sink_port, (name, port)))
                continue
            for out, delay in arcs(sink, sink_port):
                if bit_of(sink, out) is not None and time + delay > arrival.get((sink, out), -1.0):
                    arrival[(sink, out)] = time + delay
                    previous[(sink, out)] = (name, port)
                    work.append((sink, out))
    if not ends:
        sys.exit(f"placed_paths: FAIL: no path found on {clock}")
    ends.sort(reverse=True)

    def trace(source):
        path = [source]
        while path[-1] in previous:
            path.append(previous[path[-1]])
        return list(reversed(path))

    # the worst path into each register, by register name without its bit
    groups = {}
    for time, sink, port, source in ends:
        group = re.sub(r"(\.r[012])?_TRELLIS_FF_Q.*|\$.*|\.mem(_\w+)?\..*", "", sink)
        if group not in groups:
            groups[group] = (time, trace(source)[0][0])
    print("worst path into each register:")
    for group, (time, first) in sorted(groups.items(), key=lambda item: -item[1][0])[:args.groups]:
        print(f"  {time:6.2f} ns  {group}  from {first}")

    shown = set()
    for time, sink, port, source in ends:
        if len(shown) >= args.paths:
            break
        if sink in shown:
            continue
        shown.add(sink)
        print(f"\n{time:.2f} ns ({1000 / time:.1f} MHz) into {sink}.{port}")
        for name, out in trace(source):
            x, y = where[name]
            print(f"  {arrival[(name, out)]:6.2f}  X{x:<3d} Y{y:<3d} {name}.{out}  {names.get(bit_of(name, out), '')}")


if __name__ == "__main__":
    main()
