# nextpnr --pre-place script: the shared buffer's data RAM bound by lane to block RAM rows 46 and 70
#
# The data RAM is 5,120 words deep, so every 18-bit lane is five blocks deep and its read
# data passes a five-way multiplexer. Left to the placer, the 80 blocks spread over all
# four block RAM rows, and the multiplexers and their select nets then cross the device
# (the worst congestion of the eleventh record). Each lane's five blocks are bound here to
# adjacent sites, lanes 0 to 7 in row 46 and lanes 8 to 15 in row 70.
import collections
import re

PREFIX = "buffer.data_ram.mem"
LANES, DEPTH = 16, 5
ROWS = (46, 70)


def net_name(cell, port):
    try:
        net = cell.ports[port].net
    except (IndexError, KeyError):
        return None
    return net.name if net is not None else None


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name or "")
    return int(match.group(1)) if match else -1


# a lane is the set of blocks that take the same write data
lanes = collections.defaultdict(list)
for name, cell in ctx.cells:
    if cell.type != "DP16KD" or not name.startswith(PREFIX):
        continue
    data = tuple(sorted(n for n in (net_name(cell, "DI%s%d" % (port, i)) for port in "AB" for i in range(18))
                        if n is not None))
    lanes[data].append(name)
sizes = sorted(len(blocks) for blocks in lanes.values())
if len(lanes) != LANES or sizes != [DEPTH] * LANES:
    raise SystemExit(f"data_lanes: expected {LANES} lanes of {DEPTH} blocks, found lanes of {sizes}")

# lanes in the order of their lowest write data bit, so that a codeword's lanes sit together
order = sorted(lanes, key=lambda data: min(bit_index(n) for n in data))

sites = collections.defaultdict(list)
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        if loc.y in ROWS:
            sites[loc.y].append((loc.x, loc.z, bel))
per_row = LANES // len(ROWS) * DEPTH
for row in ROWS:
    sites[row].sort()
    if len(sites[row]) < per_row:
        raise SystemExit(f"data_lanes: row {row} has {len(sites[row])} block RAM sites, {per_row} needed")

bound = 0
for lane, data in enumerate(order):
    row = ROWS[lane * len(ROWS) // LANES]
    first = (len(sites[row]) - per_row) // 2 + (lane % (LANES // len(ROWS))) * DEPTH
    for name, (x, z, bel) in zip(sorted(lanes[data]), sites[row][first:first + DEPTH]):
        if ctx.getBoundBelCell(bel) is not None:
            raise SystemExit(f"data_lanes: site X{x}/Y{row} is taken")
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_STRONG)
        if not ctx.isBelLocationValid(bel, False):
            raise SystemExit(f"data_lanes: {name} is not valid at X{x}/Y{row}")
        bound += 1

print(f"data_lanes: {bound} data RAM blocks bound in {LANES} lanes, rows {ROWS[0]} and {ROWS[1]}", flush=True)
