# nextpnr --pre-route script: routes the clocks that nextpnr's global router skips
#
# The plan of pnr/clock_order.py (CLOCK_PLAN) names a line from 8 to 15 for each
# clock with block RAM loads beyond the eighth. Its buffer is routed onto that line
# in all four quadrants, and every load from the line's branch in the load's tile,
# with the tap and spine buffers that feed the branch, as nextpnr routes its own
# globals. The wires are bound locked, so the router leaves them alone.
import collections
import json
import os
import re

QUADRANTS = ["UL", "UR", "LL", "LR"]


def trellis_globals():
    for root in [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"]:
        path = os.path.join(root, "ECP5", "LFE5U-85F", "globals.json")
        if root and os.path.isfile(path):
            return json.load(open(path))
    raise RuntimeError("clock_overflow: Trellis globals.json not found (set TRELLIS_DB)")


def tap_of(taps, x):
    for name, tap in taps.items():
        column = int(name[1:])
        if tap["lx0"] <= x <= tap["lx1"]:
            return "L_", column
        if tap["rx0"] <= x <= tap["rx1"]:
            return "R_", column
    raise RuntimeError(f"clock_overflow: column {x} has no tap")


def bind_path(net, found, backtrace, downhill):
    # bind the pips from found back to the search's start
    cursor = found
    while cursor in backtrace:
        pip = backtrace[cursor]
        if ctx.getBoundPipNet(pip) is None:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
        cursor = ctx.getPipSrcWire(pip) if downhill else ctx.getPipDstWire(pip)


def search_down(net, source, target, allowed):
    # breadth first from source to target over wires free or already this net's
    backtrace = {}
    queue = collections.deque([source])
    seen = {source}
    while queue:
        wire = queue.popleft()
        if wire == target:
            bind_path(net, wire, backtrace, True)
            return
        for pip in ctx.getPipsDownhill(wire):
            after = ctx.getPipDstWire(pip)
            if after in seen or not allowed(after):
                continue
            bound = ctx.getBoundWireNet(after)
            if bound is not None and bound.name != net.name:
                continue
            seen.add(after)
            backtrace[after] = pip
            queue.append(after)
        if len(seen) > 50000:
            break
    raise RuntimeError(f"clock_overflow: no route for {net.name} from {source} to {target}")


def search_up(net, pin, accept, allowed, limit):
    # breadth first from a load pin back to a wire that accept() takes or that is
    # already this net's; returns that wire and whether it was already bound
    backtrace = {}
    queue = collections.deque([pin])
    seen = {pin}
    while queue:
        wire = queue.popleft()
        bound = ctx.getBoundWireNet(wire)
        if bound is not None and bound.name == net.name:
            bind_path(net, wire, backtrace, False)
            return wire, True
        if accept(wire):
            bind_path(net, wire, backtrace, False)
            return wire, False
        if bound is not None or not ctx.checkWireAvail(wire):
            continue
        for pip in ctx.getPipsUphill(wire):
            before = ctx.getPipSrcWire(pip)
            if before in seen or not allowed(before):
                continue
            seen.add(before)
            backtrace[before] = pip
            queue.append(before)
        if len(seen) > limit:
            break
    raise RuntimeError(f"clock_overflow: no route for {net.name} to {pin}")


def route_clock(net, line, wires, taps, spines):
    branch = f"HPBX{line:02d}00"
    driver = net.driver
    source = ctx.getBelPinWire(driver.cell.bel, driver.port)
    if ctx.getBoundWireNet(source) is None:
        ctx.bindWire(source, net, STRENGTH_LOCKED)
    for quadrant in QUADRANTS:
        search_down(net, source, wires[f"X0/Y0/G_{quadrant}PCLK{line}"], lambda wire: True)

    # the tiles' clock multiplexers only, never general routing
    local_wire = lambda wire: re.search(r"/[HV]0[0-9]", str(wire)) is None
    loads = 0
    for user in net.users:
        pin = ctx.getBelPinWire(user.cell.bel, user.port)
        is_branch = lambda wire: str(wire).endswith("/G_" + branch)
        wire, routed = search_up(net, pin, is_branch, local_wire, 2000)
        loads += 1
        if routed:
            continue
        ctx.bindWire(wire, net, STRENGTH_LOCKED)
        x, y = [int(part[1:]) for part in str(wire).split("/")[:2]]
        side, column = tap_of(taps, x)
        tap = wires[f"X{column}/Y{y}/{side}{branch}"]
        bound = ctx.getBoundWireNet(tap)
        if bound is not None and bound.name == net.name:
            continue
        tap_pips = list(ctx.getPipsUphill(tap))
        if len(tap_pips) != 1:
            raise RuntimeError(f"clock_overflow: tap wire {tap} has {len(tap_pips)} drivers")
        ctx.bindPip(tap_pips[0], net, STRENGTH_LOCKED)

        # the tap's vertical line is driven from its spine in the middle of the half
        half = "U" if y <= 46 else "L"
        spine = spines[f"{half}{'L' if column <= 67 else 'R'}{column}"]
        spine_wire = wires[f"X{spine['x']}/Y{spine['y']}/G_VPTX{line:02d}00"]
        bound = ctx.getBoundWireNet(spine_wire)
        if bound is not None and bound.name == net.name:
            continue
        spine_pips = list(ctx.getPipsUphill(spine_wire))
        if len(spine_pips) != 1:
            raise RuntimeError(f"clock_overflow: spine wire {spine_wire} has {len(spine_pips)} drivers")
        ctx.bindPip(spine_pips[0], net, STRENGTH_LOCKED)
    print(f"clock_overflow: {net.name} routed on line {line}, {loads} loads")


def main():
    plan_path = os.environ.get("CLOCK_PLAN", "")
    if not plan_path:
        raise RuntimeError("clock_overflow: CLOCK_PLAN not set")
    plan = json.load(open(plan_path))
    overflow = {name: item["line"] for name, item in plan.items() if item["by"] == "clock_overflow"}
    if not overflow:
        print("clock_overflow: no clock beyond nextpnr's lines")
        return
    wanted = {line for line in overflow.values()}
    wires = {}
    for wire in ctx.getWires():
        name = str(wire)
        if "PCLK" in name or "HPBX" in name or "VPTX" in name:
            for line in wanted:
                if name.endswith(f"PCLK{line}") or f"HPBX{line:02d}00" in name or f"VPTX{line:02d}00" in name:
                    wires[name] = wire
    layout = trellis_globals()
    taps = layout["taps"]
    for name, line in sorted(overflow.items(), key=lambda item: item[1]):
        route_clock(ctx.nets[name], line, wires, taps, layout["spines"])


main()
