#!/usr/bin/env python3
# ============================================================================
# obstruction_coverage.py : lane LEF obstruction coverage per layer
# ============================================================================

import argparse
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Plan of the lane abstract: least and greatest coverage in percent
PLAN = {
    "M1": (100.0, 100.0),
    "M2": (100.0, 100.0),
    "M3": (100.0, 100.0),
    "M4": (100.0, 100.0),
    "M5": (98.0, 99.9),
    "M6": (25.0, 30.0),
    "M7": (0.0, 0.0),
}
BAND_SHARE = 0.30


def read_lef(path, macro):
    """Outline, obstruction and signal pin rectangles of one macro."""
    size = None
    obstructions = {}
    pins = {}
    section = None
    pin_use = "SIGNAL"
    layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = "pin"
                pin_use = "SIGNAL"
            elif words[0] == "USE" and section == "pin":
                pin_use = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in re.findall(r"-?\d+\.?\d*", line)[:4])
                if section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                elif section == "pin" and pin_use not in ("POWER", "GROUND"):
                    pins.setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    if size is None:
        sys.exit(f"obstruction_coverage: no macro {macro} in {path}")
    return size, obstructions, pins


def covered(boxes, left, bottom, right, top):
    """Area of the union of the boxes inside a window, by compressed grid."""
    clipped = []
    for x0, y0, x1, y1 in boxes:
        x0, x1 = max(x0, left), min(x1, right)
        y0, y1 = max(y0, bottom), min(y1, top)
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    if not clipped:
        return 0.0
    xs = np.unique([edge for box in clipped for edge in (box[0], box[2])])
    ys = np.unique([edge for box in clipped for edge in (box[1], box[3])])
    grid = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in clipped:
        grid[np.searchsorted(xs, x0):np.searchsorted(xs, x1), np.searchsorted(ys, y0):np.searchsorted(ys, y1)] = True
    widths = np.diff(xs)[:, None]
    heights = np.diff(ys)[None, :]
    return float((grid * widths * heights).sum())


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description="Obstruction coverage per layer of a lane LEF")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="ohp_lane")
    parser.add_argument("--plan", action="store_true", help="fail unless the LEF follows the lane abstract plan")
    options = parser.parse_args()

    (width, height), obstructions, pins = read_lef(options.lef, options.macro)
    area = width * height
    band_top = BAND_SHARE * height
    failures = []

    print(f"{'layer':6} {'rects':>6} {'cover_%':>8} {'south_%':>8} {'north_%':>8} {'pins':>5}")
    for layer in LAYERS:
        boxes = obstructions.get(layer, [])
        share = 100.0 * covered(boxes, 0, 0, width, height) / area
        south = 100.0 * covered(boxes, 0, 0, width, band_top) / (width * band_top)
        north = 100.0 * covered(boxes, 0, band_top, width, height) / (width * (height - band_top))
        layer_pins = pins.get(layer, [])
        print(f"{layer:6} {len(boxes):6d} {share:8.2f} {south:8.2f} {north:8.2f} {len(layer_pins):5d}")
        if not options.plan:
            continue
        least, most = PLAN[layer]
        if not least <= round(share, 2) <= most:
            failures.append(f"{layer} coverage {share:.2f}% outside {least} to {most}%")
        if layer == "M6" and north > 0.0:
            failures.append(f"M6 obstructed over {north:.2f}% of the north band")
        blocked = [pin for pin in layer_pins if any(overlaps(pin, box) for box in boxes)]
        if blocked:
            failures.append(f"{len(blocked)} {layer} pins under an obstruction, first at {blocked[0]}")

    if options.plan:
        off_plan = sorted(set(pins) - {"M5"})
        if off_plan:
            failures.append(f"signal pins on {', '.join(off_plan)}, not M5 alone")
        for failure in failures:
            print(f"FAIL {failure}")
        print("PASS lane abstract plan" if not failures else f"obstruction_coverage: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
