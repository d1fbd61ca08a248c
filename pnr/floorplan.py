# nextpnr --pre-place script: unit regions, copy stripes, demand check and pre-placement
import collections
import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import copy_cells  # noqa: E402

# Each unit takes the logic tiles of its rectangles that no earlier row has taken, and the
# block RAM sites of its EBR rows (row, first column, last column). Rows are matched to cells
# by instance prefix, first match first. The bounds are set from the cell counts of the
# netlist before the area pass (about 89 % of the device), so every region is near 90 % full
# and over the logic bar. They are reset from the counts after the area pass.
REGIONS = [
    # name       instance prefixes                                   logic rectangles          EBR rows           stripe
    ("mon_tx", ("egress[0].port.fabric.transmit.", "egress[0].port.fabric.receive.",
                "egress[0].port_tx_reset", "egress[0].erx_reset."), [(115, 13, 124, 37)], [], 1),
    ("cap_tx", ("egress[1].port.fabric.transmit.", "egress[1].port.fabric.receive.",
                "egress[1].port_tx_reset", "egress[1].erx_reset."), [(115, 59, 124, 83)], [], 1),
    ("tap0", ("tap[0].", "edge_tap0_"), [(2, 2, 25, 24)], [(22, 2, 13)], 2),
    ("tap1", ("tap[1].", "edge_tap1_"), [(2, 25, 25, 47)], [(22, 14, 25)], 2),
    ("tap2", ("tap[2].", "edge_tap2_"), [(2, 48, 25, 70)], [(82, 2, 13)], 2),
    ("tap3", ("tap[3].", "edge_tap3_"), [(2, 71, 25, 93)], [(82, 14, 25)], 2),
    ("tap4", ("tap[4].", "edge_tap4_"), [(96, 2, 124, 24)], [(22, 96, 106)], 2),
    ("tap5", ("tap[5].", "edge_tap5_"), [(96, 25, 124, 47)], [(22, 107, 124)], 2),
    ("tap6", ("tap[6].", "edge_tap6_"), [(96, 48, 124, 70)], [(82, 96, 106)], 2),
    ("tap7", ("tap[7].", "edge_tap7_"), [(96, 71, 124, 93)], [(82, 107, 124)], 2),
    ("lookup", ("lookup.", "lookup_reset", "edge_lookup_"), [(26, 2, 82, 21)], [(22, 44, 65)], 2),
    ("mon_fifo", ("egress[0].", "edge_egress0_"), [(83, 2, 95, 33)], [(22, 66, 95)], 2),
    ("registers", ("registers.", "registers_reset.", "edge_registers_"), [(26, 23, 82, 33)], [(22, 26, 43)], 1),
    ("merge", ("merge.", "merge_reset.", "edge_merge_"), [(50, 35, 72, 69)], [(46, 55, 65)], 1),
    ("buffer", ("buffer.", "buffer_reset.", "edge_buffer_"), [(26, 35, 95, 81)], [(46, 2, 124), (70, 2, 124)], 2),
    ("timebase", ("timebase.", "timebase_reset.", "core_timebase", "edge_timebase_", "power_on_reset.",
                  "core_reset.", "tx_reset.", "sram_reset."), [(26, 83, 61, 93)], [], 2),
    ("cap_fifo", ("egress[1].", "edge_egress1_"), [(62, 83, 95, 93)], [(82, 62, 95)], 2),
]

# fill bars; the logic bar is the architecture's, and FLOORPLAN_LOGIC_FILL raises it for a
# measurement on a netlist that is not yet down to size
LOGIC_FILL = float(os.environ.get("FLOORPLAN_LOGIC_FILL", "0.75"))
FF_FILL = 0.80
STRIPE_FILL = 0.60
DEMAND_SCALE = float(os.environ.get("FLOORPLAN_DEMAND_SCALE", "1"))

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
EBR = ("DP16KD", "PDPW16KD")


def load_table():
    path = os.environ.get("FLOORPLAN_TABLE")
    if not path:
        return REGIONS
    return [(row["name"], tuple(row["prefixes"]), [tuple(r) for r in row["logic"]],
             [tuple(r) for r in row["ebr"]], row["stripe"]) for row in json.load(open(path))]


def log(line=""):
    print(line, flush=True)
    report.append(line)


report = []
table = load_table()

# chip database
bel_at = {}
tile_bels = collections.defaultdict(list)
ebr_sites = []
width = height = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    kind = ctx.getBelType(bel)
    width, height = max(width, loc.x + 1), max(height, loc.y + 1)
    if kind in LOGIC:
        bel_at[(loc.x, loc.y, loc.z)] = bel
        tile_bels[(loc.x, loc.y)].append((kind, bel))
    elif kind == "DP16KD":
        ebr_sites.append((loc.x, loc.y, bel))
logic_tiles = {tile for tile, bels in tile_bels.items() if any(kind == "TRELLIS_COMB" for kind, bel in bels)}
ebr_rows = sorted({y for x, y, bel in ebr_sites})
logic_rows = sorted({y for x, y in logic_tiles})
logic_columns = sorted({x for x, y in logic_tiles})
log(f"floorplan: tiles X0 to X{width - 1}, Y0 to Y{height - 1}; logic in columns {logic_columns[0]} to {logic_columns[-1]} "
    f"and rows {logic_rows[0]} to {logic_rows[-1]} ({len(logic_rows)} rows), EBR rows {', '.join(map(str, ebr_rows))}, "
    f"rows without logic {', '.join(str(y) for y in range(logic_rows[0], logic_rows[-1]) if y not in logic_rows)}")

# tiles and EBR sites of each region, earlier rows first
owner = {}
regions = collections.OrderedDict()
for name, prefixes, rectangles, rows, stripe in table:
    tiles = []
    for x0, y0, x1, y1 in rectangles:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                if (x, y) in logic_tiles and (x, y) not in owner:
                    owner[(x, y)] = name
                    tiles.append((x, y))
    sites = []
    for row, x0, x1 in rows:
        for x, y, bel in ebr_sites:
            if y == row and x0 <= x <= x1 and bel not in owner:
                owner[bel] = name
                sites.append((x, y, bel))
    origin = min((x for x, y in tiles), default=0)
    stripes = [[], [], []]
    for x, y in sorted(tiles):
        stripes[((x - origin) // stripe) % 3].append((x, y))
    regions[name] = {"prefixes": prefixes, "tiles": tiles, "sites": sites, "stripe": stripe,
                     "origin": origin, "stripes": stripes}

# cells, units and copies
netlist = copy_cells.Netlist.from_context(ctx, PortType.PORT_OUT)
members = copy_cells.copies(netlist)
placement, groups, conflicts = copy_cells.place_regions(
    netlist, [(prefix, name) for name, row in regions.items() for prefix in row["prefixes"]], members)

demand = collections.defaultdict(collections.Counter)
for cell, (region, copy) in placement.items():
    cell_type = netlist.cells[cell][0]
    demand[region][cell_type] += 1
    if copy is not None:
        demand[(region, copy)][cell_type] += 1
unplaced = collections.Counter(netlist.cells[cell][0] for cell in netlist.cells
                               if cell not in placement and netlist.cells[cell][0] in LOGIC + EBR
                               and not cell.startswith("$PACKER_"))


def scaled(value):
    return int(math.ceil(value * DEMAND_SCALE))


def percent(value):
    return f"{100 * value:5.1f} %" if value != math.inf else "  none"


problems = []
log(f"floorplan: demand against capacity; bars: logic {LOGIC_FILL * 100:.0f} %, flip-flops {FF_FILL * 100:.0f} %, "
    f"EBR 100 %, a copy's logic {STRIPE_FILL * 100:.0f} % of its stripe" +
    (f"; demand scaled by {DEMAND_SCALE:g}" if DEMAND_SCALE != 1 else ""))
log(f"{'region':10} {'tiles':>5} {'logic':>13} {'fill':>7} {'flip-flops':>13} {'fill':>7} {'EBR':>9}  EBR sites by row")
for name, row in regions.items():
    combs = sum(1 for tile in row["tiles"] for kind, bel in tile_bels[tile] if kind == "TRELLIS_COMB")
    ffs = sum(1 for tile in row["tiles"] for kind, bel in tile_bels[tile] if kind == "TRELLIS_FF")
    need = demand[name]
    logic, flops = scaled(need["TRELLIS_COMB"]), scaled(need["TRELLIS_FF"])
    blocks = scaled(need["DP16KD"] + need["PDPW16KD"])
    by_row = collections.Counter(y for x, y, bel in row["sites"])
    rows = ", ".join(f"row {y}: {n}" for y, n in sorted(by_row.items())) or "none"
    logic_fill = logic / combs if combs else (math.inf if logic else 0)
    ff_fill = flops / ffs if ffs else (math.inf if flops else 0)
    log(f"{name:10} {len(row['tiles']):5} {logic:6}/{combs:<6} {percent(logic_fill)} {flops:6}/{ffs:<6} "
        f"{percent(ff_fill)} {blocks:4}/{len(row['sites']):<4}  {rows}")
    if logic_fill > LOGIC_FILL:
        problems.append(f"{name}: logic {logic} of {combs} ({percent(logic_fill).strip()}) is over the "
                        f"{LOGIC_FILL * 100:.0f} % bar")
    if ff_fill > FF_FILL:
        problems.append(f"{name}: flip-flops {flops} of {ffs} ({percent(ff_fill).strip()}) are over the "
                        f"{FF_FILL * 100:.0f} % bar")
    if blocks > len(row["sites"]):
        problems.append(f"{name}: {blocks} block RAMs for {len(row['sites'])} sites")

log()
log(f"{'stripes':10} {'width':>5} {'copy 0 logic':>20} {'copy 1 logic':>20} {'copy 2 logic':>20}")
for name, row in regions.items():
    columns = []
    for copy in range(3):
        capacity = 8 * len(row["stripes"][copy])
        need = scaled(demand[(name, copy)]["TRELLIS_COMB"])
        flops = scaled(demand[(name, copy)]["TRELLIS_FF"])
        fill = need / capacity if capacity else (math.inf if need else 0)
        columns.append(f"{need:5}/{capacity:<5} {percent(fill)}")
        if fill > STRIPE_FILL:
            problems.append(f"{name} copy {copy}: logic {need} of {capacity} ({percent(fill).strip()}) is over the "
                            f"{STRIPE_FILL * 100:.0f} % stripe bar")
        if flops > STRIPE_FILL * capacity:
            problems.append(f"{name} copy {copy}: {flops} flip-flops for a stripe of {capacity}")
    log(f"{name:10} {row['stripe']:5} {columns[0]:>20} {columns[1]:>20} {columns[2]:>20}")

log()
for y in ebr_rows:
    given = [(name, sum(1 for x, yy, bel in row["sites"] if yy == y)) for name, row in regions.items()]
    log(f"floorplan: EBR row {y}: " + (", ".join(f"{name} {n}" for name, n in given if n) or "no region") +
        f"; {sum(n for name, n in given)} of {sum(1 for x, yy, bel in ebr_sites if yy == y)} sites")
log(f"floorplan: {len(members)} copy cells, " + ", ".join(
    f"{n} {kind}" for kind, n in sorted(collections.Counter(netlist.cells[cell][0] for cell in members).items())))
log("floorplan: outside every region: " + (", ".join(f"{n} {t}" for t, n in sorted(unplaced.items())) or "nothing"))

# a placement group of copy cells must fit its stripe; one that pairs two copies cannot be
# kept apart and is reported, then placed with its root's copy
for root, group in groups.items():
    region, copy = placement.get(root, (None, None))
    if copy is not None and len({dx for cell, dx, z in group}) > regions[region]["stripe"]:
        problems.append(f"{root}: placement group of copy {copy} spans {len({dx for cell, dx, z in group})} "
                        f"tile columns, its stripe {regions[region]['stripe']}")
for conflict in conflicts:
    log(f"floorplan: WARNING: {conflict}; the placement check will report it")
homeless = sorted(cell for cell in members if cell not in placement)
if homeless:
    problems.append(f"{len(homeless)} copy cells outside every region, such as {homeless[0]}")


def write_report(lines):
    if os.environ.get("FLOORPLAN_REPORT"):
        with open(os.environ["FLOORPLAN_REPORT"], "w") as f:
            f.write("\n".join(lines) + "\n")


if problems:
    for p in problems:
        print(f"floorplan: STOP: {p}", flush=True)
    write_report(report + [f"floorplan: STOP: {p}" for p in problems])
    raise SystemExit(f"floorplan: {len(problems)} regions or stripes over their bars, placement not started")
log("floorplan: every region and stripe within its bars")
write_report(report)


def write_regions():
    if os.environ.get("FLOORPLAN_REGIONS"):
        with open(os.environ["FLOORPLAN_REGIONS"], "w") as f:
            json.dump({"width": width, "height": height, "regions": [
                {"name": name, "prefixes": list(row["prefixes"]), "stripe": row["stripe"], "origin": row["origin"],
                 "tiles": sorted(row["tiles"]), "copy_tiles": row.get("copy_tiles", [[], [], []]),
                 "sites": sorted((x, y) for x, y, bel in row["sites"])}
                for name, row in regions.items()]}, f)


write_regions()
if os.environ.get("FLOORPLAN_CHECK_ONLY"):
    # stop nextpnr here with success; the check is all that was asked for
    sys.stdout.flush()
    os._exit(0)

# Pre-placement. The static placer spreads cells without regard to regions and then
# legalises each placement group by a random search that widens around its spread
# position. A group spread outside its stripe, or onto stripe tiles that already hold
# flip-flops of another clock or reset, searches up to the whole device and rips up
# cells without end. So the design is placed once without the floorplan, each unit's
# positions are mapped onto its region, every copy group is bound to a legal bel of its
# stripe next to its mapped position, and the real placement keeps these as fixed
# anchors while it places the rest and refines them afterwards within their own tiles.
# A first pass with the unit regions alone legalises far more slowly, because the
# placer spreads every cell over the whole device before it looks at the regions.
def bind_all(spots):
    if any(bel is None or ctx.getBoundBelCell(bel) is not None for cell, bel in spots):
        return False
    for cell, bel in spots:
        ctx.bindBel(bel, ctx.cells[cell], STRENGTH_WEAK)
    if all(ctx.isBelLocationValid(bel, False) for cell, bel in spots):
        return True
    for cell, bel in spots:
        ctx.unbindBel(bel)
    return False


def place_group(root, tile, stripe_tiles):
    x, y = tile
    group = groups[root]
    kind = netlist.cells[root][0]
    fixed_z = root.endswith("$DPRAM_COMB0") or any(dx for cell, dx, z in group) or \
        any(netlist.cells[cell][2].get("FCO") or netlist.cells[cell][2].get("FCI") for cell, dx, z in group)
    if any((x + dx, y) not in stripe_tiles for cell, dx, z in group):
        return False
    if fixed_z:
        return bind_all([(cell, bel_at.get((x + dx, y, z))) for cell, dx, z in group])
    # a lone LUT or flip-flop, or a LUT with its flip-flop: any logic cell of the tile,
    # from slice D down so that slices A to C stay free for distributed RAM
    base = 1 if kind == "TRELLIS_FF" else 0
    return any(bind_all([(cell, bel_at.get((x, y, lc * 4 + base + z))) for cell, dx, z in group])
               for lc in range(7, -1, -1))


def first_pass():
    fixed = set()
    for cell_name, cell in ctx.cells:
        if cell.bel is not None:
            fixed.add(cell_name)
    ctx.place()
    # the placer locks every cell when it is done, so all but the cells placed before it
    # are released again
    positions = {}
    for cell_name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        positions[cell_name] = (loc.x, loc.y)
        if cell_name not in fixed:
            ctx.unbindBel(cell.bel)
            cell.unsetAttr("BEL")
    return positions


def into_regions(positions):
    """Maps each unit's first-pass positions onto its region, by the linear map that takes the
    middle 90 % of the unit's spread in each axis onto the region's extent, so that the unit
    keeps its own arrangement."""
    spread = collections.defaultdict(lambda: ([], []))
    for cell, (region, copy) in placement.items():
        if cell in positions and regions[region]["tiles"]:
            spread[region][0].append(positions[cell][0])
            spread[region][1].append(positions[cell][1])
    maps = {}
    for name, (xs, ys) in spread.items():
        tiles = regions[name]["tiles"]
        axes = []
        for values, extent in ((sorted(xs), [x for x, y in tiles]), (sorted(ys), [y for x, y in tiles])):
            low, high = values[len(values) // 20], values[-1 - len(values) // 20]
            axes.append((low, max(high, low + 1), min(extent), max(extent)))
        maps[name] = axes
    mapped = {}
    for cell, (region, copy) in placement.items():
        if cell in positions and region in maps:
            point = []
            for value, (low, high, first, last) in zip(positions[cell], maps[region]):
                t = min(1.0, max(0.0, (value - low) / (high - low)))
                point.append(int(round(first + t * (last - first))))
            mapped[cell] = tuple(point)
    return mapped


def ring(x, y, d):
    if d == 0:
        yield x, y
        return
    for dx in range(-d, d + 1):
        rest = d - abs(dx)
        yield x + dx, y + rest
        if rest:
            yield x + dx, y - rest


# A copy fills the tiles it has opened before it opens another, up to the tiles that it
# needs at this packing, so that the tiles given over to the copies stay few and full.
# Spread thinly, copy flip-flops would leave no tile free of them, and the eight
# flip-flops of a tile share one clock and one LSR net, so a single flip-flop with
# another reset would find no legal bel in the whole region.
PACKING = 0.95
NEAR = 3
if os.environ.get("FLOORPLAN_FIRST_PLACEMENT"):
    # the first pass is the plain placement of the same seed, so a run without the
    # floorplan can stand in for it
    log(f"floorplan: first placement read from {os.environ['FLOORPLAN_FIRST_PLACEMENT']}")
    netlist_first, bels_first = copy_cells.Netlist.from_json(os.environ["FLOORPLAN_FIRST_PLACEMENT"])
    positions = into_regions({cell: tuple(int(v[1:]) for v in bel.split("/")[:2]) for cell, bel in bels_first.items()})
else:
    log("floorplan: first placement, without the floorplan")
    positions = into_regions(first_pass())
log("floorplan: first placement done, binding the copy groups to their stripes")
placed = failed = 0
for name, row in regions.items():
    for copy in range(3):
        stripe_tiles = set(row["stripes"][copy])
        roots = [root for root, group in groups.items() if placement.get(root) == (name, copy)]
        if not roots:
            continue
        home = (row["origin"], min(y for x, y in row["tiles"]))
        roots.sort(key=lambda root: (positions.get(root, home)[1], positions.get(root, home)[0], root))
        cells = [cell for root in roots for cell, dx, z in groups[root]]
        need = max(sum(1 for cell in cells if netlist.cells[cell][0] == "TRELLIS_COMB"),
                   sum(1 for cell in cells if netlist.cells[cell][0] == "TRELLIS_FF"))
        budget = math.ceil(need / (8 * PACKING))
        opened = set()
        for root in roots:
            x, y = positions.get(root, home)
            spot = next((tile for d in range(NEAR + 1) for tile in ring(x, y, d)
                         if tile in opened and place_group(root, tile, stripe_tiles)), None)
            if spot is None and len(opened) >= budget:
                spot = next((tile for tile in sorted(opened, key=lambda t: abs(t[0] - x) + abs(t[1] - y))
                             if place_group(root, tile, stripe_tiles)), None)
            if spot is None:
                spot = next((tile for d in range(width + height) for tile in ring(x, y, d)
                             if tile in stripe_tiles and tile not in opened and place_group(root, tile, stripe_tiles)),
                            None)
            if spot is None:
                failed += len(groups[root])
                if failed <= 10:
                    print(f"floorplan: no legal bel in its stripe for {root}", flush=True)
                continue
            opened.add(spot)
            placed += len(groups[root])
if failed:
    raise SystemExit(f"floorplan: {failed} copy cells found no legal bel in their stripes")
log(f"floorplan: {placed} cells of copy placement groups pre-placed in their stripes")

# nextpnr regions. The tiles that took copy groups are that copy's alone, and the single
# logic of the unit gets the rest of the region. In refinement the annealer moves the cell
# that a swap displaces without testing that cell's region, and a cell pushed out of a
# narrow stripe then draws random bels near it for ever; with tiles of their own the
# copies are never displaced by single logic, nor ripped up by its legalisation.
copy_tiles = collections.defaultdict(set)
for root, group in groups.items():
    region, copy = placement.get(root, (None, None))
    if copy is not None and region in regions:
        for cell, dx, z in group:
            loc = ctx.getBelLocation(ctx.cells[cell].bel)
            copy_tiles[(region, copy)].add((loc.x, loc.y))
for name, row in regions.items():
    taken = set().union(*(copy_tiles[(name, copy)] for copy in range(3)))
    row["copy_tiles"] = [sorted(copy_tiles[(name, copy)]) for copy in range(3)]
    single_tiles = [tile for tile in row["tiles"] if tile not in taken]
    free = sum(1 for tile in single_tiles for kind, bel in tile_bels[tile] if kind == "TRELLIS_COMB")
    need = sum(1 for cell, (region, copy) in placement.items()
               if region == name and copy is None and netlist.cells[cell][0] == "TRELLIS_COMB")
    if row["tiles"]:
        log(f"floorplan: {name}: copy tiles {len(taken)} of {len(row['tiles'])}, single logic {need} of {free} "
            f"LUTs left ({percent(need / free if free else math.inf).strip()})")
    if need > free:
        problems.append(f"{name}: single logic {need} for {free} LUTs outside the copy tiles")
    bels = [bel for tile in single_tiles for kind, bel in tile_bels[tile]] + [bel for x, y, bel in row["sites"]]
    if bels:
        # an empty rectangle, then the bels one by one
        ctx.createRectangularRegion(f"fp_{name}", 0, 0, -1, -1)
        for bel in bels:
            ctx.addBelToRegion(f"fp_{name}", bel)
    for copy in range(3):
        if copy_tiles[(name, copy)]:
            ctx.createRectangularRegion(f"fp_{name}_copy{copy}", 0, 0, -1, -1)
            for tile in copy_tiles[(name, copy)]:
                for kind, bel in tile_bels[tile]:
                    ctx.addBelToRegion(f"fp_{name}_copy{copy}", bel)
if problems:
    for p in problems:
        print(f"floorplan: STOP: {p}", flush=True)
    write_report(report + [f"floorplan: STOP: {p}" for p in problems])
    raise SystemExit("floorplan: the single logic does not fit beside the copy tiles, placement not started")

constrained = collections.Counter()
for cell, (region, copy) in placement.items():
    if netlist.cells[cell][0] not in LOGIC + EBR or not (regions[region]["tiles"] or regions[region]["sites"]):
        continue
    if copy is not None:
        ctx.constrainCellToRegion(cell, f"fp_{region}_copy{copy}")
        constrained["copy"] += 1
    else:
        ctx.constrainCellToRegion(cell, f"fp_{region}")
        constrained["single"] += 1
log(f"floorplan: {constrained['copy']} cells constrained to their copy tiles, "
    f"{constrained['single']} to the rest of their unit regions")
write_report(report)

write_regions()
