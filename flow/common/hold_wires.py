#!/usr/bin/env python3
"""Routing of an ECO's changed nets alone, with every other wire held.

The detailed router rips up and routes again the neighbours of new wires to
clear their violations. To keep those neighbours as they are, 'hold' writes a
scratch DEF in which every routed net that the ECO did not change is a
special net whose wires are fixed shapes; the router then sees them only as
obstacles. A net whose wires lie over a new cell on the pin layers is routed
again with the changed nets, since its wire may shut in a new pin. A held
net with a non-default rule (the clock tree's, with double spacing) loses
that rule as special wiring, and the router then put changed nets on the
track next to the clock root, which added 9 fF of coupling to it and 7 ps
to clk_core's insertion; its wires are therefore held widened on each side
by the rule's spacing beyond the layer's own, wherever they are not tapered.
'splice'
takes the changed nets' new wiring from the routed scratch DEF and puts it
into the ECO's own DEF, in place of those nets' unrouted entries.
'violations' sorts the routing session's violations: one that involves a
routed net frees the held nets in it for a further round; one among held
shapes and cells alone, with a widened net among them, is an effect of the
widening (the router counts fixed shapes against each other, and the
widened wires break the width table and their neighbours' spacing, which
they keep as drawn) and is counted but not acted on. Any other is left, and the ECO
stops on it.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def layer_widths(lef_path):
    widths, layer, units = {}, None, 1000
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def layer_spacings(lef_path):
    """Each layer's minimum spacing: its first plain SPACING, or else the
    first entry of its spacing table's narrowest row"""
    spacings, layer, units, table = {}, None, 1000, False
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, table = words[1], False
        elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";" and layer and layer not in spacings:
            spacings[layer] = round(float(words[1]) * units)
        elif words[0] == "SPACINGTABLE":
            table = True
        elif table and words[0] == "WIDTH" and len(words) > 2 and layer and layer not in spacings:
            spacings[layer] = round(float(words[2].rstrip(";")) * units)
            table = False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer, table = None, False
    return spacings


def nondefault_rules(lines):
    """Spacing of each non-default rule on each layer, in DEF units"""
    rules, name, inside = {}, None, False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name:
            if "SPACING" not in words:
                sys.exit(f"non-default rule {name} gives layer {words[2]} no spacing")
            rules[name][words[2]] = int(words[words.index("SPACING") + 1])
    return rules


def read_sections(path):
    """The DEF's lines, with the start and end of its NETS and SPECIALNETS sections"""
    lines = open(path).read().split("\n")
    marks = {}
    for index, line in enumerate(lines):
        for name in ("NETS", "SPECIALNETS"):
            if line.startswith(name + " "):
                marks[name] = index
            elif line.startswith("END " + name):
                marks["END " + name] = index
    for name in ("NETS", "SPECIALNETS", "END NETS", "END SPECIALNETS"):
        if name not in marks:
            sys.exit(f"{path}: no {name} line")
    return lines, marks


def net_entries(lines, start, end):
    """(name, text) of each entry between a section's first and last lines"""
    entries, current = [], []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            continue
        if line.rstrip().endswith(";"):
            text = "\n".join(current)
            entries.append((text.split()[1], text))
            current = []
    if current:
        sys.exit("unterminated net entry: " + current[0][:80])
    return entries


def routing_of(text):
    """The header of a net entry and its routing statements, split at + ROUTED"""
    index = text.find("+ ROUTED")
    if index < 0:
        return text.rstrip().rstrip(";").rstrip(), ""
    return text[:index].rstrip(), text[index + len("+ ROUTED"):].rstrip().rstrip(";")


def held_shapes(routing, widths, widen=None):
    """Special wiring for a regular net's routing: wires as rectangles with
    their half-width end extensions, patches as rectangles, vias as vias.
    widen gives, by layer, how far to widen each side of a wire that is not
    tapered."""
    shapes = []
    widen = widen or {}
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.strip()
        if not words:
            continue
        layer = words.split()[0]
        body = words[len(layer):].strip()
        tapered = body.startswith("TAPER")
        if tapered:
            body = body[len("TAPER"):].strip()
        points = []
        position = 0
        half = widths[layer] // 2 + (0 if tapered else widen.get(layer, 0))
        while position < len(body):
            while position < len(body) and body[position].isspace():
                position += 1
            match = POINT.match(body, position)
            if match:
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
                if match.group(3) is not None:
                    sys.exit("wire extensions are not handled: " + statement[:80])
                points.append((x, y))
                position = match.end()
                continue
            rest = body[position:].lstrip()
            if not rest:
                break
            if rest.startswith("RECT"):
                rect = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                x, y = points[-1]
                shapes.append(f"+ RECT {layer} ( {x + int(rect.group(1))} {y + int(rect.group(2))} ) "
                              f"( {x + int(rect.group(3))} {y + int(rect.group(4))} )")
                position = len(body) - len(rest) + rect.end()
                continue
            via = re.match(r"(\S+)", rest)
            x, y = points[-1]
            shapes.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via.group(1)}")
            position = len(body) - len(rest) + via.end()
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            low_x, high_x = sorted((x1, x2))
            low_y, high_y = sorted((y1, y2))
            shapes.append(f"+ RECT {layer} ( {low_x - half} {low_y - half} ) ( {high_x + half} {high_y + half} )")
    return shapes


BUCKET = 5000


def buckets(x1, y1, x2, y2):
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            yield bx, by


def hold(args):
    widths = layer_widths(args.tech_lef)
    spacings = layer_spacings(args.tech_lef)
    touched = set(open(args.touched).read().split())
    # New cells' places, widened by the margin: a net with a shape there on
    # the pin layers is routed again, since its wire may shut in a new pin
    cells = {}
    for line in open(args.cells):
        x1, y1, x2, y2 = (int(word) for word in line.split())
        box = (x1 - args.margin, y1 - args.margin, x2 + args.margin, y2 + args.margin)
        for key in buckets(*box):
            cells.setdefault(key, []).append(box)

    def over_cells(shape):
        match = re.match(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", shape) \
            or re.match(r"\+ ROUTED (\S+) 0 \( (-?\d+) (-?\d+) \)", shape)
        if match.group(1) not in args.pin_layers:
            return False
        numbers = [int(n) for n in match.groups()[1:]]
        x1, y1, x2, y2 = numbers if len(numbers) == 4 else numbers * 2
        for key in buckets(x1, y1, x2, y2):
            for bx1, by1, bx2, by2 in cells.get(key, []):
                if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
                    return True
        return False

    lines, marks = read_sections(args.def_in)
    nets = net_entries(lines, marks["NETS"], marks["END NETS"])
    specials = net_entries(lines, marks["SPECIALNETS"], marks["END SPECIALNETS"])
    rules = nondefault_rules(lines)
    widening = {}
    for rule, layers in rules.items():
        widening[rule] = {}
        for layer, spacing in layers.items():
            if layer in widths:
                if layer not in spacings:
                    sys.exit(f"no SPACING for layer {layer} in {args.tech_lef}")
                widening[rule][layer] = max(spacing - spacings[layer], 0)
    kept, held, released, widened = [], [], [], []
    for name, text in nets:
        header, routing = routing_of(text)
        if name in touched or not routing:
            kept.append(text)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        if rule and rule.group(1) not in widening:
            sys.exit(f"net {name}: non-default rule {rule.group(1)} is not defined in the DEF")
        # the test for new cells reads the wires as drawn
        if any(over_cells(shape) for shape in held_shapes(routing, widths)):
            released.append(name)
            kept.append(header + " ;")
            continue
        shapes = held_shapes(routing, widths, widening[rule.group(1)] if rule else None)
        if rule:
            widened.append(name)
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
        held.append(header + "\n      " + "\n      ".join(shapes) + " ;")
    open(args.released, "w").write("\n".join(released) + "\n")
    open(args.widened, "w").write("\n".join(widened) + "\n")
    out = lines[:marks["SPECIALNETS"]]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;")
    out += [text for _, text in specials] + held
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(kept)} ;")
    out += kept
    out += lines[marks["END NETS"]:]
    open(args.def_out, "w").write("\n".join(out))
    print(f"{len(held)} nets held as special wiring ({len(widened)} widened by their non-default spacing), "
          f"{len(released)} over new cells routed again, "
          f"{len(kept)} left to the router")


def splice(args):
    touched = set(open(args.touched).read().split())
    lines, marks = read_sections(args.routed)
    routed = {name: text for name, text in net_entries(lines, marks["NETS"], marks["END NETS"]) if name in touched}
    missing = touched - set(routed)
    if missing:
        sys.exit("changed nets missing from the routed scratch DEF: " + " ".join(sorted(missing)[:10]))
    base, base_marks = read_sections(args.def_in)
    entries = net_entries(base, base_marks["NETS"], base_marks["END NETS"])
    names = {name for name, _ in entries}
    if touched - names:
        sys.exit("changed nets missing from the ECO's DEF: " + " ".join(sorted(touched - names)[:10]))
    unrouted = []
    out = base[:base_marks["NETS"] + 1]
    for name, text in entries:
        if name in touched:
            text = routed[name]
            header, routing = routing_of(text)
            pins = header.count("( ")
            if not routing and pins > 1:
                unrouted.append(name)
        out.append(text)
    out += base[base_marks["END NETS"]:]
    if unrouted:
        sys.exit(f"{len(unrouted)} changed nets came back without wires: " + " ".join(sorted(unrouted)[:10]))
    open(args.def_out, "w").write("\n".join(out))
    print(f"{len(touched)} changed nets spliced into {args.def_out}")


VIOLATION = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = .*")


def violations(args):
    touched = set(open(args.touched).read().split())
    widened = set(open(args.widened).read().split())
    supplies = set(args.supplies)
    text = open(args.report).read()
    found = VIOLATION.findall(text)
    if len(found) != text.count("violation type:"):
        sys.exit(f"{args.report}: {text.count('violation type:') - len(found)} violations not parsed")
    free, left, effects = set(), 0, 0
    for kind, sources in found:
        nets = {word[4:] for word in sources.split() if word.startswith("net:")}
        held = nets - touched - supplies
        if nets & touched:
            left += 1
            free |= held
        elif held & widened and all(word.startswith(("net:", "inst:")) for word in sources.split()):
            effects += 1
        else:
            left += 1
            free |= held - widened
    open(args.free, "w").write("\n".join(sorted(free)) + "\n")
    print(f"{len(found)} violations: {left} left, with {len(free)} held nets in them; "
          f"{effects} among held shapes alone, from the widening")
    return left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def-in", required=True)
    hold_parser.add_argument("--touched", required=True, help="file of the changed nets' names")
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--cells", required=True, help="file of the new cells' boxes")
    hold_parser.add_argument("--margin", type=int, default=0, help="DEF units around each new cell")
    hold_parser.add_argument("--pin-layers", nargs="+", default=["M1", "M2"])
    hold_parser.add_argument("--released", required=True, help="file for the nets routed again")
    hold_parser.add_argument("--def-out", required=True)
    hold_parser.add_argument("--widened", required=True, help="file for the held nets widened by their rule")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--routed", required=True, help="the routed scratch DEF")
    splice_parser.add_argument("--touched", required=True)
    splice_parser.add_argument("--def-in", required=True, help="the ECO's DEF with the changed nets unrouted")
    splice_parser.add_argument("--def-out", required=True)
    violations_parser = commands.add_parser("violations")
    violations_parser.add_argument("--report", required=True, help="the routing session's violation report")
    violations_parser.add_argument("--touched", required=True, help="file of the routed nets' names")
    violations_parser.add_argument("--widened", required=True)
    violations_parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    violations_parser.add_argument("--free", required=True, help="file for the held nets to route again")
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    elif args.command == "splice":
        splice(args)
    else:
        print(f"left {violations(args)}")


if __name__ == "__main__":
    main()
