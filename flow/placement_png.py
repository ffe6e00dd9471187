#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, one colour per top-level instance."""
import argparse
import collections
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.routed_json))
    module = next(iter(design["modules"].values()))
    tiles = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            continue
        instance = name.lstrip("\\$").split(".")[0] if "." in name else "top"
        tiles[(int(match.group(1)), int(match.group(2)))][instance] += 1
    if not tiles:
        sys.exit("no placed cells found")

    instances = collections.Counter()
    for counter in tiles.values():
        instances.update(counter)
    colour = {name: PALETTE[i % len(PALETTE)] for i, (name, _) in enumerate(instances.most_common())}
    width = (max(x for x, _ in tiles) + 2) * args.scale
    height = (max(y for _, y in tiles) + 2) * args.scale
    pixels = bytearray([24, 24, 24] * width * height)
    for (x, y), counter in tiles.items():
        rgb = colour[counter.most_common(1)[0][0]]
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                offset = ((y * args.scale + dy) * width + x * args.scale + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(args.png, width, height, pixels)
    for name, count in instances.most_common():
        print(f"{name:<32} {count:>7} cells  rgb{colour[name]}")


if __name__ == "__main__":
    main()
