#!/usr/bin/env python3
"""Draws the detailed router's markers over a top's floorplan as a PNG.

usage: marker_map.py DRC_REPORT FLOORPLAN_TXT OUT.png [--scale PX_PER_UM]

DRC_REPORT is the router's -output_drc file, FLOORPLAN_TXT the top's reports/floorplan.txt (die
size and instance boxes). Each marker is a dot coloured by layer; a summary by type and layer is
printed. A report with no markers, or a line that does not parse, is an error.
"""
import re
import struct
import sys
import zlib
from collections import Counter

COLOURS = {"M1": (128, 128, 128), "M2": (0, 160, 255), "V2": (0, 90, 160), "M3": (255, 60, 60),
           "V3": (160, 30, 30), "M4": (60, 200, 60), "V4": (30, 120, 30), "M5": (255, 200, 0),
           "V5": (160, 120, 0), "M6": (220, 80, 255), "V6": (130, 40, 160), "M7": (255, 255, 255)}


def markers(path):
    found = []
    kind = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith(("srcs:", "comment:")):
            continue
        else:
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if not match or kind is None:
                raise SystemExit(f"{path}:{number}: unparsed line: {text}")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            found.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
    return found


def floorplan(path):
    die = None
    boxes = []
    for line in open(path):
        parts = line.split()
        if parts[:1] == ["die"]:
            die = (float(parts[1]), float(parts[3]))
        elif len(parts) == 5 and parts[0].startswith("u_"):
            boxes.append(tuple(float(v) for v in parts[1:]))
    if die is None:
        raise SystemExit(f"{path}: no die line")
    return die, boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    args = sys.argv[1:]
    scale = 4.0
    if "--scale" in args:
        at = args.index("--scale")
        scale = float(args[at + 1])
        del args[at:at + 2]
    if len(args) != 3:
        raise SystemExit(__doc__)
    report, plan, out = args
    found = markers(report)
    if not found:
        raise SystemExit(f"{report}: no markers")
    (die_w, die_h), boxes = floorplan(plan)
    width, height = int(die_w * scale) + 1, int(die_h * scale) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]

    def put(x, y, colour):
        col, row = int(x * scale), height - 1 - int(y * scale)
        if 0 <= col < width and 0 <= row < height:
            pixels[row][3 * col:3 * col + 3] = list(colour)

    for x0, y0, x1, y1 in [(0, 0, die_w, die_h)] + boxes:
        steps = int(max(x1 - x0, y1 - y0) * scale * 2) + 1
        for k in range(steps + 1):
            t = k / steps
            for x, y in ((x0 + t * (x1 - x0), y0), (x0 + t * (x1 - x0), y1), (x0, y0 + t * (y1 - y0)), (x1, y0 + t * (y1 - y0))):
                put(x, y, (90, 90, 90))
    for kind, layer, x, y in found:
        colour = COLOURS.get(layer, (255, 128, 0))
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(x + dx / scale, y + dy / scale, colour)
    write_png(out, width, height, pixels)
    print(f"{len(found)} markers from {report}")
    for (kind, layer), count in Counter((k, l) for k, l, _, _ in found).most_common(12):
        print(f"{count:7d}  {kind} on {layer}")
    bins = Counter(int(x // 25) * 25 for _, _, x, _ in found)
    print("by x (25 um bins): " + ", ".join(f"{x}: {bins[x]}" for x in sorted(bins)))
    rows = Counter("south band" if y < 25.4 else "north edge" if y > 91.4 else "middle" for _, _, _, y in found)
    print("by y: " + ", ".join(f"{k}: {v}" for k, v in rows.most_common()))


if __name__ == "__main__":
    main()
