# nextpnr pre-place script: each triplicated copy's flip-flops and voters go to one of
# three column stripes inside its unit's area
import json
import os
import re

# unit areas in tiles: x0, y0, x1, y1
AREAS = {
    "tap[0].": (2, 2, 31, 24),
    "tap[1].": (2, 25, 31, 47),
    "tap[2].": (2, 48, 31, 70),
    "tap[3].": (2, 71, 31, 93),
    "tap[4].": (95, 2, 124, 24),
    "tap[5].": (95, 25, 124, 47),
    "tap[6].": (95, 48, 124, 70),
    "tap[7].": (95, 71, 124, 93),
    "lookup.": (32, 2, 94, 21),
    "registers.": (32, 22, 52, 45),
    "timebase.": (53, 22, 66, 33),
    "core_timebase.": (53, 34, 66, 45),
    "buffer.": (32, 46, 79, 93),
    "merge.": (67, 22, 94, 45),
    "egress[0].": (80, 46, 94, 69),
    "egress[1].": (80, 70, 94, 93),
}

COPY_NET = re.compile(r"\.r([012])(\[\d+\])?$")
VOTER_CELL = re.compile(r"\.v([012])\.bits\[\d+\]\.maj")


def stripes(area):
    x0, y0, x1, y1 = area
    width = (x1 - x0 + 1) // 3
    return [(x0 + c * width, y0, x0 + (c + 1) * width - 1 if c < 2 else x1, y1) for c in range(3)]


def copy_of(name, cell):
    m = VOTER_CELL.search(name)
    if m:
        return int(m.group(1))
    if cell.type == "TRELLIS_FF":
        for port_name, port in cell.ports:
            if port.type == PortType.PORT_OUT and port.net is not None:
                m = COPY_NET.search(port.net.name)
                if m:
                    return int(m.group(1))
    return None


regions = {}
for prefix, area in AREAS.items():
    regions[prefix] = stripes(area)
    for c, (x0, y0, x1, y1) in enumerate(regions[prefix]):
        ctx.createRectangularRegion(f"{prefix}copy{c}", x0, y0, x1, y1)

constrained = 0
for name, cell in ctx.cells:
    copy = copy_of(name, cell)
    if copy is None:
        continue
    for prefix in AREAS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, f"{prefix}copy{copy}")
            constrained += 1
            break
print(f"floorplan: {constrained} copy cells constrained")

out = os.environ.get("FLOORPLAN_REGIONS")
if out:
    with open(out, "w") as f:
        json.dump(regions, f)
