# nextpnr --pre-place script: flip-flops of small reset sets bound into tiles of their own
#
# nextpnr gives the eight flip-flops of a logic tile one clock and one LSR net, and its
# strict legaliser places a flip-flop without a LUT before it only after every LUT with
# its flip-flop, without ever moving those again. A flip-flop on a clock and reset pair
# that no paired flip-flop shares then needs a tile holding no other flip-flop, and at
# this fill the legaliser can search for one without end. These flip-flops are bound
# here, a set to a run of whole tiles near its unit, and the placer keeps them fixed.
import collections
import os

# unit centres in tiles; instance prefixes are matched first match first
CENTRES = [
    (("tap[0].",), (12, 16)),
    (("tap[1].",), (12, 37)),
    (("tap[2].",), (12, 59)),
    (("tap[3].",), (12, 80)),
    (("tap[4].",), (114, 16)),
    (("tap[5].",), (114, 37)),
    (("tap[6].",), (114, 59)),
    (("tap[7].",), (114, 80)),
    (("egress[0].", "tx_reset"), (102, 19)),
    (("egress[1].",), (102, 76)),
    (("lookup.", "sram_reset"), (62, 16)),
    (("registers.",), (63, 37)),
    (("",), (63, 53)),
]

PAIRED_LIMIT = int(os.environ.get("ANCHOR_PAIRED_LIMIT", "8"))


def net_name(cell, port):
    try:
        net = cell.ports[port].net
    except (IndexError, KeyError):
        return None
    return net.name if net is not None else None


def centre_of(name):
    for prefixes, centre in CENTRES:
        if name.startswith(prefixes):
            return centre
    raise SystemExit(f"anchor: no centre for {name}")


# flip-flops by clock, LSR net and reset mode; a flip-flop that the packer paired with
# its LUT takes its data on DI, a lone one on M
sets = collections.defaultdict(lambda: ([], []))
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    lsr = net_name(cell, "LSR")
    key = (net_name(cell, "CLK"), lsr, str(cell.params["SRMODE"]) if "SRMODE" in cell.params else "")
    lone = net_name(cell, "DI") is None
    sets[key][1 if lone else 0].append(name)

# logic tiles and their flip-flop bels, slice D first so that A to C stay free for
# distributed RAM
ff_bels = collections.defaultdict(dict)
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        ff_bels[(loc.x, loc.y)][loc.z] = bel
tiles = sorted(ff_bels)
used = set()


# every other tile in a checkerboard, because a block of whole tiles of these flip-flops
# left no room near them for the logic they feed (the register bus's statistics selects
# were the hottest tiles of the eleventh record's congestion map)
def free_tiles(centre):
    cx, cy = centre
    return sorted((tile for tile in tiles if tile not in used and (tile[0] + tile[1]) % 2 == 0),
                  key=lambda tile: (abs(tile[0] - cx) + abs(tile[1] - cy), tile))


def bind_tile(tile, members):
    """Binds up to eight flip-flops into one tile, two of the same clock enable per slice."""
    bels = [ff_bels[tile][z] for z in sorted(ff_bels[tile], reverse=True)]
    if len(bels) != 8 or any(ctx.getBoundBelCell(bel) is not None for bel in bels):
        return []
    by_enable = collections.defaultdict(list)
    for name in members:
        by_enable[net_name(ctx.cells[name], "CE")].append(name)
    pairs = []
    for enable, names in sorted(by_enable.items(), key=lambda item: str(item[0])):
        pairs += [names[i:i + 2] for i in range(0, len(names), 2)]
    placed = []
    for slot, pair in enumerate(pairs[:4]):
        for offset, name in enumerate(pair):
            bel = bels[2 * slot + offset]
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_STRONG)
            placed.append((name, bel))
    if all(ctx.isBelLocationValid(bel, False) for name, bel in placed):
        return [name for name, bel in placed]
    for name, bel in placed:
        ctx.unbindBel(bel)
    return []


anchored = 0
chosen = 0
for key, (paired, lone) in sorted(sets.items(), key=lambda item: str(item[0])):
    if key[1] is None or not lone or len(paired) >= PAIRED_LIMIT:
        continue
    chosen += 1
    waiting = sorted(lone)
    for tile in free_tiles(centre_of(waiting[0])):
        if not waiting:
            break
        done = bind_tile(tile, waiting[:8])
        if done:
            used.add(tile)
            waiting = [name for name in waiting if name not in done]
            anchored += len(done)
    if waiting:
        raise SystemExit(f"anchor: no tile left for {len(waiting)} flip-flops of {waiting[0]}")

print(f"anchor: {anchored} flip-flops of {chosen} reset sets bound in {len(used)} tiles", flush=True)
if chosen == 0:
    raise SystemExit("anchor: no reset set chosen, the netlist is not the expected one")
