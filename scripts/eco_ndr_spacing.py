#!/usr/bin/env python3
"""Hold an ECO's rerouted nets to the clock tree's non-default spacing.

The clock tree's nets carry a non-default rule of double spacing. The
sign-off command holds them to the layer's own spacing only, so a rerouted
net may run beside a clock wire at the layer's spacing and still pass it;
its coupling then slows the clock (eco1-top-04: 9 fF more on the clk_core
root, 7 ps more insertion to three lanes). This check compares the ECO's
final DEF with its start DEF: a net whose routing differs is a rerouted net,
and each of its wires and patches must keep the rule's spacing from every
wire of a net with a non-default rule on the same layer, where that wire is
not tapered (a tapered wire keeps the layer's own rule). Vias are not
counted. A net with a rule that is itself rerouted is judged as a rerouted
net, against the others. The distance is the Euclidean distance between the
shapes' rectangles.
"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
import hold_wires  # noqa: E402
import target_checks  # noqa: E402

BUCKET = 2000
RECT = re.compile(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def routed_nets(path):
    """name -> (header, routing) of every regular net, and the DEF's lines"""
    lines, marks = hold_wires.read_sections(path)
    nets = {}
    for name, text in hold_wires.net_entries(lines, marks["NETS"], marks["END NETS"]):
        nets[name] = hold_wires.routing_of(text)
    return nets, lines


def rectangles(routing, widths, tapered_too):
    """(layer, x1, y1, x2, y2) of each wire and patch; tapered statements only if asked"""
    shapes = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        if words[1:2] == ["TAPER"] and not tapered_too:
            continue
        for shape in hold_wires.held_shapes(statement, widths):
            match = RECT.match(shape)
            if match:
                shapes.append((match.group(1),) + tuple(int(n) for n in match.groups()[1:]))
    return shapes


def distance(a, b):
    dx = max(0, b[1] - a[3], a[1] - b[3])
    dy = max(0, b[2] - a[4], a[2] - b[4])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--eco-def", required=True, help="the ECO's final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--key", default="top_eco_ndr_spacing")
    target_checks.add_pending_option(parser)
    args = parser.parse_args()
    report = target_checks.Report(args.pending)

    widths = hold_wires.layer_widths(args.tech_lef)
    start, _ = routed_nets(args.start_def)
    eco, lines = routed_nets(args.eco_def)
    rules = hold_wires.nondefault_rules(lines)
    if not rules:
        report.check(args.key, False, f"{args.eco_def} defines no non-default rule")
        report.finish()
        sys.exit(1)
    rerouted = sorted(name for name, (_, routing) in eco.items()
                      if routing and (name not in start or start[name][1] != routing))
    if not rerouted:
        report.check(args.key, False, "no rerouted net: the two DEFs have the same routing")
        report.finish()
        sys.exit(1)

    # Wires of the nets with a rule, by layer and bucket, with the rule's spacing
    grid = collections.defaultdict(list)
    ruled = 0
    for name, (header, routing) in eco.items():
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        if not match or not routing:
            continue
        if match.group(1) not in rules:
            report.check(args.key, False, f"net {name}: rule {match.group(1)} is not defined")
            continue
        ruled += 1
        for shape in rectangles(routing, widths, tapered_too=False):
            spacing = rules[match.group(1)].get(shape[0])
            if spacing is None:
                continue
            for bx in range((shape[1] - spacing) // BUCKET, (shape[3] + spacing) // BUCKET + 1):
                for by in range((shape[2] - spacing) // BUCKET, (shape[4] + spacing) // BUCKET + 1):
                    grid[(shape[0], bx, by)].append((shape, spacing, name))

    intrusions = collections.Counter()
    worst = {}
    for name in rerouted:
        for shape in rectangles(eco[name][1], widths, tapered_too=True):
            seen = set()
            for bx in range(shape[1] // BUCKET, shape[3] // BUCKET + 1):
                for by in range(shape[2] // BUCKET, shape[4] // BUCKET + 1):
                    for clock_shape, spacing, clock in grid.get((shape[0], bx, by), ()):
                        if clock == name or (clock_shape, clock) in seen:
                            continue
                        seen.add((clock_shape, clock))
                        gap = distance(shape, clock_shape)
                        if gap < spacing:
                            key = (name, clock, shape[0])
                            intrusions[key] += 1
                            worst[key] = min(worst.get(key, spacing), gap, spacing)
    text = (f"{len(rerouted)} rerouted nets against {ruled} nets with a non-default rule: "
            f"{len(intrusions)} net pairs closer than the rule's spacing")
    if intrusions:
        listed = ", ".join(f"{net} by {clock} on {layer} at {worst[(net, clock, layer)]:.0f} nm"
                           for (net, clock, layer) in sorted(intrusions)[:8])
        text += f" ({listed}{' and more' if len(intrusions) > 8 else ''})"
    report.check(args.key, not intrusions, text)
    report.finish()
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
