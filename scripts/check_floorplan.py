#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed top and lane against floorplan targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MAX_CHANNEL_UM = 12.0
LANE_UTILIZATION_PCT = 58.0
LANE_UTILIZATION_TOLERANCE = 3.0
TOP_LAYER = {"top": "M7", "lane": "M6"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MEMORIES = {"fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x32"}
CHAIN_CLOCKS = {24: "core_clk", 25: "tx_clk", 26: "apb_clk"}
LANE_CHAIN_CLOCKS = {0: "core_clk", 1: "rx_clk", 2: "tx_clk"}
SPARE_PREFIX = "spare_"
LANE_SOUTH_PINS = r"(line_(rx|tx)_|rx_clk$|rx_rst_n$|tx_clk$|tx_srst_n$)"
LANE_PIN_LAYER = "M5"
LANE_BAND_FROM = 0.3
LANE_BAND_GAP_UM = 1.0
EDGE_SLACK_UM = 15.0


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    """Plain assignments of a make file, continuation lines joined."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef_sizes(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def read_def(path):
    """Die, components, pins and nets of a DEF file."""
    text = Path(path).read_text()
    design = {"units": 1000, "die": [], "components": {}, "pins": {}, "nets": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    unit = design["units"]
    match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if match:
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
        design["die"] = [(int(x) / unit, int(y) / unit) for x, y in points]
        if len(design["die"]) == 2:
            (x0, y0), (x1, y1) = design["die"]
            design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / unit,
                "y": int(y) / unit, "orient": orient}

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        pin = {"net": match.group(2).replace("\\", ""), "layer": None, "x": None, "y": None,
               "supply": bool(re.search(r"\+\s+USE\s+(POWER|GROUND)", entry))}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            px, py = int(place.group(1)), int(place.group(2))
            pin.update(layer=layer.group(1), x=(px + (x0 + x1) / 2) / unit, y=(py + (y0 + y1) / 2) / unit,
                       box=((px + x0) / unit, (py + y0) / unit, (px + x1) / unit, (py + y1) / unit))
        design["pins"][name] = pin

    design["blockages"] = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for match in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1) if section else ""):
        layer, x0, y0, x1, y1 = match.groups()
        design["blockages"].append((layer, tuple(int(value) / unit for value in (x0, y0, x1, y1))))

    design["supply_shapes"] = []
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)",
                             section.group(1) if section else ""):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0, half = int(x0), int(y0), int(width) / 2
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        design["supply_shapes"].append((layer, tuple(value / unit for value in box)))

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d|Pad)", entry))
        design["nets"][match.group(1).replace("\\", "")] = {
            "terms": [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in terms],
            "layers": layers}
    return design


# ============================================================================
# Geometry
# ============================================================================

def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def inside_polygon(x, y, polygon):
    inside = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def box_inside(box, polygon):
    x0, y0, x1, y1 = box
    shrink = 1e-3
    corners = [(x0 + shrink, y0 + shrink), (x1 - shrink, y0 + shrink),
               (x0 + shrink, y1 - shrink), (x1 - shrink, y1 - shrink),
               ((x0 + x1) / 2, (y0 + y1) / 2)]
    return all(inside_polygon(x, y, polygon) for x, y in corners)


def overlap(first, second, margin=0.0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin and
            first[1] < second[3] + margin and second[1] < first[3] + margin)


def notch_corner(die):
    """Inner vertex of the L: the one vertex that is not on the bounding box."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    for x, y in die:
        if min(xs) < x < max(xs) and min(ys) < y < max(ys):
            return x, y
    return None


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, message):
        (self.passes if ok else self.failures).append(f"{name}: {message}")


def lane_number(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


def check_outline_and_keepouts(report, design, sizes, settings):
    die = design["die"]
    report.check("outline", len(die) == 6 and notch_corner(die) is not None,
                 f"die polygon has {len(die)} vertices, L outline expected")
    halo = float(settings.get("MACRO_PLACE_HALO", "0 0").split()[0])
    blocks = {name: footprint(comp, sizes) for name, comp in design["components"].items()
              if comp["master"] == "ohp_lane" or comp["master"] in MEMORIES}
    outside = [name for name, comp in design["components"].items()
               if comp["master"] in sizes and not box_inside(footprint(comp, sizes), die)]
    report.check("keepout/die", not outside,
                 "every instance inside the L outline" if not outside
                 else f"{len(outside)} instances outside the outline, first {outside[:3]}")
    names = sorted(blocks)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(blocks[a], blocks[b])]
    report.check("keepout/blocks", not clashes,
                 "lanes and memories do not overlap" if not clashes else f"overlaps {clashes[:3]}")
    crowded = []
    for name, comp in design["components"].items():
        if comp["master"] in blocks or name in blocks or comp["master"] not in sizes:
            continue
        box = footprint(comp, sizes)
        for block_name, block in blocks.items():
            if overlap(box, block, halo - 1e-3):
                crowded.append((name, block_name))
                break
    lanes = [box for name, box in blocks.items() if design["components"][name]["master"] == "ohp_lane"]
    grid_over = [(layer, box) for layer, box in design["supply_shapes"]
                 if layer in ("M5", "M6") and any(overlap(box, lane, -1e-3) for lane in lanes)]
    report.check("keepout/grid", not grid_over,
                 "no top supply strap on M5 or M6 over a lane" if not grid_over
                 else f"{len(grid_over)} supply shapes on M5 or M6 over lanes, first {grid_over[0]}")
    report.check("keepout/halo", not crowded,
                 f"no cell within {halo} um of a lane or memory" if not crowded
                 else f"{len(crowded)} cells inside a halo, first {crowded[:3]}")


def check_orientation(report, design):
    lanes = {n: c for n, c in design["components"].items() if c["master"] == "ohp_lane"}
    report.check("lanes/count", len(lanes) == 8, f"{len(lanes)} ohp_lane instances")
    turned = [n for n, c in lanes.items() if c["orient"] != "N"]
    report.check("lanes/orientation", not turned,
                 "every lane R0" if not turned else f"lanes not R0: {sorted(turned)}")
    memories = {n: c for n, c in design["components"].items() if c["master"] in MEMORIES}
    rotated = [f"{n} ({c['orient']})" for n, c in memories.items() if c["orient"] not in ("N", "FN")]
    report.check("memories/orientation", not rotated,
                 "memories R0 or MY only" if not rotated else f"rotated memories: {rotated}")
    unfixed = [n for n, c in {**lanes, **memories}.items() if c["status"] not in ("FIXED", "FIRM")]
    report.check("memories/fixed", not unfixed,
                 "lanes and memories fixed" if not unfixed else f"not fixed: {unfixed[:4]}")


def check_deskew_pairs(report, design, sizes):
    pairs = {}
    for name, comp in design["components"].items():
        if comp["master"] != "fakeregfile_128x64":
            continue
        half = re.search(r"(low|high)", name)
        pairs.setdefault(lane_number(name), {})[half.group(1) if half else "?"] = comp
    faults = []
    for lane in range(8):
        pair = pairs.get(lane, {})
        low, high = pair.get("low"), pair.get("high")
        if low is None or high is None:
            faults.append(f"lane {lane}: pair incomplete")
            continue
        low_box, high_box = footprint(low, sizes), footprint(high, sizes)
        channel = high_box[0] - low_box[2]
        if low["orient"] != "FN" or high["orient"] != "N":
            faults.append(f"lane {lane}: low {low['orient']}, high {high['orient']}, FN and N expected")
        elif abs(low["y"] - high["y"]) > 1e-3 or not 0 < channel <= MAX_CHANNEL_UM:
            faults.append(f"lane {lane}: pin channel {channel:.2f} um")
    report.check("memories/deskew_pairs", not faults,
                 "16 deskew macros face each other in lane pairs" if not faults else "; ".join(faults))


def check_channels(report, design, sizes):
    """Gaps beside every lane, to the next lane, the outline or the corner."""
    die = design["die"]
    corner = notch_corner(die)
    if corner is None:
        report.check("channels", False, "no notch corner in the outline")
        return
    notch_x, notch_y = corner
    lanes = {lane_number(n): footprint(c, sizes) for n, c in design["components"].items()
             if c["master"] == "ohp_lane"}
    min_x = min(x for x, _ in die)
    min_y = min(y for _, y in die)
    max_x = max(x for x, _ in die)
    max_y = max(y for _, y in die)
    # The corner may reach above the notch, up to its highest memory
    memory_tops = [footprint(c, sizes)[3] for c in design["components"].values()
                   if c["master"] in MEMORIES and footprint(c, sizes)[0] < notch_x]
    corner_box = (min_x, min_y, notch_x, max([notch_y] + memory_tops))
    faults, widths = [], {}
    for lane, box in sorted(lanes.items()):
        x0, y0, x1, y1 = box
        south_leg = y1 <= notch_y
        obstacles = [b for k, b in lanes.items() if k != lane] + [corner_box]
        if south_leg:
            sides = {"south": y0 - min_y, "north": notch_y - y1}
            east = [b[0] - x1 for b in obstacles if b[0] >= x1 - 1e-6 and b[1] < y1 and b[3] > y0]
            west = [x0 - b[2] for b in obstacles if b[2] <= x0 + 1e-6 and b[1] < y1 and b[3] > y0]
            sides["east"] = min(east + [max_x - x1])
            sides["west"] = min(west) if west else x0 - min_x
        else:
            sides = {"west": x0 - min_x, "east": notch_x - x1}
            north = [b[1] - y1 for b in obstacles if b[1] >= y1 - 1e-6 and b[0] < x1 and b[2] > x0]
            south = [y0 - b[3] for b in obstacles if b[3] <= y0 + 1e-6 and b[0] < x1 and b[2] > x0]
            sides["north"] = min(north + [max_y - y1])
            sides["south"] = min(south) if south else y0 - min_y
        widths[lane] = sides
        for side, width in sides.items():
            if width > MAX_CHANNEL_UM + 1e-6 or width < 0:
                faults.append(f"lane {lane} {side} {width:.2f} um")
    summary = ", ".join(f"lane {k} " + " ".join(f"{s[0]}{w:.2f}" for s, w in sorted(v.items()))
                        for k, v in sorted(widths.items()))
    report.check("channels", not faults and len(lanes) == 8,
                 summary if not faults else "wider than 12 um or overlapping: " + "; ".join(faults))


def check_pins(report, design, sizes):
    die = design["die"]
    corner = notch_corner(die)
    notch_x, notch_y = corner if corner else (None, None)
    lanes = {lane_number(n): footprint(c, sizes) for n, c in design["components"].items()
             if c["master"] == "ohp_lane"}
    tolerance = 0.5

    def side(pin):
        x, y = pin["x"], pin["y"]
        if x is None:
            return "unplaced"
        if abs(y) < tolerance:
            return "south"
        if abs(x) < tolerance:
            return "west"
        if notch_y is not None and abs(y - notch_y) < tolerance and x >= notch_x - tolerance:
            return "notch_south"
        if notch_x is not None and abs(x - notch_x) < tolerance and y >= notch_y - tolerance:
            return "notch_west"
        return "other"

    faults = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        where = side(pin)
        match = re.match(r"(?:line_(?:rx|tx)(\d)_|rx_clk(\d)$|rx_rst_n(\d)$)", name)
        if match:
            lane = int(next(group for group in match.groups() if group is not None))
            x0, y0, x1, y1 = lanes.get(lane, (0, 0, 0, 0))
            if lane < 5:
                ok = where == "south" and x0 - EDGE_SLACK_UM <= pin["x"] <= x1 + EDGE_SLACK_UM
            else:
                ok = where == "west" and y0 - EDGE_SLACK_UM <= pin["y"] <= y1 + EDGE_SLACK_UM
            if not ok:
                faults.append(f"{name} on {where}, beside lane {lane} expected")
            continue
        match = re.match(r"oduc_tx_data\[(\d+)\]", name)
        if match:
            lane = int(match.group(1)) // 128
            x0, y0, x1, y1 = lanes.get(lane, (0, 0, 0, 0))
            if lane < 5:
                ok = where == "notch_south" and x0 - EDGE_SLACK_UM <= pin["x"] <= x1 + EDGE_SLACK_UM
            else:
                ok = where == "notch_west" and y0 - EDGE_SLACK_UM <= pin["y"] <= y1 + EDGE_SLACK_UM
            if not ok:
                faults.append(f"{name} on {where}, across from lane {lane} expected")
            continue
        if name.startswith("oduc_") and where not in ("notch_south", "notch_west"):
            faults.append(f"{name} on {where}, a notch edge expected")
        elif name == "core_clk" and not (where.startswith("notch") and corner and
                                         abs(pin["x"] - notch_x) + abs(pin["y"] - notch_y) < EDGE_SLACK_UM):
            faults.append(f"core_clk on {where}, at the inner corner expected")
        elif name == "tx_clk" and not (where in ("south", "west") and pin["x"] + pin["y"] < EDGE_SLACK_UM):
            faults.append(f"tx_clk on {where}, at the southwest corner expected")
        elif (name.startswith("apb_") or name == "irq") and where != "west":
            faults.append(f"{name} on {where}, the west edge expected")
        elif where in ("unplaced", "other"):
            faults.append(f"{name} is {where}")
    report.check("pins", not faults and design["pins"],
                 f"{len(design['pins'])} pins on their edges" if not faults
                 else f"{len(faults)} pins off their side, first: " + "; ".join(faults[:4]))

    # Signal pins of one layer must not overlap
    by_layer, clashes = {}, []
    for name, pin in design["pins"].items():
        if not pin["supply"] and pin.get("box"):
            by_layer.setdefault(pin["layer"], []).append((pin["box"], name))
    for boxes in by_layer.values():
        active = []
        for box, name in sorted(boxes):
            active = [(other, other_name) for other, other_name in active if other[2] > box[0]]
            clashes += [(other_name, name) for other, other_name in active if overlap(other, box)]
            active.append((box, name))
    report.check("pins/overlap", not clashes,
                 "no two signal pins overlap on one layer" if not clashes
                 else f"{len(clashes)} overlapping pin pairs, first {clashes[0][0]} and {clashes[0][1]}")


def clock_tracer(design, directions):
    """Function giving the clock port behind a clock pin, through gates and buffers."""
    driver_of, port_of, net_of = {}, {}, {}
    for net_name, net in design["nets"].items():
        for term_inst, term_pin in net["terms"]:
            net_of[(term_inst, term_pin)] = net_name
            if term_inst == "PIN":
                port_of[net_name] = term_pin
            else:
                master = design["components"].get(term_inst, {}).get("master")
                if directions.get(master, {}).get(term_pin) == "OUTPUT":
                    driver_of[net_name] = term_inst

    def trace(inst, pin_name):
        for _ in range(32):
            net_name = net_of.get((inst, pin_name))
            if net_name is None:
                return None
            if net_name in port_of:
                return port_of[net_name]
            inst = driver_of.get(net_name)
            if inst is None:
                return None
            master = design["components"][inst]["master"]
            pin_name = "CLK" if master.startswith("ICG") else next(
                (p for p, d in directions.get(master, {}).items() if d == "INPUT"), None)
        return None
    return trace


def is_repeater(master):
    return bool(re.match(r"(BUF|INV|HB)", master or ""))


def chain_walker(design, directions):
    """Chain follower, load finder and net of each pin for one level."""
    net_of, loads_of = {}, {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            net_of[(inst, pin)] = net_name
            master = design["components"].get(inst, {}).get("master")
            if inst == "PIN" or directions.get(master, {}).get(pin) != "OUTPUT":
                loads_of.setdefault(net_name, []).append((inst, pin))

    def output_net(inst):
        master = design["components"][inst]["master"]
        pins = [p for p, d in directions.get(master, {}).items() if d == "OUTPUT"]
        return net_of.get((inst, pins[0])) if pins else None

    def reached(net_name, wanted):
        """Loads reached from a net, through repair buffers and inverters."""
        found, queue, seen = [], [net_name], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst != "PIN" and is_repeater(design["components"].get(inst, {}).get("master")):
                    queue.append(output_net(inst))
                elif wanted(inst, pin):
                    found.append((inst, pin))
        return found

    def walk(chain, scan_flops):
        """Flops of one chain in order, and whether it reaches its scan_out."""
        net_name = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, seen = [], set()
        while net_name is not None:
            if reached(net_name, lambda inst, pin: inst == "PIN" and pin == f"scan_out[{chain}]"):
                return flops, True
            following = reached(net_name, lambda inst, pin: pin == "SI" and inst in scan_flops)
            if not following or following[0][0] in seen:
                break
            inst = following[0][0]
            seen.add(inst)
            flops.append(inst)
            net_name = net_of.get((inst, "QN"))
        return flops, False

    return walk, reached, net_of


def judge_chains(design, directions, chain_clocks):
    """Faults and flop counts of the chains of one level."""
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    walk, _, _ = chain_walker(design, directions)
    trace_clock = clock_tracer(design, directions)
    chained, faults, counts = set(), [], {}
    for chain, clock in chain_clocks.items():
        flops, ended = walk(chain, scan_flops)
        if not flops or not ended:
            faults.append(f"chain {chain} does not run from scan_in to scan_out")
            continue
        if "stage1" in flops[-1]:
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        foreign = [f for f in flops if trace_clock(f, "CLK") != clock]
        if foreign:
            faults.append(f"chain {chain} holds {len(foreign)} flops not on {clock}, first {foreign[0]}")
        chained.update(flops)
        counts[chain] = len(flops)
    # Spare flops stay off the chains until an ECO takes them
    spares = {n for n in scan_flops if n.startswith(SPARE_PREFIX)}
    if spares & chained:
        faults.append(f"{len(spares & chained)} spare flops on a chain, first {sorted(spares & chained)[0]}")
    loose = sorted(scan_flops - chained - spares)
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    return faults, counts


def check_scan(report, design, directions):
    faults, counts = judge_chains(design, directions, CHAIN_CLOCKS)
    _, reached, net_of = chain_walker(design, directions)
    for lane in range(8):
        for index in range(3):
            chain = 3 * lane + index
            scan_in = reached(net_of.get(("PIN", f"scan_in[{chain}]")),
                              lambda inst, pin: (inst, pin) == (f"u_lane{lane}", f"scan_in[{index}]"))
            scan_out = reached(net_of.get((f"u_lane{lane}", f"scan_out[{index}]")),
                               lambda inst, pin: (inst, pin) == ("PIN", f"scan_out[{chain}]"))
            if not scan_in or not scan_out:
                faults.append(f"lane {lane} chain {index} does not pass through as chain {chain}")
    report.check("scan", not faults,
                 "chains " + ", ".join(f"{c}: {n} flops" for c, n in counts.items()) + ", lane chains pass through"
                 if not faults else "; ".join(faults[:4]))


def wires_above(design, top_layer):
    limit = LAYER_ORDER.index(top_layer)
    return sorted({layer for net in design["nets"].values() for layer in net["layers"]
                   if LAYER_ORDER.index(layer) > limit} |
                  {pin["layer"] for pin in design["pins"].values()
                   if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit})


def check_layers(report, design, settings):
    top_layer = settings.get("MAX_ROUTING_LAYER")
    report.check("layers/top", top_layer == TOP_LAYER["top"],
                 f"top routes up to {top_layer}, {TOP_LAYER['top']} required")
    high = wires_above(design, TOP_LAYER["top"])
    report.check("layers/wires", not high, "no signal wire or pin above M7" if not high
                 else f"wires or pins on {high}")


# ============================================================================
# Lane checks
# ============================================================================

def check_lane_utilization(report, lane_design, sizes):
    die = lane_design["die"]
    if not die:
        report.check("lane/utilization", False, "lane DEF has no die area")
        return
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    area = (max(xs) - min(xs)) * (max(ys) - min(ys))
    # Fill and decoupling cells of a finished lane do not count
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                for c in lane_design["components"].values()
                if c["master"] in sizes and not re.match(r"(FILLER|DECAP)", c["master"]))
    missing = {c["master"] for c in lane_design["components"].values() if c["master"] not in sizes}
    utilization = 100.0 * cells / area
    ok = not missing and abs(utilization - LANE_UTILIZATION_PCT) <= LANE_UTILIZATION_TOLERANCE
    report.check("lane/utilization", ok,
                 f"{utilization:.1f}% of the lane outline, {LANE_UTILIZATION_PCT:.0f} +/- "
                 f"{LANE_UTILIZATION_TOLERANCE:.0f}% required" + (f"; no size for {sorted(missing)[:3]}" if missing else ""))


def check_lane_pins(report, lane_design):
    """Line side on the south edge, system side on the north edge, all on M5."""
    ys = [y for _, y in lane_design["die"]] or [0.0]
    south, north = min(ys), max(ys)
    tolerance = 0.5
    faults = []
    signal_pins = {name: pin for name, pin in lane_design["pins"].items() if not pin["supply"]}
    for name, pin in sorted(signal_pins.items()):
        expected = "south" if re.match(LANE_SOUTH_PINS, name) else "north"
        if pin["y"] is None:
            faults.append(f"{name} is unplaced")
            continue
        edge = ("south" if abs(pin["y"] - south) < tolerance else
                "north" if abs(pin["y"] - north) < tolerance else "inside")
        if edge != expected:
            faults.append(f"{name} on {edge}, {expected} expected")
        elif pin["layer"] != LANE_PIN_LAYER:
            faults.append(f"{name} on {pin['layer']}, {LANE_PIN_LAYER} expected")
    report.check("lane/pins", signal_pins and not faults,
                 f"{len(signal_pins)} pins on M5, line side south, system side north" if signal_pins and not faults
                 else "no signal pins" if not signal_pins
                 else f"{len(faults)} pins off their side or layer, first: " + "; ".join(faults[:4]))


def check_lane_layers(report, lane_design, lane_settings):
    lane_layer = lane_settings.get("MAX_ROUTING_LAYER")
    report.check("lane/layers", lane_layer == TOP_LAYER["lane"],
                 f"lane routes up to {lane_layer}, {TOP_LAYER['lane']} required")
    high = wires_above(lane_design, TOP_LAYER["lane"])
    report.check("lane/wires", not high, "no lane wire or pin above M6" if not high
                 else f"lane wires or pins on {high}")


def check_lane_scan(report, lane_design, directions):
    """One chain per clock domain. Chains are stitched after global placement,
    so a DEF from an earlier stage has none and fails this item."""
    scan_flops = {n for n, c in lane_design["components"].items() if c["master"].startswith("SDF")}
    walk, _, _ = chain_walker(lane_design, directions)
    stitched = any(walk(chain, scan_flops)[0] for chain in LANE_CHAIN_CLOCKS)
    if not stitched:
        report.check("lane/scan", False, "no chain stitched in this DEF; chains exist from global placement on")
        return
    faults, counts = judge_chains(lane_design, directions, LANE_CHAIN_CLOCKS)
    report.check("lane/scan", not faults,
                 "chains " + ", ".join(f"{c} ({LANE_CHAIN_CLOCKS[c]}): {n} flops" for c, n in counts.items())
                 if not faults else "; ".join(faults[:4]))


def check_lane_band(report, lane_design):
    """M6 over the north 70% of the lane left to the top: blockages and supply
    straps cover the band across the whole width."""
    xs = [x for x, _ in lane_design["die"]] or [0.0]
    ys = [y for _, y in lane_design["die"]] or [0.0]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    band_from = bottom + LANE_BAND_FROM * (top - bottom)
    covers = [(box[1], box[3]) for layer, box in lane_design["blockages"]
              if layer == "M6" and box[0] <= left + LANE_BAND_GAP_UM and box[2] >= right - LANE_BAND_GAP_UM]
    covers += [(box[1], box[3]) for layer, box in lane_design["supply_shapes"] if layer == "M6"]
    gaps, reach = [], band_from
    for low, high in sorted(covers):
        if high <= reach:
            continue
        if low - reach > LANE_BAND_GAP_UM:
            gaps.append((reach, low))
        reach = max(reach, high)
    if top - reach > LANE_BAND_GAP_UM:
        gaps.append((reach, top))
    report.check("lane/m6_band", not gaps,
                 f"M6 blocked from y {band_from:.2f} um to the north edge" if not gaps
                 else f"{len(gaps)} open M6 stretches in the band, first y {gaps[0][0]:.2f} to {gaps[0][1]:.2f} um")


# ============================================================================
# Main
# ============================================================================

def main(arguments=None):
    parser = argparse.ArgumentParser(description="Hold the placed top and lane to their floorplan and scan targets.")
    parser.add_argument("top_def", nargs="?", help="placed top DEF; the lane alone is checked without it")
    parser.add_argument("--config", help="flow settings of the top")
    parser.add_argument("--lane-def", required=True, help="placed lane DEF")
    parser.add_argument("--lane-config", required=True, help="flow settings of the lane")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("-v", "--verbose", action="store_true")
    options = parser.parse_args(arguments)
    if options.top_def and not options.config:
        parser.error("a top DEF needs --config")

    inputs = [options.lane_def, options.lane_config, *options.lef]
    if options.top_def:
        inputs += [options.top_def, options.config]
    absent = [path for path in inputs if not Path(path).is_file()]
    if absent:
        for path in absent:
            print(f"FAIL  input: {path} not found")
        return 1

    sizes, directions = read_lef_sizes(options.lef)
    lane_design = read_def(options.lane_def)
    lane_settings = read_settings(options.lane_config)
    report = Report()

    if options.top_def:
        design = read_def(options.top_def)
        settings = read_settings(options.config)
        missing = sorted({c["master"] for c in design["components"].values()
                          if c["master"] == "ohp_lane" or c["master"] in MEMORIES} - set(sizes))
        if missing:
            report.check("lef", False, f"no LEF size for {missing}")
        else:
            check_outline_and_keepouts(report, design, sizes, settings)
            check_orientation(report, design)
            check_deskew_pairs(report, design, sizes)
            check_channels(report, design, sizes)
            check_pins(report, design, sizes)
        check_scan(report, design, directions)
        check_layers(report, design, settings)

    check_lane_utilization(report, lane_design, sizes)
    check_lane_pins(report, lane_design)
    check_lane_layers(report, lane_design, lane_settings)
    check_lane_scan(report, lane_design, directions)
    check_lane_band(report, lane_design)

    if options.verbose or report.failures:
        for line in report.passes:
            print(f"pass  {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    print(f"check_floorplan: {len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
