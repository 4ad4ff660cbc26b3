#!/usr/bin/env python3
"""Hold a placed lane or top to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# Targets of the specification (Floorplan and sizes, Scan)
UTILIZATION_TARGET = 66.0
UTILIZATION_TOLERANCE = 2.0
SCAN_CHAINS = 8
CHAIN_SPREAD = 0.10
MAX_LANE_CHANNEL = 10.0
TOP_ASPECT = 1.5
ROUTING_LAYERS = {"lane": ("M2", "M6"), "top": ("M2", "M7")}
PIN_SIDES = {
    "lane": [
        ("south", r"clk_core|rst_core_n|src_.*|dst_.*|res_.*"),
        ("west", r"clk_ring|rst_ring_n|ring_in_.*|scan_in.*|scan_en|scan_mode"),
        ("east", r"ring_out_.*|scan_out.*"),
    ],
    "top": [
        ("south", r"clk_core|clk_fab|rst_core_n|rst_fab_n|cmd_.*|cpl_.*|m_axi_.*"),
        ("west", r"clk_ring|rst_ring_n|ring_.*|scan_.*"),
    ],
}
# Free room that a macro's pin edge must face, in um
MIN_PIN_CHANNEL = 8.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.misses = []
        self.known = []
        self.notes = []
        self.checked_keys = set()
        self.missed_keys = set()

    def check(self, key, ok, text):
        key = f"{self.level}_{key}"
        self.checked_keys.add(key)
        if ok:
            self.notes.append(text)
            return
        self.missed_keys.add(key)
        reason = next((self.pending[pattern] for pattern in self.pending
                       if fnmatch.fnmatchcase(key, pattern)), None)
        if reason is None:
            self.misses.append(f"{text} [{key}]")
        else:
            self.known.append(f"{text} [{key}: {reason}]")

    def finish(self):
        # A pending row that names checks of this script, none of which
        # misses, must go. Rows of the other checks are left alone.
        for pattern in self.pending:
            if any(fnmatch.fnmatchcase(key, pattern) for key in self.checked_keys) and \
                    not any(fnmatch.fnmatchcase(key, pattern) for key in self.missed_keys):
                self.misses.append(f"pending row {pattern} matches no miss")
        for line in self.notes:
            print("ok    " + line)
        for line in self.known:
            print("KNOWN " + line)
        for line in self.misses:
            print("MISS  " + line)
        if self.known:
            count = len(self.known)
            print(f"{count} known {'miss' if count == 1 else 'misses'}, listed in the pending file")
        print(f"{len(self.notes)} passed, {len(self.misses)} failed")
        return 1 if self.misses else 0


def read_pending(path):
    """Rows of the pending list whose key has no colon: the project's own checks."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_config(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif pin is not None and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    macros[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(nx), int(ny),
                               int(sx) / units, int(sy) / units))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "placed": False, "origin": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = True
                entry["status"] = word
                entry["origin"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = entry

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        entry = {"layer": None, "location": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][unescape(words[1])] = entry

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            connections.append((unescape(match.group(1)), unescape(match.group(2))))
        design["nets"][unescape(words[1])] = connections
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["layers"].add(match.group(1))
    return design


def macro_box(component, lef):
    width, height = lef["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def pin_edge(lef, orient):
    """Edge that holds the signal pins, after the placed orientation."""
    width, height = lef["size"]
    counts = defaultdict(int)
    for pin in lef["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            if x1 <= 0.001:
                counts["west"] += 1
            if x2 >= width - 0.001:
                counts["east"] += 1
            if y1 <= 0.001:
                counts["south"] += 1
            if y2 >= height - 0.001:
                counts["north"] += 1
    edge = max(counts, key=counts.get) if counts else "none"
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient in ("FN", "S"):
        edge = flip_x.get(edge, edge)
    if orient in ("FS", "S"):
        edge = flip_y.get(edge, edge)
    return edge


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def free_room(box, edge, obstacles, core):
    """Distance from a macro edge to the next macro or the core edge it faces."""
    x1, y1, x2, y2 = box
    if edge == "east":
        room = core[2] - x2
        for other in obstacles:
            if other[0] >= x2 - 0.001 and other[1] < y2 and other[3] > y1:
                room = min(room, other[0] - x2)
    elif edge == "west":
        room = x1 - core[0]
        for other in obstacles:
            if other[2] <= x1 + 0.001 and other[1] < y2 and other[3] > y1:
                room = min(room, x1 - other[2])
    elif edge == "north":
        room = core[3] - y2
        for other in obstacles:
            if other[1] >= y2 - 0.001 and other[0] < x2 and other[2] > x1:
                room = min(room, other[1] - y2)
    else:
        room = y1 - core[1]
        for other in obstacles:
            if other[3] <= y1 + 0.001 and other[0] < x2 and other[2] > x1:
                room = min(room, y1 - other[3])
    return room


def trace_chains(design, lefs, count):
    """Follow each chain from its scan input, through buffers, to its scan output."""
    driven = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            driven[(inst, pin)] = net
            loads[net].append((inst, pin))
    masters = {name: component["master"] for name, component in design["components"].items()}

    def next_element(net, start, finish):
        """Breadth-first through buffers and inverter pairs to the next scan element."""
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop(0)
            if ("PIN", finish) in loads[current]:
                return ("end", None, 0)
            passes = []
            for inst, pin in loads[current]:
                master = masters.get(inst, "")
                if pin == "SI" and master.startswith("SDF"):
                    return ("flop", driven.get((inst, "QN")), 1)
                if pin == "D" and re.match(r"DLLx|DHLx", master):
                    return ("latch", driven.get((inst, "Q")), 0)
                if pin == start and lefs.get(master, {}).get("class", "").startswith("BLOCK"):
                    return ("block", driven.get((inst, finish)), 0)
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    passes.append(driven.get((inst, "Y")))
            for following in passes:
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append(following)
        return ("lost", None, 0)

    chains = []
    for chain in range(count):
        start = f"scan_in[{chain}]"
        finish = f"scan_out[{chain}]"
        net = driven.get(("PIN", start))
        flops = 0
        reached = False
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            kind, net, counted = next_element(net, start, finish)
            flops += counted
            if kind == "end":
                reached = True
                break
        chains.append((flops, reached))
    return chains


def check_common(level, design, config, lefs, report):
    # Routing layers
    low, high = ROUTING_LAYERS[level]
    report.check("routing_layers", config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high,
                 f"routing layers {config.get('MIN_ROUTING_LAYER')}-{config.get('MAX_ROUTING_LAYER')}"
                 f" (want {low}-{high})")
    top_index = LAYER_ORDER.index(high)
    above = sorted(layer for layer in design["layers"]
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index)
    report.check("wires_above_top", not above, f"signal wires above {high}: {', '.join(above) or 'none'}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    high_pins = sorted(layer for layer in pin_layers
                       if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index)
    report.check("pins_above_top", not high_pins, f"pins above {high}: {', '.join(high_pins) or 'none'}")

    # Pin sides
    x1, y1, x2, y2 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or pin["location"] is None:
            continue
        x, y = pin["location"]
        distance = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        side = min(distance, key=distance.get)
        base = re.sub(r"\[\d+\]$", "", name)
        for want, pattern in PIN_SIDES[level]:
            if re.fullmatch(pattern, base):
                if side != want:
                    wrong.append(f"{name} on {side}, want {want}")
                break
        else:
            wrong.append(f"{name} has no side in the specification")
    report.check("pin_sides", not wrong, f"pin sides of {len(design['pins'])} pins" +
                 ("" if not wrong else ": " + "; ".join(wrong[:8])))

    # Macros: inside the core, off each other, pin edge facing free room
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items()
              if lefs.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {name: macro_box(component, lefs[component["master"]]) for name, component in macros.items()}
    die = design["die"]
    outside = [n for n, b in boxes.items()
               if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    report.check("macros_inside", not outside, f"{len(macros)} macros inside the die" +
                 ("" if not outside else ": outside " + ", ".join(outside[:4])))
    names = sorted(boxes)
    clashes = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("macros_apart", not clashes, "macros apart" + ("" if not clashes else ": " + ", ".join(clashes[:4])))
    blocked = []
    for name, component in macros.items():
        lef = lefs[component["master"]]
        if lef["class"].startswith("BLOCK") and not name.startswith("u_lane"):
            edge = pin_edge(lef, component["orient"])
            room = free_room(boxes[name], edge, [b for n, b in boxes.items() if n != name], core)
            if room < MIN_PIN_CHANNEL:
                blocked.append(f"{name} pins {edge} face {room:.1f} um")
    report.check("macro_pin_edges", not blocked, f"macro pin edges face at least {MIN_PIN_CHANNEL} um" +
                 ("" if not blocked else ": " + "; ".join(blocked[:6])))

    # Keep-outs: no row and no cell within them
    keep_x = float(config.get("MACRO_KEEPOUT_X", "0"))
    keep_y = float(config.get("MACRO_KEEPOUT_Y", "0"))
    zones = [(b[0] - keep_x + 0.001, b[1] - keep_y + 0.001, b[2] + keep_x - 0.001, b[3] + keep_y - 0.001)
             for b in boxes.values()]
    bad_rows = 0
    for x, y, nx, ny, sx, sy in design["rows"]:
        row = (x, y, x + nx * sx, y + 0.27)
        if any(overlaps(row, zone) for zone in zones):
            bad_rows += 1
    report.check("keepouts", keep_x > 0 and keep_y > 0 and bad_rows == 0,
                 f"keep-outs {keep_x} x {keep_y} um hold no row ({bad_rows} rows inside)")

    # Scan chains
    chains = trace_chains(design, lefs, int(config.get("SCAN_CHAINS", "0")))
    lengths = [flops for flops, _ in chains]
    complete = all(reached for _, reached in chains)
    report.check("scan_chains", len(chains) == SCAN_CHAINS and complete,
                 f"{len(chains)} scan chains traced from scan_in to scan_out "
                 f"({sum(1 for _, r in chains if r)} complete, want {SCAN_CHAINS})")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("chain_lengths", spread <= CHAIN_SPREAD,
                     f"chain lengths {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")
    else:
        report.check("chain_lengths", False, "scan chains hold no flops")
    return macros, boxes, core


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + r[3] * 0.27 for r in rows))


def check_lane(design, config, lefs, macros, boxes, core, report):
    # Utilization: cells and taps over the rows, which the keep-outs have cut
    cell_area = 0.0
    unplaced = 0
    for component in design["components"].values():
        lef = lefs.get(component["master"])
        if lef is None or lef["class"].startswith("BLOCK"):
            continue
        if lef["class"].startswith("CORE SPACER") or component["master"].startswith("DECAP") \
                or component["master"].startswith("FILLER"):
            continue
        if not component["placed"]:
            unplaced += 1
        cell_area += lef["size"][0] * lef["size"][1]
    row_area = sum(nx * sx * 0.27 for _, _, nx, _, sx, _ in design["rows"])
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    report.check("placed", unplaced == 0, f"every cell placed ({unplaced} not)")
    report.check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% ({cell_area:.0f} of {row_area:.0f} um2),"
                 f" want {UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}")

    # Columns: macros sharing an x span, stacked, keep-outs included
    keep_y = float(config.get("MACRO_KEEPOUT_Y", "0"))
    columns = defaultdict(list)
    for name, box in boxes.items():
        columns[round(box[0], 1)].append(name)
    height = core[3] - core[1]
    for x, members in sorted(columns.items()):
        low = min(boxes[n][1] for n in members)
        high = max(boxes[n][3] for n in members)
        stack = sum(boxes[n][3] - boxes[n][1] for n in members)
        ends = (low > core[1] + 0.5) + (high < core[3] - 0.5)
        total = stack + ends * keep_y
        report.check("column_height", total <= height + 0.05,
                     f"column at x {x}: {len(members)} macros, {total:.1f} of {height:.1f} um")

    # Roles: the west pair is head over links per half, the east pair history
    def role(name, master):
        if master == "fakeram_256x64":
            match = re.search(r"head(\d)|link_h(\d)", name)
            return ("west", int(next(g for g in match.groups() if g is not None))) if match else None
        if master == "fakeram7_128x64":
            match = re.search(r"history_h(\d)", name)
            return ("east", int(match.group(1))) if match else None
        return ("south", 0)

    grouped = defaultdict(set)
    for name, component in macros.items():
        found = role(name, component["master"])
        if found is None:
            report.check("macro_roles", False, f"macro {name} has no role in the floorplan")
            continue
        if found[0] != "south":
            grouped[found].add(round(boxes[name][0], 1))
    keys = [("west", 0), ("west", 1), ("east", 0), ("east", 1)]
    for key in keys:
        report.check("pair_columns", len(grouped.get(key, ())) == 1,
                     f"{key[0]} pair half {key[1]} stands in one column")
    if all(len(grouped.get(k, ())) == 1 for k in keys):
        west = [next(iter(grouped[("west", h)])) for h in (0, 1)]
        east = [next(iter(grouped[("east", h)])) for h in (0, 1)]
        report.check("column_order", west[0] < west[1] < east[0] < east[1], "columns in order west to east by pair and half")
        facing = True
        for name, component in macros.items():
            found = role(name, component["master"])
            if found and found[0] in ("west", "east"):
                want = "east" if found[1] == 0 else "west"
                if pin_edge(lefs[component["master"]], component["orient"]) != want:
                    facing = False
        report.check("pair_facing", facing, "each pair faces its channel")
    south = [n for n, c in macros.items() if c["master"] in ("fakeram_256x128", "fakeram7_256x32")]
    report.check("south_tables", len(south) == 3 and min(boxes[n][1] for n in south) <= core[1] + 0.5 and
                 all(boxes[n][0] > (core[0] + core[2]) / 2 for n in south),
                 "encode, decode and histogram on the south edge under the east pair")


def check_top(design, config, lefs, macros, boxes, core, report):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    report.check("outline", abs(aspect - TOP_ASPECT) <= 0.015, f"outline {x2 - x1:.1f} x {y2 - y1:.1f} um, aspect {aspect:.3f}")
    lanes = sorted((boxes[n][0], n) for n in macros if re.match(r"u_lane\d", n))
    report.check("lanes_placed", len(lanes) == 4, f"{len(lanes)} lanes placed")
    if len(lanes) == 4:
        tops = [boxes[n][3] for _, n in lanes]
        report.check("lanes_row", max(tops) - min(tops) < 0.5 and core[3] - max(tops) < 2.0, "lanes in a row along the north edge")
        gaps = [boxes[lanes[i + 1][1]][0] - boxes[lanes[i][1]][2] for i in range(3)]
        report.check("lane_channels", max(gaps) <= MAX_LANE_CHANNEL,
                     "channels between lanes " + ", ".join(f"{g:.2f}" for g in gaps) + " um")
        staging = [n for n, c in macros.items() if c["master"] == "fakeram7_256x256"]
        under = 0
        for _, lane in lanes:
            box = boxes[lane]
            if any(boxes[s][3] <= box[1] + 0.05 and boxes[s][0] >= box[0] - 0.05 and boxes[s][2] <= box[2] + 0.05
                   for s in staging):
                under += 1
        report.check("staging_under_lanes", under == 4, f"a staging macro under each lane ({under} of 4)")

    # SRAMs side by side keep both keep-outs between them, because abutting
    # obstructions break metal spacing on M1 to M4
    keep_x = float(config.get("MACRO_KEEPOUT_X", "0"))
    srams = sorted(n for n, c in macros.items() if c["master"].startswith("fakeram"))
    close = []
    for i, a in enumerate(srams):
        for b in srams[i + 1:]:
            ba, bb = boxes[a], boxes[b]
            if min(ba[3], bb[3]) - max(ba[1], bb[1]) <= 0:
                continue
            gap = max(bb[0] - ba[2], ba[0] - bb[2])
            if 0 <= gap < 2 * keep_x - 0.001:
                close.append(f"{a} and {b} {gap:.3f} um")
    report.check("sram_gaps", not close, f"SRAMs side by side at least {2 * keep_x} um apart" +
                 ("" if not close else ": " + "; ".join(close[:4])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a lane abstract")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          os.pardir, "signoff", "pending"),
                        help="open items; rows whose key has no colon name this script's misses")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    paths += [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.startswith("fakeram")]
    paths += args.lef
    missing = [p for p in paths + [args.def_file, args.config] if not os.path.exists(p)]
    if missing:
        print("MISS  inputs not found: " + ", ".join(missing))
        return 1

    report = Report(args.level, read_pending(args.pending))
    lefs = read_lefs(paths)
    config = read_config(args.config)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in lefs})
    report.check("lef_views", not unknown,
                 "every master has a LEF view" + ("" if not unknown else ": " + ", ".join(unknown[:5])))
    macros, boxes, core = check_common(args.level, design, config, lefs, report)
    if args.level == "lane":
        check_lane(design, config, lefs, macros, boxes, core, report)
    else:
        check_top(design, config, lefs, macros, boxes, core, report)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
