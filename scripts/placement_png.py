#!/usr/bin/env python3
# ============================================================================
# placement_png.py  Draw a nextpnr placement as a small PNG
# ============================================================================
"""Read the JSON that nextpnr-ecp5 writes with --write and draw one square
per tile, coloured by what is placed there.

usage: placement_png.py ROUTED_JSON OUTPUT_PNG [--scale N]

Logic tiles are shaded by the number of used slices (0 to 4): green for
cells whose source is a covariance lane, teal for all other logic. EBR
tiles are blue, multiplier tiles red, I/O and I/O logic yellow, and PLL,
clock buffer and edge clock cells magenta. Empty tiles are dark grey.
"""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

BEL = re.compile(r"X(\d+)/Y(\d+)/([\w.]+)")

BACKGROUND = (32, 32, 36)
COLOURS = {
    "ebr": (70, 120, 255),
    "dsp": (235, 60, 50),
    "io": (240, 210, 40),
    "clock": (230, 70, 230),
}
LANE_LOGIC = (60, 220, 90)
OTHER_LOGIC = (60, 190, 200)
LAYERS = ["logic", "io", "ebr", "dsp", "clock"]


def classify(cell_type):
    if cell_type in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF",
                     "TRELLIS_RAMW"):
        return "logic"
    if cell_type == "DP16KD":
        return "ebr"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "dsp"
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "DQSBUFM"):
        return "io"
    if cell_type in ("EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF",
                     "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "DCSC"):
        return "clock"
    return None


def is_lane(cell):
    text = cell.get("attributes", {}).get("src", "") + " " + cell.get("name", "")
    return "cov_lane" in text or "covariance" in text


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + \
            struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(bytes(raw), 9)) +
                     chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed_json")
    parser.add_argument("output_png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.routed_json).read_text())
        modules = design["modules"]
        top = next(m for m in modules.values()
                   if m.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"placement_png: cannot read {args.routed_json}: {error}",
              file=sys.stderr)
        return 1

    tiles = {}
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        found = BEL.fullmatch(bel)
        layer = classify(cell["type"])
        if not found or layer is None:
            continue
        placed += 1
        x, y = int(found.group(1)), int(found.group(2))
        tile = tiles.setdefault((x, y), {"logic": set(), "lane": 0,
                                         "other": 0, "kinds": set()})
        if layer == "logic":
            tile["logic"].add(found.group(3)[:6])
            cell["name"] = name
            if is_lane(cell):
                tile["lane"] += 1
            else:
                tile["other"] += 1
        else:
            tile["kinds"].add(layer)
    if placed == 0:
        print(f"placement_png: no placed cells in {args.routed_json}",
              file=sys.stderr)
        return 1

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(BACKGROUND * (width * height))

    for (x, y), tile in tiles.items():
        colour = None
        for kind in reversed(LAYERS[1:]):
            if kind in tile["kinds"]:
                colour = COLOURS[kind]
                break
        if colour is None:
            base = LANE_LOGIC if tile["lane"] >= tile["other"] else OTHER_LOGIC
            level = 0.35 + 0.65 * min(len(tile["logic"]), 4) / 4.0
            colour = tuple(int(c * level) for c in base)
        for row in range(y * scale, y * scale + scale - 1):
            start = (row * width + x * scale) * 3
            pixels[start:start + (scale - 1) * 3] = bytes(colour) * (scale - 1)

    write_png(Path(args.output_png), width, height, pixels)
    print(f"placement_png: {placed} cells in {len(tiles)} tiles, "
          f"{width}x{height} pixels to {args.output_png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
