#!/usr/bin/env python3
# ============================================================================
# congestion_split.py : global-route overflow of the top by place and net
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Places of the L, in um, first match wins
NOTCH_X = 90.234
NOTCH_Y = 94.23
CORNER_Y = 119.28
PLACES = (
    ("corner, third memory column (x 55 to 72)", lambda x, y: x < NOTCH_X and y < CORNER_Y and 55.0 <= x < 72.0),
    ("corner, other", lambda x, y: x < NOTCH_X and y < CORNER_Y),
    ("channel below lane 5 (y 119 to 131)", lambda x, y: x < NOTCH_X and y < 131.0),
    ("west leg", lambda x, y: x < NOTCH_X),
    ("inner channel of the south leg (y 82 to 94)", lambda x, y: y >= 82.0),
    ("south leg, other", lambda x, y: True),
)

CLASSES = (
    ("deskew memory pins", lambda pins: any(re.match(r"u_deskew\.g_slice\[\d\]\.u_slice\.u_ram_", i) for i, _ in pins)),
    ("lane buses", lambda pins: any(re.match(r"u_lane\d$", i) for i, _ in pins)),
    ("ODUCn receive ports", lambda pins: any(i == "PIN" and p.startswith("oduc_rx") for i, p in pins)),
    ("ODUCn transmit ports", lambda pins: any(i == "PIN" and p.startswith("oduc_tx") for i, p in pins)),
    ("deskew output ring", lambda pins: any(".g_entry[" in i for i, _ in pins)),
    ("other memory pins", lambda pins: any(i.startswith(("u_trace_ram", "u_gcc0")) for i, _ in pins)),
    ("deskew, other", lambda pins: any(i.startswith("u_deskew") for i, _ in pins)),
    ("other", lambda pins: True),
)


def read_net_pins(def_path):
    """Connections of every net in the NETS section, as (instance, pin)."""
    pins = {}
    in_nets = False
    name = None
    connections = []
    pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path, errors="replace") as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                connections = []
            for instance, pin in pattern.findall(stripped.split("+")[0] if "+" in stripped else stripped):
                connections.append((instance.replace("\\", ""), pin))
            if stripped.endswith(";") and name is not None:
                pins[name.replace("\\", "")] = connections
                name = None
    if not in_nets:
        raise SystemExit(f"{def_path}: no NETS section")
    return pins


def read_report(report_path):
    """Each overflowing gcell edge: (x, y, overflow, nets)."""
    entries = []
    nets = None
    overflow = None
    with open(report_path, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                nets, overflow = None, None
            elif line.startswith("srcs:"):
                nets = [word[4:].replace("\\", "") for word in line.split()[1:] if word.startswith("net:")]
            elif line.startswith("comment:"):
                match = re.search(r"congestion:(\d+)", line)
                if not match:
                    raise SystemExit(f"{report_path}: unparsed line: {line}")
                overflow = int(match.group(1))
            elif line.startswith("bbox"):
                match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not match or nets is None or overflow is None:
                    raise SystemExit(f"{report_path}: unparsed entry ending: {line}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                entries.append((x, y, overflow, nets))
    if not entries:
        raise SystemExit(f"{report_path}: no overflow entries")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="global route congestion report")
    parser.add_argument("def_file", help="DEF of the globally routed top")
    arguments = parser.parse_args()

    entries = read_report(arguments.report)
    net_pins = read_net_pins(arguments.def_file)

    by_place = defaultdict(float)
    by_class = defaultdict(lambda: defaultdict(float))
    unknown = 0
    for x, y, overflow, nets in entries:
        place = next(name for name, test in PLACES if test(x, y))
        by_place[place] += overflow
        for net in nets:
            pins = net_pins.get(net)
            if pins is None:
                unknown += 1
                pins = []
            net_class = next(name for name, test in CLASSES if test(pins))
            by_class[place][net_class] += overflow / len(nets)
    if unknown:
        print(f"warning: {unknown} net names of the report are not in the DEF", file=sys.stderr)

    total = sum(by_place.values())
    print(f"overflow {total} tracks on {len(entries)} gcell edges")
    for place, _ in PLACES:
        if by_place[place] == 0:
            continue
        print(f"{place:48s} {by_place[place]:7.0f}  {100 * by_place[place] / total:5.1f}%")
        for net_class, share in sorted(by_class[place].items(), key=lambda item: -item[1]):
            print(f"    {net_class:44s} {share:7.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
