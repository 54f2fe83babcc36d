#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells and area per unit from a kept hierarchy
# ============================================================================

import re
import sys


def read_modules(path):
    modules = {}
    for block in re.split(r"\n=== ", "\n" + open(path).read()):
        header = re.match(r"(\S+) ===", block)
        if not header:
            continue
        own = re.search(r"\n\s+(\d+)\s+([\d.]+) cells", block)
        children = re.findall(r"\n\s+(\d+)\s+-\s+(\S+)(?=\n)", block)
        children = [(int(count), name) for count, name in children
                    if name not in ("ports", "port", "submodules")]
        modules[header.group(1)] = (int(own.group(1)) if own else 0,
                                    float(own.group(2)) if own else 0.0,
                                    children)
    return modules


def total(modules, name):
    cells, area, children = modules[name]
    for count, child in children:
        child_cells, child_area = total(modules, child)
        cells += count * child_cells
        area += count * child_area
    return cells, area


def main():
    report, top = sys.argv[1], sys.argv[2]
    modules = read_modules(report)
    cells, area, children = modules[top]
    print(f"{'unit':40s} {'cells':>8s} {'area um2':>10s}")
    print(f"{top + ' (own)':40s} {cells:8d} {area:10.1f}")
    for count, child in children:
        child_cells, child_area = total(modules, child)
        print(f"{child:40s} {count * child_cells:8d} {count * child_area:10.1f}")
    cells, area = total(modules, top)
    print(f"{'total':40s} {cells:8d} {area:10.1f}")


if __name__ == "__main__":
    main()
