# nextpnr --pre-place script: each unit's logic held inside a bounding box near its pins
import collections
import os

# Boxes overlap their neighbours, so that the placer keeps its freedom inside a unit and
# only the spread of a unit across the device is cut. Rectangles are (first column, first
# row, last column, last row) in tiles; instance prefixes are matched first match first.
BOXES = [
    ("tap0", ("tap[0].", "edge_tap0_"), (2, 2, 36, 30)),
    ("tap1", ("tap[1].", "edge_tap1_"), (2, 20, 36, 54)),
    ("tap2", ("tap[2].", "edge_tap2_"), (2, 42, 36, 76)),
    ("tap3", ("tap[3].", "edge_tap3_"), (2, 66, 36, 93)),
    ("tap4", ("tap[4].", "edge_tap4_"), (90, 2, 124, 30)),
    ("tap5", ("tap[5].", "edge_tap5_"), (90, 20, 124, 54)),
    ("tap6", ("tap[6].", "edge_tap6_"), (90, 42, 124, 76)),
    ("tap7", ("tap[7].", "edge_tap7_"), (90, 66, 124, 93)),
    ("monitor", ("egress[0].", "edge_egress0_"), (80, 2, 124, 36)),
    ("capture", ("egress[1].", "edge_egress1_"), (80, 60, 124, 93)),
    ("lookup", ("lookup.", "lookup_reset", "edge_lookup_"), (24, 2, 100, 30)),
    ("merge", ("merge.", "merge_reset.", "edge_merge_"), (36, 30, 90, 76)),
    ("buffer", ("buffer.", "buffer_reset.", "edge_buffer_"), (20, 26, 106, 93)),
    ("registers", ("registers.", "registers_reset.", "edge_registers_"), (20, 14, 106, 60)),
    ("timebase", ("core_timebase", "edge_timebase_"), (36, 30, 90, 76)),
]

# the architecture's logic bar, applied to each box alone
LOGIC_FILL = float(os.environ.get("BOUNDS_LOGIC_FILL", "0.75"))
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

capacity = collections.Counter()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind != "TRELLIS_COMB":
        continue
    loc = ctx.getBelLocation(bel)
    for name, prefixes, (x0, y0, x1, y1) in BOXES:
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[name] += 1

unit_of = {}
demand = collections.Counter()
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    for name, prefixes, box in BOXES:
        if cell_name.startswith(prefixes):
            unit_of[cell_name] = name
            if cell.type == "TRELLIS_COMB":
                demand[name] += 1
            break

problems = []
print(f"bounds: {'unit':10} {'box':>20} {'logic':>15} {'fill':>7}", flush=True)
for name, prefixes, box in BOXES:
    fill = demand[name] / capacity[name] if capacity[name] else 1.0
    print(f"bounds: {name:10} {str(box):>20} {demand[name]:6}/{capacity[name]:<8} {100 * fill:5.1f} %", flush=True)
    if fill > LOGIC_FILL:
        problems.append(f"{name}: logic {demand[name]} of {capacity[name]} is over the {100 * LOGIC_FILL:.0f} % bar")
free = 0
for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB" and cell_name not in unit_of:
        free += 1
print(f"bounds: {len(unit_of)} logic cells held in boxes, {free} LUT cells free", flush=True)
if problems:
    for problem in problems:
        print(f"bounds: STOP: {problem}", flush=True)
    raise SystemExit(f"bounds: {len(problems)} boxes over the bar, placement not started")

for name, prefixes, (x0, y0, x1, y1) in BOXES:
    ctx.createRectangularRegion(f"box_{name}", x0, y0, x1, y1)
for cell_name, name in unit_of.items():
    ctx.constrainCellToRegion(cell_name, f"box_{name}")
