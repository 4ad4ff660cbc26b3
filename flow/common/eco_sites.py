#!/usr/bin/env python3
"""Places for a functional ECO's new cells where no other net's wire lies
over them on the pin layers.

The routed start has wires over most free sites. A new cell put under one
shuts in its pins, so the net of that wire has to be routed again, and so
do its neighbours once the router clears the violations. This takes the
ECO's DEF after the new cells were first legalized (fill taken out), and
for each new cell, in name order, picks the free place within the radius
around it over which the fewest other nets have shapes on the given layers
(the nets that the ECO routes again anyway do not count), and the nearest of
those, among the places where the half-perimeter wire of the cell's nets
grows by no more than a bound. A clock net over a place counts before all
others: a new cell under a clock wire has that wire routed again, which
changes the tree's delays (two leaf nets of clk_core were so rerouted when
clock nets counted like any other, and clk_core's insertion rose by 6 ps). Places taken by one new cell are not given to
another. The bound keeps the timing of the first places, where a new cell
that drives a register stands at it, so that the old logic in front keeps
its short wire: without it, one such cell moved 8.5 um from the INVxp33 that
drives it, and the path lost 61 ps of setup; with the radius cut to 2 um
instead, 84 nets lay over the new cells and the routing did not close. It writes one
line a cell: name, x, y and the orientation of the row, as the database
names it.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_wires  # noqa: E402

BUCKET = 2000
COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
# Row orientations of the DEF as the database names them
ODB_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ROW = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0")


def lef_sizes(paths, units):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cells", required=True, help="file of the new cells' names")
    parser.add_argument("--touched", required=True, help="file of the nets that the ECO routes again")
    parser.add_argument("--radius", type=float, default=6.0, help="um around the first place, Manhattan")
    parser.add_argument("--max-wire", type=float, default=2.0,
                        help="um of half-perimeter wire that a move may add to the cell's nets")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, marks = hold_wires.read_sections(args.def_in)
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit(f"{args.def_in}: no UNITS line")
    sizes = lef_sizes(args.lefs, units)
    new = set(open(args.cells).read().split())
    touched = set(open(args.touched).read().split())

    rows = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            x, y, orient, count, step = match.groups()
            rows[int(y)] = (int(x), int(x) + int(count) * int(step), orient, int(step))
    if not rows:
        sys.exit(f"{args.def_in}: no rows")
    steps = {row[3] for row in rows.values()}
    heights = sorted(set(b - a for a, b in zip(sorted(rows), sorted(rows)[1:])))
    if len(steps) != 1 or not heights:
        sys.exit("rows of more than one site")
    step, height = steps.pop(), heights[0]

    # Occupied spans of each row, from every placed component but the new cells
    occupied = collections.defaultdict(list)
    places = {}
    centres = {}
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if in_components else None
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x, y = int(x), int(y)
        centres[name] = (x + width // 2, y + tall // 2)
        if name in new:
            places[name] = (master, x, y)
            continue
        for row_y in rows:
            if row_y < y + tall and y < row_y + height:
                occupied[row_y].append((x, x + width))
    if set(places) != new:
        sys.exit("new cells not placed in the DEF: " + " ".join(sorted(new - set(places))[:10]))

    # The new cells' nets, by the cells on them
    cell_nets = collections.defaultdict(list)
    for name, text in hold_wires.net_entries(lines, marks["NETS"], marks["END NETS"]):
        members = [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", hold_wires.routing_of(text)[0])
                   if cell != "PIN"]
        for cell in set(members) & new:
            cell_nets[cell].append(members)

    def wire(cell, centre):
        total = 0
        for members in cell_nets[cell]:
            xs = [centre[0] if member == cell else centres[member][0] for member in members]
            ys = [centre[1] if member == cell else centres[member][1] for member in members]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    # Other nets' shapes on the pin layers
    widths = hold_wires.layer_widths(args.tech_lef)
    grid = collections.defaultdict(list)
    clocks = set()
    for name, text in hold_wires.net_entries(lines, marks["NETS"], marks["END NETS"]):
        if name in touched:
            continue
        header, routing = hold_wires.routing_of(text)
        if re.search(r"\+ USE CLOCK\b", header):
            clocks.add(name)
        if not routing:
            continue
        for shape in hold_wires.held_shapes(routing, widths):
            match = re.match(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", shape) \
                or re.match(r"\+ ROUTED (\S+) 0 \( (-?\d+) (-?\d+) \)", shape)
            if match.group(1) not in args.layers:
                continue
            numbers = [int(n) for n in match.groups()[1:]]
            x1, y1, x2, y2 = numbers if len(numbers) == 4 else (numbers[0], numbers[1], numbers[0], numbers[1])
            for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
                for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                    grid[(bx, by)].append((x1, y1, x2, y2, name))

    def nets_over(x1, y1, x2, y2):
        found = set()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for a1, b1, a2, b2, name in grid.get((bx, by), ()):
                    if a1 <= x2 and x1 <= a2 and b1 <= y2 and y1 <= b2:
                        found.add(name)
        return found

    def free(row_y, x1, x2):
        return all(x2 <= a or b <= x1 for a, b in occupied[row_y])

    radius = round(args.radius * units)
    max_wire = round(args.max_wire * units)
    out, total, clear = [], set(), 0
    if not clocks:
        sys.exit(f"{args.def_in}: no net with USE CLOCK")
    for name in sorted(new):
        master, x, y = places[name]
        width = sizes[master][0]
        start_wire = wire(name, centres[name])
        best = None
        for row_y, (row_x1, row_x2, orient, _) in rows.items():
            reach = radius - abs(row_y - y)
            if reach < 0:
                continue
            first = max(row_x1, row_x1 + (x - reach - row_x1 + step - 1) // step * step)
            for cx in range(first, min(row_x2 - width, x + reach) + 1, step):
                if not free(row_y, cx, cx + width):
                    continue
                added = wire(name, (cx + width // 2, row_y + height // 2)) - start_wire
                if added > max_wire:
                    continue
                # the same test by which hold_wires.py frees the nets over a new cell
                over = nets_over(cx, row_y, cx + width, row_y + height)
                key = (len(over & clocks), len(over), max(added, 0), abs(cx - x) + abs(row_y - y), row_y, cx)
                if best is None or key < best[0]:
                    best = (key, cx, row_y, orient, over)
        if best is None:
            sys.exit(f"no free place within {args.radius} um of {name}")
        _, cx, row_y, orient, over = best
        occupied[row_y].append((cx, cx + width))
        centres[name] = (cx + width // 2, row_y + height // 2)
        total |= over
        clear += not over
        out.append(f"{name} {cx} {row_y} {ODB_ORIENT[orient]}")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{len(new)} new cells placed, {clear} with no other net over them on {' '.join(args.layers)}; "
          f"{len(total)} nets over the others, {len(total & clocks)} of them clock nets")


if __name__ == "__main__":
    main()
