#!/usr/bin/env python3
"""Draws the placed design as a small PNG: one pixel block per tile, coloured by unit."""
import json
import struct
import sys
import zlib

UNIT_COLOURS = [
    ("tap[", (52, 120, 246)), ("lookup", (230, 159, 0)), ("buffer", (0, 158, 115)),
    ("merge", (213, 94, 0)), ("egress", (204, 121, 167)), ("registers", (86, 180, 233)),
    ("timebase", (240, 228, 66)),
]
COPY_SHADE = {".r0": 1.0, ".r1": 0.7, ".r2": 0.45}


def colour(cell):
    name = cell["name"]
    if cell["type"] in ("DP16KD", "PDPW16KD"):
        base = (120, 120, 120)
    else:
        base = (60, 60, 60)
    for prefix, c in UNIT_COLOURS:
        if name.startswith(prefix) or ("." + prefix) in name:
            base = c
            break
    for net in cell.get("outputs", []):
        for suffix, shade in COPY_SHADE.items():
            if suffix + "[" in net or net.endswith(suffix):
                return tuple(int(v * shade) for v in base)
    return base


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    dump = json.load(open(sys.argv[1]))
    scale = 4
    w, h = dump["width"], dump["height"]
    tiles = {}
    for cell in dump["cells"]:
        tiles.setdefault((cell["x"], cell["y"]), []).append(colour(cell))
    pixels = [[(255, 255, 255)] * (w * scale) for _ in range(h * scale)]
    for (x, y), colours in tiles.items():
        for i in range(scale * scale):
            c = colours[i % len(colours)]
            pixels[y * scale + i // scale][x * scale + i % scale] = c
    write_png(sys.argv[2], w * scale, h * scale, pixels)


if __name__ == "__main__":
    main()
