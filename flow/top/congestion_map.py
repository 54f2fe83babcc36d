#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : PNG of global route overflow over the outline
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

BLOCKS = ("ohp_lane", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x32")


# ============================================================================
# Readers
# ============================================================================

def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro in BLOCKS:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def outline_and_blocks(def_path, sizes):
    text = Path(def_path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    points = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    blocks = []
    pattern = r"-\s+\S+\s+(" + "|".join(BLOCKS) + r")\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for master, x, y in re.findall(pattern, text):
        width, height = sizes[master]
        blocks.append((int(x) / unit, int(y) / unit, int(x) / unit + width, int(y) / unit + height))
    return points, blocks


def overflow_boxes(report_path):
    text = Path(report_path).read_text()
    pattern = r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    return [(int(c), float(x0), float(y0), float(x1), float(y1)) for c, x0, y0, x1, y1 in re.findall(pattern, text)]


# ============================================================================
# Drawing
# ============================================================================

def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Draw global route overflow over the outline and blocks.")
    parser.add_argument("def_file")
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the lane and the memories")
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args(arguments)

    sizes = block_sizes(options.lef)
    missing = [name for name in BLOCKS if name not in sizes]
    if missing:
        print(f"congestion_map: no LEF size for {missing}")
        return 1
    points, blocks = outline_and_blocks(options.def_file, sizes)
    boxes = overflow_boxes(options.report)

    die_width = max(x for x, _ in points)
    die_height = max(y for _, y in points)
    scale = (options.width - 20) / die_width
    height = int(die_height * scale) + 20
    image = np.zeros((height, options.width, 3), dtype=np.uint8)

    def pixels(x0, y0, x1, y1):
        return (height - 10 - int(y1 * scale), height - 10 - int(y0 * scale) + 1,
                10 + int(x0 * scale), 10 + int(x1 * scale) + 1)

    # Core in dark grey, cut to the L by the notch
    top, bottom, left, right = pixels(0, 0, die_width, die_height)
    image[top:bottom, left:right] = (40, 40, 40)
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    notch = [(x, y) for x, y in points if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    if notch:
        top, bottom, left, right = pixels(notch[0][0], notch[0][1], die_width, die_height)
        image[top:bottom, left + 1:right] = 0

    # Lanes and memories in blue outlines
    for x0, y0, x1, y1 in blocks:
        top, bottom, left, right = pixels(x0, y0, x1, y1)
        image[top:bottom, left:right] = (20, 30, 70)
        image[top, left:right] = image[bottom - 1, left:right] = (90, 120, 220)
        image[top:bottom, left] = image[top:bottom, right - 1] = (90, 120, 220)

    # Overflow per pixel, yellow to red as it grows
    heat = np.zeros((height, options.width))
    for congestion, x0, y0, x1, y1 in boxes:
        top, bottom, left, right = pixels(x0, y0, x1, y1)
        heat[top:bottom, left:right] += congestion
    if heat.max() > 0:
        level = np.clip(heat / np.percentile(heat[heat > 0], 95), 0, 1)
        shown = heat > 0
        image[shown] = np.stack([np.full(level.shape, 255), 230 * (1 - level), np.zeros(level.shape)], axis=-1)[shown]

    write_png(options.png, image)
    print(f"congestion_map: {len(boxes)} overflowing gcell edges, total overflow {sum(b[0] for b in boxes)}, "
          f"{options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
