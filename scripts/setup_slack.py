#!/usr/bin/env python3
"""Setup slack of every endpoint of a routed design, per clock and per unit.

nextpnr-ecp5 prints one worst path per clock, and the detailed net timings of
its report give only the arrival at each register input, not the delay of each
route. The timing graph is therefore rebuilt here the way nextpnr builds it.
Route delays are summed over the pips of each net's routing with the pip
classes and fanout adders of the Trellis interconnect database. Cell delays are
calibrated from the report's critical paths or taken from the Trellis cell
database. Only same-clock paths are timed, and the worst path of every clock
must come within 2 % of nextpnr's own figure."""
import argparse
import collections
import json
import os
import re
import sys
import time

TOLERANCE = 0.02

LC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")
SLICE_BEL = re.compile(r"^SLICE([A-D])\.(K0|K1|FF0|FF1|RAMW)$")
IO_BEL = re.compile(r"^(PIO|IOLOGIC|SIOLOGIC)([A-D])$")
FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)

# nextpnr gives every I/O register these figures itself, not the database's
IO_REGISTER_CLOCK_TO_OUT = 500
IO_REGISTER_SETUP = 100
IO_REGISTER_UNTIMED = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}

ASYNC = ("<async>", "posedge")
CARRY_FIRST, CARRY_SECOND = "TRELLIS_COMB_CARRY0", "TRELLIS_COMB_CARRY1"


def fail(message):
    print(f"setup_slack: FAIL: {message}")
    sys.exit(1)


def load_json(path, what):
    try:
        with open(path) as f:
            return json.load(f)
    except (OSError, ValueError) as error:
        fail(f"{what} {path}: {error}")


def database_folder(speed):
    for root in [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"]:
        folder = os.path.join(root, "ECP5", "timing", f"speed_{speed}")
        files = [os.path.join(folder, "cells.json"), os.path.join(folder, "interconnect.json"),
                 os.path.join(root, "ECP5", "timing", "speed_6", "interconnect.json")]
        if root and all(os.path.isfile(name) for name in files):
            return folder
    fail(f"Trellis timing database for speed {speed} not found (set TRELLIS_DB)")


def clock_label(clock):
    return clock.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def ns(ps):
    return f"{ps / 1000:.3f}"


def number(text):
    text = text.strip()
    return int(text, 2) if len(text) > 1 and set(text) <= {"0", "1"} else int(text)


def hierarchy(name, depth):
    levels = [""]
    nesting = 0
    for char in name:
        if char == "[":
            nesting += 1
        elif char == "]":
            nesting -= 1
        if char == "." and nesting == 0:
            levels.append("")
        else:
            levels[-1] += char
    # the last level is the cell's own name
    return ".".join(levels[:-1][:depth]) or "(top)"


class CellTiming:
    """Cell arcs in ps, keyed as nextpnr keys its timing database."""

    def __init__(self, path):
        self.delays = {}
        self.setups = {}
        for cell, entries in load_json(path, "cell timing database").items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                    # nextpnr's worst case is the smaller of the rising and falling maxima
                    self.delays[(cell, source, entry["to_pin"])] = min(entry["rising"][2], entry["falling"][2])
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    self.setups.setdefault((cell, entry["clock"][1], entry["pin"]), entry["setup"][2])
        try:
            self.split_slices()
        except KeyError as error:
            fail(f"{path} lacks slice arc {error}")
        self.calibrated = {}
        self.source = {}
        self.second_carry = CARRY_FIRST

    def split_slices(self):
        # nextpnr splits a slice into two LUT cells and derives their arcs
        # from the slice cells of the database this way
        def logic(source, target):
            return self.delays[("SLOGICB", source, target)]

        def carry(source, target):
            return self.delays[("SCCU2C", source, target)]

        for pin in "ABCD":
            self.delays[("TRELLIS_COMB", pin, "F")] = logic(pin + "0", "F0")
            self.delays[("TRELLIS_COMB", pin, "OFX")] = logic(pin + "0", "OFX0")
            self.delays[(CARRY_FIRST, pin, "F")] = carry(pin + "0", "F0")
            self.delays[(CARRY_FIRST, pin, "FCO")] = carry(pin + "0", "FCO")
            self.delays[(CARRY_SECOND, pin, "F")] = carry(pin + "1", "F1")
            self.delays[(CARRY_SECOND, pin, "FCO")] = carry(pin + "1", "FCO")
        self.delays[("TRELLIS_COMB", "M", "OFX")] = logic("M0", "OFX0")
        self.delays[("TRELLIS_COMB", "F1", "OFX")] = logic("A1", "OFX0") - logic("A1", "F1")
        self.delays[("TRELLIS_COMB", "FXA", "OFX")] = logic("FXA", "OFX1")
        self.delays[("TRELLIS_COMB", "FXB", "OFX")] = logic("FXB", "OFX1")
        self.delays[(CARRY_FIRST, "FCI", "F")] = carry("FCI", "F0")
        self.delays[(CARRY_FIRST, "FCI", "FCO")] = carry("FCI", "FCO")
        self.delays[(CARRY_SECOND, "FCI", "F")] = carry("FCI", "F1") - carry("FCI", "FCO")
        self.delays[(CARRY_SECOND, "FCI", "FCO")] = 0
        for (cell, source, target), delay in list(self.delays.items()):
            if cell == "SRAMWB":
                self.delays[("TRELLIS_RAMW", source, target)] = delay

    def comb_type(self, cell, site):
        if cell["parameters"].get("MODE") != "CCU2":
            return "TRELLIS_COMB"
        return self.second_carry if site.endswith("K1") else CARRY_FIRST

    def choose_second_carry(self, steps):
        # A routing run that reads the placed design back has lost the carry
        # chains, and nextpnr then times both halves of a carry slice as the
        # first. The report's second-half carry arcs show which case applies.
        seen = set()
        for source, target, delay, where in steps:
            first = self.delays.get((CARRY_FIRST, source, target))
            second = self.delays.get((CARRY_SECOND, source, target))
            if first is None or second is None or first == second:
                continue
            if delay not in (first, second):
                fail(f"carry arc {source} -> {target} of {where} is {ns(delay)} ns in the report, "
                     f"neither half's {ns(first)} or {ns(second)} ns")
            seen.add(CARRY_FIRST if delay == first else CARRY_SECOND)
        if len(seen) > 1:
            fail("the report times second carry halves both ways")
        self.second_carry = min(seen, default=CARRY_FIRST)
        return bool(seen)

    def has_arc(self, key):
        return key[1:] in self.delays or key in self.calibrated

    def calibrate(self, key, delay, where):
        if key in self.calibrated and self.calibrated[key][0] != delay:
            fail(f"the report gives {' '.join(key[1:])} as {ns(self.calibrated[key][0])} ns at "
                 f"{self.calibrated[key][1]} and {ns(delay)} ns at {where}")
        self.calibrated.setdefault(key, (delay, where))

    def model(self, key):
        table = self.setups if key[0] == "setup" else self.delays
        if key[1:] in table:
            return table[key[1:]], "the database"
        if key[1] in ("IOLOGIC", "SIOLOGIC"):
            return (IO_REGISTER_SETUP if key[0] == "setup" else IO_REGISTER_CLOCK_TO_OUT), \
                "nextpnr's fixed I/O register figures"
        return None, None

    def value(self, key):
        if key in self.calibrated:
            self.source[key] = "the report's critical paths"
            return self.calibrated[key][0]
        delay, source = self.model(key)
        if delay is None:
            kind = "setup time" if key[0] == "setup" else "delay"
            fail(f"no {kind} for {key[1]} {key[2]} -> {key[3]} in the report's critical paths or the database")
        self.source[key] = source
        return delay

    def disagreements(self):
        found = []
        for key, (delay, where) in sorted(self.calibrated.items()):
            reference, source = self.model(key)
            if reference is not None and reference != delay:
                if key[1] in ("IOLOGIC", "SIOLOGIC"):
                    fail(f"the report gives {' '.join(key[1:])} as {ns(delay)} ns at {where}, "
                         f"not nextpnr's fixed {ns(reference)} ns")
                found.append(f"{' '.join(key[1:])}: {ns(delay)} ns in the report, {ns(reference)} ns in {source}")
        return found


class Design:
    def __init__(self, path):
        data = load_json(path, "routed design")
        try:
            top = next(iter(data["modules"].values()))
            self.cells = top["cells"]
            netnames = top["netnames"]
        except (KeyError, StopIteration, AttributeError, TypeError):
            fail(f"{path} is not a nextpnr --write netlist")
        self.settings = top.get("settings", {})
        self.netnames = netnames
        self.creator = data.get("creator", "")

        self.location = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel is None:
                fail(f"cell {name} is not placed")
            x, y, site = bel.split("/", 2)
            self.location[name] = (int(x[1:]), int(y[1:]), site)
            for port, bits in cell["connections"].items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                if cell["port_directions"][port] == "output":
                    self.driver[bits[0]] = (name, port)
                else:
                    self.sinks[bits[0]].append((name, port))

        # a net keeps the name that carries its routing; other names are aliases
        self.net_name = {}
        self.routing = {}
        for name, net in netnames.items():
            if len(net["bits"]) != 1 or not isinstance(net["bits"][0], int):
                continue
            bit = net["bits"][0]
            routing = net.get("attributes", {}).get("ROUTING", "").strip()
            if routing:
                self.net_name[bit] = name
                self.routing[bit] = routing
            else:
                self.net_name.setdefault(bit, name)
        if not self.routing:
            fail(f"{path} carries no routing (write it after routing)")

    def connected(self, name):
        cell = self.cells[name]
        return {port for port, bits in cell["connections"].items() if len(bits) == 1 and isinstance(bits[0], int)}

    def clock(self, name, port, inverted):
        bits = self.cells[name]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return (self.net_name[bits[0]], "negedge" if inverted else "posedge")


def pip_class(source, sink, dx, dy):
    """The class that the ECP5 chip database gives a pip, from its wire names.
    The rules follow the database import, including its quirk that a pip out
    of any wire named F5 counts as a zero-delay mux pip."""
    if "FCO" in source or "FCI" in sink or "F5" in source or "FX" in source or "FXA" in sink or "FXB" in sink:
        return "zero"
    for wire in (source, sink):
        if (wire.startswith(("H06", "V06")) and not wire.endswith("03")) or \
                (wire.startswith(("H02", "V02")) and not wire.endswith("01")):
            return None
    if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
        return "slice_internal"
    if sink.endswith("_EBR") or source.endswith("_EBR"):
        return "ebr_internal"
    if "TEST" in source or "TEST" in sink:
        return None
    if any(word in source or word in sink for word in ("ALU", "MULT")) or "PRADD" in sink:
        return "dsp_internal"

    offset = ""
    if dy:
        offset += f"n{-dy}" if dy < 0 else f"s{dy}"
    if dx:
        offset += f"w{-dx}" if dx < 0 else f"e{dx}"
    if offset:
        offset = "_" + offset

    def span(wire):
        if wire[0] in "HV" and wire[1:3].isdigit():
            return f"span{wire[2]}{wire[0].lower()}{wire[3].lower()}"
        return None

    if LC_INPUT.match(sink):
        if LC_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{sink[:-1].lower()}"
        if span(source):
            return f"{span(source)}_to_{sink[:-1].lower()}{offset}"
        if "HPBX" in source:
            return f"global_to_{sink[:-1].lower()}"
        return None
    if span(sink):
        if LC_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{span(sink)}{offset}"
        if span(source):
            return f"{span(source)}_to_{span(sink)}{offset}"
        if "HPBX" in source:
            return f"global_to_{span(sink)}"
        return None
    if source.startswith("LSR") and sink.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


class RouteTiming:
    def __init__(self, folder):
        # The chip database takes its list of pip classes from the slowest speed
        # grade, so a class that only a faster grade's file names keeps the
        # default delay. Each class is stored 10 % slower, truncated to ps.
        known = load_json(os.path.join(os.path.dirname(folder), "speed_6", "interconnect.json"),
                          "interconnect timing database")
        self.classes = {}
        for name, entry in load_json(os.path.join(folder, "interconnect.json"), "interconnect timing database").items():
            if name in known:
                self.classes[name] = (int(entry["delay"][2] * 1.1), int(entry["fanout"][2]))
        self.pips = {}

    def pip(self, text):
        # "0_0_H02E0501->0_-1_V02N0501": each wire's offset from the pip's tile, and its name
        if text not in self.pips:
            source, sink = text.split("->")
            sx, sy, source_name = source.split("_", 2)
            tx, ty, sink_name = sink.split("_", 2)
            name = pip_class(source_name, sink_name, int(tx) - int(sx), int(ty) - int(sy))
            if name == "zero":
                timing = (0, 0)
            else:
                timing = self.classes.get(name, (50, 0))
            self.pips[text] = (int(sx), int(sy), source_name, timing)
        return self.pips[text]

    def net(self, routing):
        """The net's wires, and a function that gives the delay from its
        source wire to any of them."""
        fields = routing.split(";")
        if len(fields) % 3 != 0:
            raise ValueError("ROUTING is not a list of wire;pip;strength triples")
        parent = {}
        roots = []
        fanout = collections.Counter()
        for index in range(0, len(fields), 3):
            wire, pip = fields[index], fields[index + 1]
            if not pip:
                roots.append(wire)
                continue
            x, y, rest = pip.split("/", 2)
            sx, sy, source_name, timing = self.pip(rest)
            source = f"X{int(x[1:]) + sx}/Y{int(y[1:]) + sy}/{source_name}"
            parent[wire] = (source, timing)
            fanout[source] += 1
        if len(roots) != 1:
            raise ValueError(f"{len(roots)} source wires")
        delay = {roots[0]: 0}

        def resolve(wire):
            chain = []
            while wire not in delay:
                if wire not in parent or len(chain) > len(parent):
                    raise ValueError(f"wire {wire} does not lead back to the source")
                chain.append(wire)
                wire = parent[wire][0]
            for step in reversed(chain):
                source, (base, adder) = parent[step]
                delay[step] = delay[source] + base + fanout[source] * adder
            return delay[chain[0]] if chain else delay[wire]

        return set(parent) | {roots[0]}, resolve


def pin_wires(cell_type, site, port):
    """Names that the wire of a cell pin can have in its tile."""
    match = SLICE_BEL.match(site)
    if match:
        letter, slot = match.groups()
        index = "ABCD".index(letter)
        lc = 2 * index + (slot[-1] == "1")
        if cell_type == "TRELLIS_RAMW":
            if port[:3] in ("WAD", "WDO"):
                return [f"{port}C_SLICE"]
            return [f"{port[0]}{4 + int(port[1])}_SLICE"]
        if port in ("A", "B", "C", "D", "M", "F", "OFX", "DI", "Q"):
            return [f"{port}{lc}_SLICE"]
        if port == "F1":
            return [f"F{lc + 1}_SLICE"]
        if port in ("FXA", "FXB"):
            return [f"{port}{letter}_SLICE"]
        if port in ("CE", "LSR", "WRE"):
            return [f"{port}{index}_SLICE"]
        # the carry enters slice A and leaves slice D on wires without a letter
        if port == "FCI":
            return [f"FCI{letter}_SLICE", "FCI_SLICE"] if slot == "K0" else [f"FCI{letter}1_SLICE"]
        if port == "FCO":
            return [f"FCI{letter}1_SLICE"] if slot == "K0" else [f"FCO{letter}_SLICE", "FCO_SLICE"]
        if port.startswith("WAD"):
            return [f"{port}{letter}_SLICE"]
        if port == "WD":
            return [f"WD{slot[-1]}{letter}_SLICE"]
        return []
    if site.startswith("EBR"):
        return [f"J{port}_EBR"]
    match = IO_BEL.match(site)
    if match:
        kind, letter = match.groups()
        if kind == "PIO":
            pads = {"O": "JPADDI", "I": "PADDO", "T": "PADDT"}
            return [f"{pads[port]}{letter}_PIO"] if port in pads else []
        return [f"J{port}{letter}_{kind}", f"{port}{letter}_{kind}"]
    return []


def cell_ports(name, design, timing):
    """nextpnr's timing view of a cell: combinational arcs, register outputs,
    register inputs, and the ports that start or end unclocked paths."""
    cell = design.cells[name]
    kind = cell["type"]
    params = cell["parameters"]
    connected = design.connected(name)
    site = design.location[name][2]
    arcs, outputs, inputs, starts, ends = [], [], [], [], []

    if kind == "TRELLIS_COMB":
        comb = timing.comb_type(cell, site)
        sources = [p for p in ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI") if p in connected]
        targets = [p for p in ("F", "FCO", "OFX") if p in connected]
        # a LUT without inputs is a constant
        if not any(p in connected for p in ("A", "B", "C", "D", "FCI")):
            targets = [p for p in targets if p != "F"]
        for source in sources:
            for target in targets:
                if timing.has_arc(("delay", comb, source, target)):
                    arcs.append((source, target, ("delay", comb, source, target)))
        clock = design.clock(name, "WCK", params.get("WCKMUX", "WCK") == "INV")
        if clock:
            for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                if port in connected:
                    inputs.append((port, clock, ("setup", "SDPRAME", "WCK", "WD0" if port == "WD" else port)))
    elif kind == "TRELLIS_FF":
        clock = design.clock(name, "CLK", params.get("CLKMUX", "CLK") == "INV")
        if clock:
            for port in ("DI", "M", "CE", "LSR"):
                if port in connected:
                    inputs.append((port, clock, ("setup", "SLOGICB", "CLK", {"DI": "DI0", "M": "M0"}.get(port, port))))
            if "Q" in connected:
                outputs.append(("Q", clock, ("delay", "SLOGICB", "CLK", "Q0")))
    elif kind == "TRELLIS_RAMW":
        for source in sorted(connected):
            for target in sorted(connected):
                if timing.has_arc(("delay", "TRELLIS_RAMW", source, target)):
                    arcs.append((source, target, ("delay", "TRELLIS_RAMW", source, target)))
    elif kind == "DP16KD":
        regmode = f"DP16KD:REGMODE_A={params.get('REGMODE_A', 'NOREG')},REGMODE_B={params.get('REGMODE_B', 'NOREG')}"
        wide = number(params.get("DATA_WIDTH_A", "18")) == 36
        for port in sorted(connected - {"CLKA", "CLKB"}):
            half = "CLK" + port.rstrip("0123456789")[-1]
            if half not in ("CLKA", "CLKB"):
                fail(f"{name}: no clock for block RAM port {port}")
            output = cell["port_directions"][port] == "output"
            clock_port = half
            if wide:
                # a 36-bit block RAM reads on port B and writes on port A
                read = port in ("OCEB", "CEB") or (port.startswith("ADB") and int(port[3:]) >= 5)
                clock_port = "CLKB" if output or read else "CLKA"
            clock = design.clock(name, clock_port, params.get(clock_port + "MUX", clock_port) == "INV")
            if clock and output:
                outputs.append((port, clock, ("delay", regmode, half, port)))
            elif clock:
                inputs.append((port, clock, ("setup", regmode, half, port)))
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        clock = design.clock(name, "CLK", False)
        if clock:
            for port in sorted(connected - IO_REGISTER_UNTIMED):
                if cell["port_directions"][port] == "output":
                    outputs.append((port, clock, ("delay", kind, "CLK", port)))
                else:
                    inputs.append((port, clock, ("setup", kind, "CLK", port)))
    elif kind == "TRELLIS_IO":
        starts = [p for p in ("O",) if p in connected]
        ends = [p for p in ("I", "T") if p in connected]
    elif kind == "DCCA":
        if {"CLKI", "CLKO"} <= connected:
            arcs.append(("CLKI", "CLKO", None))
    elif kind != "EHXPLLL":
        fail(f"cell type {kind} of {name} has no timing model here")
    return arcs, outputs, inputs, starts, ends


def calibrate(report, design, timing):
    try:
        steps = [step for path in report["critical_paths"] for step in path["path"] if step["type"] != "routing"]
        for step in steps:
            if step["to"]["cell"] not in design.cells:
                fail(f"critical path cell {step['to']['cell']} is not in the routed design")
        second_carry = [(step["from"]["port"], step["to"]["port"], round(step["delay"] * 1000), step["to"]["cell"])
                        for step in steps if step["type"] == "logic"
                        and design.cells[step["to"]["cell"]]["parameters"].get("MODE") == "CCU2"
                        and design.location[step["to"]["cell"]][2].endswith("K1")]
        shown = timing.choose_second_carry(second_carry)

        for step in steps:
            name, port = step["to"]["cell"], step["to"]["port"]
            cell = design.cells[name]
            _, outputs, inputs, _, _ = cell_ports(name, design, timing)
            keys = []
            if step["type"] == "clk-to-q":
                keys = [key for output, _, key in outputs if output == port]
            elif step["type"] == "setup":
                keys = [key for data, _, key in inputs if data == port]
            elif step["type"] == "logic" and cell["type"] == "TRELLIS_COMB":
                keys = [("delay", timing.comb_type(cell, design.location[name][2]), step["from"]["port"], port)]
            elif step["type"] == "logic" and cell["type"] == "TRELLIS_RAMW":
                keys = [("delay", "TRELLIS_RAMW", step["from"]["port"], port)]
            for key in keys:
                timing.calibrate(key, round(step["delay"] * 1000), f"{name}.{port}")
    except (KeyError, TypeError) as error:
        fail(f"critical path entry of the report not understood ({error})")
    return shown


def build_graph(design, timing, routes):
    edges = collections.defaultdict(list)
    arrival = {}
    endpoints = []
    timed_ports = collections.defaultdict(set)
    for name in design.cells:
        arcs, outputs, inputs, starts, ends = cell_ports(name, design, timing)
        timed_ports[name].update([source for source, _, _ in arcs] + [port for port, _, _ in inputs] + ends)
        for source, target, key in arcs:
            delay = timing.value(key) if key else 0
            edges[(name, source)].append(((name, target), delay, design.cells[name]["type"] == "TRELLIS_COMB"))
        for port, clock, key in outputs:
            arrival[(name, port)] = {clock: (timing.value(key), None, 0)}
        for port in starts:
            arrival[(name, port)] = {ASYNC: (0, None, 0)}
        for port, clock, key in inputs:
            endpoints.append(((name, port), clock, key))
        for port in ends:
            endpoints.append(((name, port), ASYNC, None))

    route_delay = {}
    global_nets = 0
    for bit, sinks in design.sinks.items():
        sinks = [sink for sink in sinks if sink[1] in timed_ports[sink[0]]]
        if bit not in design.driver or not sinks:
            continue
        driver = design.driver[bit]
        net = design.net_name.get(bit, str(bit))
        if design.cells[driver[0]]["type"] == "DCCA":
            # nextpnr leaves the global network out of its arrival times
            global_nets += 1
            for sink in sinks:
                route_delay[(net, sink)] = 0
                edges[driver].append((sink, 0, False))
            continue
        if bit not in design.routing:
            fail(f"net {net} is not routed")
        try:
            wires, resolve = routes.net(design.routing[bit])
            for sink in sinks:
                x, y, site = design.location[sink[0]]
                names = pin_wires(design.cells[sink[0]]["type"], site, sink[1])
                found = [f"X{x}/Y{y}/{name}" for name in names if f"X{x}/Y{y}/{name}" in wires]
                if not found:
                    # a clock buffer's input is a clock, and clocks are not timed
                    if design.cells[sink[0]]["type"] == "DCCA":
                        continue
                    raise ValueError(f"no wire of {sink[0]}.{sink[1]} in its routing (tried {', '.join(names)})")
                route_delay[(net, sink)] = resolve(found[0])
                edges[driver].append((sink, route_delay[(net, sink)], False))
        except ValueError as error:
            fail(f"net {net}: {error}")
    return edges, arrival, endpoints, route_delay, global_nets


def propagate(edges, arrival):
    """Latest arrival of every launch clock at every pin, with the pin it came
    from and the logic levels on the way."""
    indegree = collections.Counter()
    for targets in edges.values():
        for target, _, _ in targets:
            indegree[target] += 1
    ready = [pin for pin in set(edges) | set(arrival) if indegree[pin] == 0]
    while ready:
        pin = ready.pop()
        here = arrival.get(pin)
        for target, delay, logic in edges.get(pin, ()):
            if here:
                there = arrival.setdefault(target, {})
                for launch, (time_ps, _, levels) in here.items():
                    if launch not in there or time_ps + delay > there[launch][0]:
                        there[launch] = (time_ps + delay, pin, levels + logic)
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    looped = sorted(pin for pin, count in indegree.items() if count > 0)
    if looped:
        fail(f"combinational loop through {', '.join(f'{cell}.{port}' for cell, port in looped[:5])}")


def clock_periods(path, clocks, report, settings):
    lines = {}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"LPF {path}: {error}")
    for line in text:
        if line.strip().upper().startswith("FREQUENCY"):
            match = FREQUENCY.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            lines[(match.group(1).upper(), match.group(2))] = float(match.group(3))
    targets, periods = {}, {}
    for clock in clocks:
        found = [lines[key] for key in [("NET", clock), ("PORT", clock_label(clock))] if key in lines]
        if found:
            targets[clock] = found[0]
        elif clock in report["fmax"]:
            fail(f"no FREQUENCY line for {clock} in {path}")
        else:
            targets[clock] = float(settings.get("target_freq", "12e6")) / 1e6
        # nextpnr truncates the period to whole ps
        periods[clock] = int(1e6 / targets[clock] + 1e-6)
        if clock in report["fmax"] and abs(report["fmax"][clock]["constraint"] - 1e6 / periods[clock]) > 0.01:
            fail(f"{clock}: {path} sets {targets[clock]} MHz, the report was timed at "
                 f"{report['fmax'][clock]['constraint']:.2f} MHz")
    return targets, periods


def compare_with_report(report, route_delay, arrival):
    """Route delays of the critical paths and the arrival at every register
    input that the report lists, against this graph's own."""
    routes = []
    for path in report["critical_paths"]:
        for step in path["path"]:
            key = (step.get("net"), (step["to"]["cell"], step["to"]["port"]))
            if step["type"] == "routing" and key in route_delay:
                routes.append((abs(route_delay[key] - round(step["delay"] * 1000)), f"{key[1][0]}.{key[1][1]}"))
    listed = collections.defaultdict(list)
    try:
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                listed[(endpoint["cell"], endpoint["port"])].append(round(endpoint["delay"][1] * 1000))
    except (KeyError, TypeError, IndexError) as error:
        fail(f"detailed net timing entry of the report not understood ({error})")
    arrivals = [(abs(max(t for t, _, _ in arrival[pin].values()) - max(times)), f"{pin[0]}.{pin[1]}")
                for pin, times in listed.items() if arrival.get(pin)]
    lines = []
    for what, checked in [("critical-path route delays", routes), ("register input arrivals", arrivals)]:
        worst = max(checked, default=(0, ""))
        off = sum(1 for difference, _ in checked if difference > 1)
        line = f"{len(checked)} {what}, {off} differ by more than 1 ps"
        lines.append(line + (f" (largest {ns(worst[0])} ns at {worst[1]})" if worst[0] else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON after routing")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("lpf", help="LPF of the routing run, for its FREQUENCY lines")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--clock", action="append", default=[], help="clock to list, as the report names it or short")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--worst", type=int, default=10, help="worst endpoints listed per clock")
    parser.add_argument("--require-met", action="store_true", help="exit 3 when an endpoint has negative slack")
    args = parser.parse_args()
    started = time.time()

    folder = database_folder(args.speed)
    report = load_json(args.report, "timing report")
    for section in ("critical_paths", "detailed_net_timings", "fmax"):
        if not isinstance(report, dict) or section not in report:
            fail(f"{args.report} has no {section} section "
                 f"(run nextpnr with --report and --detailed-timing-report)")
    design = Design(args.routed)
    timing = CellTiming(os.path.join(folder, "cells.json"))
    routes = RouteTiming(folder)

    second_carry_seen = calibrate(report, design, timing)
    edges, arrival, endpoints, route_delay, global_nets = build_graph(design, timing, routes)
    propagate(edges, arrival)

    clock_nets = sorted({clock for _, (clock, _), _ in endpoints if clock != ASYNC[0]} |
                        {clock for times in arrival.values() for clock, _ in times if clock != ASYNC[0]})
    targets, periods = clock_periods(args.lpf, clock_nets, report, design.settings)

    # same-clock slack of every endpoint; crossings are counted, not timed
    timed = collections.defaultdict(list)
    crossings = collections.defaultdict(lambda: [0, 0])
    for pin, capture, key in endpoints:
        paths = []
        for launch, (time_ps, _, levels) in arrival.get(pin, {}).items():
            if ASYNC in (launch, capture) or launch[0] != capture[0]:
                crossing = crossings[(launch[0], capture[0])]
                crossing[0] += 1
                crossing[1] = max(crossing[1], time_ps)
                continue
            delay = time_ps + timing.value(key)
            bound = periods[capture[0]] if launch[1] == capture[1] else periods[capture[0]] // 2
            paths.append((bound - delay, delay, pin, launch, levels))
        if paths:
            timed[capture[0]].append(min(paths))

    print(f"setup_slack: {args.routed} ({design.creator.split('(')[-1].rstrip(')')}), {folder}")
    print(f"graph: {len(design.cells)} cells, {len(route_delay)} routed sinks, "
          f"{global_nets} global nets at zero delay, {len(endpoints)} endpoints")
    sources = collections.Counter(timing.source.values())
    print("cell arc kinds: " + ", ".join(f"{count} from {source}" for source, count in sorted(sources.items())) +
          f"; second carry halves timed as {timing.second_carry}"
          f"{'' if second_carry_seen else ' (assumed, the report shows none)'}")
    for line in timing.disagreements():
        print(f"  report differs from the model, report used: {line}")
    for line in compare_with_report(report, route_delay, arrival):
        print(f"against nextpnr: {line}")

    wanted = set()
    for name in args.clock:
        found = [clock for clock in clock_nets if name in (clock, clock_label(clock))]
        if not found:
            fail(f"no clock {name} (clocks: {', '.join(clock_label(clock) for clock in clock_nets)})")
        wanted.update(found)
    shown = [clock for clock in clock_nets if not wanted or clock in wanted]

    fmax = report["fmax"]
    mismatches = [f"{clock_label(clock)}: {fmax[clock]['achieved']:.2f} MHz by nextpnr, no such clock here"
                  for clock in sorted(set(fmax) - set(clock_nets))]
    print()
    print(f"{'clock':16s} {'target MHz':>10s} {'worst slack ns':>14s} {'fmax MHz':>9s} {'nextpnr MHz':>11s} "
          f"{'diff %':>7s} {'endpoints':>9s} {'failing':>8s} {'TNS ns':>10s}")
    for clock in clock_nets:
        paths = timed.get(clock, [])
        if not paths:
            if clock in fmax:
                mismatches.append(f"{clock_label(clock)}: {fmax[clock]['achieved']:.2f} MHz by nextpnr, "
                                  f"no same-clock path here")
            continue
        worst = min(paths)
        achieved = 1e6 / worst[1]
        theirs, difference = "-", "-"
        if clock in fmax:
            change = (achieved - fmax[clock]["achieved"]) / fmax[clock]["achieved"]
            theirs, difference = f"{fmax[clock]['achieved']:.2f}", f"{100 * abs(change):.2f}"
            if abs(change) > TOLERANCE:
                mismatches.append(f"{clock_label(clock)}: {achieved:.2f} MHz here, {theirs} MHz by nextpnr")
        else:
            mismatches.append(f"{clock_label(clock)}: {achieved:.2f} MHz here, no fmax figure in the report")
        failing = [path for path in paths if path[0] < 0]
        if clock in shown:
            print(f"{clock_label(clock):16s} {targets[clock]:10.2f} {ns(worst[0]):>14s} {achieved:9.2f} "
                  f"{theirs:>11s} {difference:>7s} {len(paths):9d} {len(failing):8d} "
                  f"{ns(sum(path[0] for path in failing)):>10s}")

    for clock in shown:
        paths = sorted(timed.get(clock, []))
        failing = [path for path in paths if path[0] < 0]
        if failing:
            groups = collections.defaultdict(list)
            for path in failing:
                groups[hierarchy(path[2][0], args.depth)].append(path[0])
            print()
            print(f"{clock_label(clock)}: {len(failing)} failing endpoints by unit")
            print(f"  {'unit':40s} {'endpoints':>9s} {'worst slack ns':>14s} {'TNS ns':>10s}")
            for group, slacks in sorted(groups.items(), key=lambda item: (min(item[1]), item[0])):
                print(f"  {group:40s} {len(slacks):9d} {ns(min(slacks)):>14s} {ns(sum(slacks)):>10s}")
        if paths and args.worst > 0:
            print()
            print(f"{clock_label(clock)}: {min(args.worst, len(paths))} worst endpoints "
                  f"(span: width plus height of the path's box, in tiles)")
            print(f"  {'slack ns':>8s} {'delay ns':>8s} {'levels':>6s} {'span':>4s}  start point -> end point")
            for slack, delay, pin, launch, levels in paths[: args.worst]:
                cursor, start, tiles = pin, pin, []
                while cursor is not None:
                    tiles.append(design.location[cursor[0]][:2])
                    start, cursor = cursor, arrival[cursor][launch][1]
                columns, rows = [x for x, _ in tiles], [y for _, y in tiles]
                span = max(columns) - min(columns) + max(rows) - min(rows)
                print(f"  {ns(slack):>8s} {ns(delay):>8s} {levels:6d} {span:4d}  "
                      f"{start[0]}.{start[1]} -> {pin[0]}.{pin[1]}")

    listed = {pair: figures for pair, figures in crossings.items() if not wanted or wanted & set(pair)}
    print()
    print(f"clock crossings, not timed: {sum(count for count, _ in listed.values())} endpoint arrivals")
    print(f"  {'launch':24s} {'capture':24s} {'endpoints':>9s} {'latest arrival ns':>17s}")
    for (launch, capture), (count, latest) in sorted(listed.items()):
        print(f"  {clock_label(launch):24s} {clock_label(capture):24s} {count:9d} {ns(latest):>17s}")

    print()
    for line in mismatches:
        print(f"worst path differs from nextpnr's by more than {100 * TOLERANCE:.0f} %: {line}")
    if mismatches:
        fail(f"{len(mismatches)} clocks differ from nextpnr's fmax")
    print(f"setup_slack: done in {time.time() - started:.0f} s, {len(clock_nets)} clocks within "
          f"{100 * TOLERANCE:.0f} % of nextpnr's fmax")
    short = [clock_label(clock) for clock in clock_nets if any(path[0] < 0 for path in timed.get(clock, []))]
    if args.require_met and short:
        print(f"setup_slack: NOT MET: negative slack on {', '.join(short)}")
        sys.exit(3)


if __name__ == "__main__":
    main()
