#!/usr/bin/env python3
"""Functional ECO: the fan-in cones that a resynthesized netlist changes.

The old and new synthesized netlists are compared endpoint by endpoint
(register and macro inputs, output ports) by simulating both on the same
random vectors, with register, macro and port outputs as free inputs. The new
cones of the endpoints whose values differ are written as edits to the routed
database. A net of the new cone whose values equal those of a net of the
routed netlist is taken from there, so that only new logic is added. The
matches are only probable: the equivalence checks of the result prove them.
"""

import argparse
import gzip
import random
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|gcr_lane)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFERING = re.compile(r"^(BUF|HB)")
FUNCTION = re.compile(r"^(.*?)(x\d+(p\d+)?f?)?_ASAP7_75t_(L|R|SL)$")


class Netlist:
    """One flat module: cells with their pin connections, and ports."""

    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.widths = {}
        self._read(path)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if not self.is_input(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_input(self, master, pin):
        return self.directions.get((master, pin.split("[")[0])) != "OUTPUT" \
            and self.directions.get((master, pin)) != "OUTPUT"

    def _bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self._bits(part))
            return bits
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$", expression)
        if not match:
            raise ValueError("unparsed connection: " + expression)
        name = match.group(1).lstrip("\\")
        if match.group(2) is None:
            width = self.widths.get(name)
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if match.group(4) is None:
            return [f"{name}[{match.group(3)}]"]
        high, low = int(match.group(3)), int(match.group(5))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            kind = statement.split()[0]
            if kind in ("wire", "input", "output"):
                match = re.match(r"^\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
                names = [n.strip().lstrip("\\") for n in match.group(4).split(",")]
                for name in names:
                    if match.group(1):
                        self.widths[name] = (int(match.group(2)), int(match.group(3)))
                    if kind != "wire":
                        bits = self._bits(name) if match.group(1) else [name]
                        (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if kind == "assign":
                raise ValueError("assign statements are not handled: " + statement[:80])
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError("unparsed statement: " + statement[:120])
            master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for part in split_top(connections):
                pin_match = re.match(r"^\.(\w+)\s*\((.*)\)$", part.strip())
                if not pin_match:
                    raise ValueError(f"unparsed pin of {name}: {part[:80]}")
                pin, expression = pin_match.group(1), pin_match.group(2)
                bits = self._bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)


def split_top(text):
    """Split on commas that are not inside braces or parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    if text[start:].strip():
        parts.append(text[start:])
    return parts


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_places(path):
    """Cell origins in um from a DEF's components"""
    places, units, inside = {}, 1000.0, False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_functions(liberty_paths):
    """Each combinational cell's output functions, compiled to bitwise Python."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell, pin = None, None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    body = re.sub(r"\b([01])\b", lambda m: "MASK" if m.group(1) == "1" else "0", text)
                    body = body.replace("!", "~").replace("*", "&").replace("+", "|")
                    code = compile(body, f"{cell}/{pin}", "eval")
                    functions[(cell, pin)] = (names, code)
    return functions


def source_value(key, seed=0):
    """Random bits, one in two set in the first quarter and one in sixteen,
    fifteen in sixteen and one in two again in the others, so that rarely
    true conditions are also exercised"""
    draw = random.Random(repr((seed, key))).getrandbits
    quarter = WIDTH // 4

    def fraction(count):
        value = draw(quarter)
        for _ in range(count - 1):
            value &= draw(quarter)
        return value

    rare = fraction(4)
    common = (1 << quarter) - 1 - fraction(4)
    return draw(quarter) | rare << quarter | common << 2 * quarter | draw(quarter) << 3 * quarter


class Signatures:
    """Every net's value on the same random vectors, with register, macro and
    port outputs as the free inputs"""

    def __init__(self, netlist, functions, seed=0):
        self.seed = seed
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net in netlist.inputs:
            value = source_value(("port", net), self.seed)
        elif net not in netlist.driver:
            value = source_value(("undriven", net), self.seed)
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if BOUNDARY.match(master):
                value = source_value(("cell", name, pin), self.seed)
            else:
                if (master, pin) not in self.functions:
                    raise ValueError(f"no function for {master}/{pin}")
                names, code = self.functions[(master, pin)]
                scope = {"MASK": MASK}
                for input_name in names:
                    scope[input_name] = self.of(pins[input_name])
                value = eval(code, scope) & MASK
        self.memo[net] = value
        return value


def endpoints(netlist):
    """Every boundary cell input and every output port, with its net."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not BOUNDARY.match(master):
            continue
        for pin, net in pins.items():
            if net is not None and netlist.is_input(master, pin):
                points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def created_nets(edits):
    return {edit[1] for edit in edits if edit[0] == "net"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for cell places")
    parser.add_argument("--reach", type=float, default=80.0,
                        help="um from the changed registers within which a routed net is reused")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--side-terms", action="store_true",
                        help="join a new term to the old logic where the change only adds ones")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    functions = read_functions(args.liberty)
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)
    routed_signatures = Signatures(routed, functions)
    # A match found on the first vectors is taken only if it holds on two
    # more sets as well, since the search tries many nets against few
    # vectors where a condition is rarely true
    checks = [(Signatures(new, functions, seed), Signatures(routed, functions, seed)) for seed in (1, 2)]

    def same(new_net, routed_net_name):
        return all(new_check.of(new_net) == routed_check.of(routed_net_name) for new_check, routed_check in checks)

    old_points = endpoints(old)
    new_points = endpoints(new)
    if set(old_points) != set(new_points):
        missing = sorted(set(old_points) ^ set(new_points))
        sys.exit("endpoints differ between the netlists: " + " ".join(missing[:20]))
    changed = sorted(point for point in new_points
                     if old_signatures.of(old_points[point]) != new_signatures.of(new_points[point]))

    # Nets of the routed netlist by their values, clock nets aside. Of nets
    # with equal values the one whose driver is nearest to the changed
    # registers is taken, and only within reach of them: a far net would
    # bring its long wire and weak driver into the new paths.
    places = read_places(args.routed_def)
    registers = [point.rsplit("/", 1)[0] for point in changed]
    centre_x = sum(places[name][0] for name in registers) / len(registers)
    centre_y = sum(places[name][1] for name in registers) / len(registers)

    def distance(name):
        x, y = places[name]
        return abs(x - centre_x) + abs(y - centre_y)

    # A net driven by the logic itself comes before the buffered copies that
    # repair hung from it, which arrive later and sit at the end of chains.
    def rank(net):
        name = routed.driver[net][0]
        return (BUFFERING.match(routed.cells[name][0]) is not None, distance(name))

    reusable = {}
    for net, (name, pin) in sorted(routed.driver.items()):
        master = routed.cells[name][0]
        if TIE.match(master) or net.startswith("clknet") or master.startswith("ICG") or name not in places:
            continue
        if distance(name) > args.reach:
            continue
        signature = routed_signatures.of(net)
        if signature not in reusable or rank(net) < rank(reusable[signature]):
            reusable[signature] = net

    edits, created, reused = [], {}, set()
    nets_made = {}

    def routed_net(net):
        """The routed netlist's net that carries the new netlist's net, making cells as needed."""
        if net in nets_made:
            return nets_made[net]
        if net in new.inputs:
            result = ("port", net)
        else:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            signature = new_signatures.of(net)
            if BOUNDARY.match(master):
                if name not in routed.cells or routed.cells[name][1].get(pin) is None:
                    sys.exit(f"boundary pin {name}/{pin} is not in the routed netlist")
                result = ("net", routed.cells[name][1][pin])
            elif signature in reusable and not TIE.match(master) and same(net, reusable[signature]):
                result = ("net", reusable[signature])
                reused.add(reusable[signature])
            else:
                cell = args.prefix + re.sub(r"\W", "", name).strip("_")
                output = args.prefix + "net_" + re.sub(r"\W", "", net).strip("_")
                created[cell] = master
                edits.append(("cell", cell, master))
                edits.append(("net", output))
                edits.append(("connect", cell, pin, ("net", output)))
                result = ("net", output)
                nets_made[net] = result
                for input_pin, input_net in sorted(pins.items()):
                    if new.is_input(master, input_pin) and input_net is not None:
                        edits.append(("connect", cell, input_pin, routed_net(input_net)))
        nets_made[net] = result
        return result

    def cone_nets(net, found):
        """The new netlist's nets in the fan-in cone of a net, down to boundary cells"""
        if net in found:
            return found
        found.add(net)
        if net in new.driver:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            if not BOUNDARY.match(master):
                for input_pin, input_net in pins.items():
                    if new.is_input(master, input_pin) and input_net is not None:
                        cone_nets(input_net, found)
        return found

    def side_term(point, old_net):
        """Nets s and t with new = old | (s & t), if there are any, either
        perhaps inverted. The old logic then stays as it is and one AO21 joins
        the new term in front of the register, so that the old paths gain one
        gate and not the depth of a new cone. Each factor is a routed net
        near the registers or a net of the new cone, the cheapest pair first."""
        new_value = new_signatures.of(new_points[point])
        old_value = routed_signatures.of(old_net)
        if old_value & ~new_value & MASK:
            return None
        extra = new_value & ~old_value & MASK
        cone = sorted(cone_nets(new_points[point], set()))
        factors = [(cost(net), ("new", net), False, new_signatures.of(net)) for net in cone]
        factors += [(0, ("routed", net), False, value) for net, value in nearby_routed.items()]
        factors += [(entry[0] + 1, entry[1], True, ~entry[3] & MASK) for entry in factors]
        factors = sorted(entry for entry in factors if entry[3] & extra == extra)
        best = None
        for second_cost, second, inverted, second_value in factors:
            for first_cost, first, first_inverted, first_value in factors:
                if best is not None and first_cost + second_cost >= best[0]:
                    break
                if (old_value | (first_value & second_value)) == new_value \
                        and holds(point, old_net, first, first_inverted, second, inverted):
                    best = (first_cost + second_cost, first, first_inverted, second, inverted)
                    break
        return None if best is None else best[1:]

    # Routed nets near the changed registers, as the first factor of a side term
    nearby_routed = {}
    for net, (name, pin) in routed.driver.items():
        master = routed.cells[name][0]
        if TIE.match(master) or net.startswith("clknet") or master.startswith("ICG") or name not in places:
            continue
        if distance(name) <= args.reach:
            nearby_routed[net] = routed_signatures.of(net)

    def holds(point, old_net, first, first_inverted, second, inverted):
        """The side term checked on the further vector sets"""
        for new_check, routed_check in checks:
            kind, net = first
            first_value = new_check.of(net) if kind == "new" else routed_check.of(net)
            kind, net = second
            second_value = new_check.of(net) if kind == "new" else routed_check.of(net)
            if first_inverted:
                first_value = ~first_value & MASK
            if inverted:
                second_value = ~second_value & MASK
            if (routed_check.of(old_net) | (first_value & second_value)) != new_check.of(new_points[point]):
                return False
        return True

    costs = {}

    def cost(net):
        """Cells that taking a net of the new netlist would add, shared ones counted again"""
        if net not in costs:
            if net in new.inputs or new_signatures.of(net) in reusable:
                costs[net] = 0
            else:
                name, pin = new.driver[net]
                master, pins = new.cells[name]
                if BOUNDARY.match(master):
                    costs[net] = 0
                else:
                    costs[net] = 1 + sum(cost(n) for p, n in pins.items()
                                         if new.is_input(master, p) and n is not None)
        return costs[net]

    rewired = []
    side_terms = 0
    inverters = {}
    for point in changed:
        if "/" not in point:
            sys.exit(f"output port {point} changed; port edits are not handled")
        name, pin = point.rsplit("/", 1)
        old_net = routed.cells[name][1].get(pin)
        term = side_term(point, old_net) if args.side_terms else None
        if term is None:
            target = routed_net(new_points[point])
        else:
            side_terms += 1
            cell = f"{args.prefix}term_{side_terms}"
            output = f"{args.prefix}net_term_{side_terms}"
            created[cell] = "AO21x1_ASAP7_75t_R"
            edits.append(("cell", cell, "AO21x1_ASAP7_75t_R"))
            edits.append(("net", output))
            edits.append(("connect", cell, "Y", ("net", output)))
            def factor(net, inverted):
                if inverted and net not in inverters:
                    inverter = f"{args.prefix}inverter_{len(inverters)}"
                    output = f"{args.prefix}net_inverter_{len(inverters)}"
                    created[inverter] = "INVx1_ASAP7_75t_R"
                    edits.extend([("cell", inverter, "INVx1_ASAP7_75t_R"), ("net", output),
                                  ("connect", inverter, "Y", ("net", output)),
                                  ("connect", inverter, "A", net)])
                    inverters[net] = ("net", output)
                return inverters[net] if inverted else net

            (kind, first), first_inverted, second, second_inverted = term
            first = routed_net(first) if kind == "new" else ("net", first)
            edits.append(("connect", cell, "A1", factor(first, first_inverted)))
            kind, second = second
            second = factor(routed_net(second) if kind == "new" else ("net", second), second_inverted)
            edits.append(("connect", cell, "A2", second))
            edits.append(("connect", cell, "B", ("net", old_net)))
            target = ("net", output)
        rewired.append((name, pin, old_net, target))

    # Cells of the new cones go in one size up where the library has it:
    # synthesis sized them for wires that the routed layout makes longer
    masters = {master for master, _ in directions}
    for index, edit in enumerate(edits):
        if edit[0] == "cell" and "x1_" in edit[2]:
            larger = edit[2].replace("x1_", "x2_", 1)
            if larger in masters and not edit[1].startswith(args.prefix + "inverter_"):
                edits[index] = ("cell", edit[1], larger)
                created[edit[1]] = larger

    # The new cells are SLVT: they stand on paths that were closed without them
    for index, edit in enumerate(edits):
        if edit[0] == "cell" and edit[2].endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")):
            faster = edit[2].rsplit("_", 1)[0] + "_SL"
            if faster in masters:
                edits[index] = ("cell", edit[1], faster)
                created[edit[1]] = faster

    # Inverters are sized for the loads they drive
    inverter_loads = defaultdict(int)
    for edit in edits:
        if edit[0] == "connect" and edit[2] != "Y":
            inverter_loads[edit[3][1]] += 1
    for index, edit in enumerate(edits):
        if edit[0] == "cell" and edit[2].startswith("INVx1_") and edit[1].startswith(args.prefix + "inverter_"):
            loads = inverter_loads[edit[1].replace("inverter_", "net_inverter_", 1)]
            master = "INVx1_ASAP7_75t_SL" if loads <= 4 else "INVx3_ASAP7_75t_SL" if loads <= 12 else "INVx5_ASAP7_75t_SL"
            edits[index] = ("cell", edit[1], master)
            created[edit[1]] = master

    # A routed net that the new cones load at four pins or more, or whose
    # driver is of size 1 or less, gets a buffer of its own for them, so that
    # its driver, sized for its old loads, sees one more pin and the paths
    # through it keep their timing.
    new_loads = defaultdict(list)
    for index, edit in enumerate(edits):
        if edit[0] == "connect" and edit[3][1] not in created_nets(edits):
            new_loads[edit[3][1]].append(index)
    buffered, buffer_edits = {}, []
    def weak(net):
        name = routed.driver[net][0] if net in routed.driver else None
        return name is not None and re.search(r"x(p\d+|1)(_|f_)", routed.cells[name][0]) is not None

    # The old logic's own output goes straight into its side term's AO21,
    # which stands at the register where that output ended before.
    old_outputs = {old_net for _, _, old_net, _ in rewired}
    for net, indices in sorted(new_loads.items()):
        if net in old_outputs or (len(indices) < 4 and not weak(net)):
            continue
        buffer = f"{args.prefix}buffer_{len(buffered)}"
        output = f"{args.prefix}net_buffer_{len(buffered)}"
        master = "BUFx2_ASAP7_75t_SL" if len(indices) < 4 else \
            "BUFx4_ASAP7_75t_SL" if len(indices) <= 16 else "BUFx8_ASAP7_75t_SL"
        for index in indices:
            _, cell, pin, _ = edits[index]
            edits[index] = ("connect", cell, pin, ("net", output))
        buffer_edits.extend([("cell", buffer, master), ("net", output),
                      ("connect", buffer, "Y", ("net", output)), ("connect", buffer, "A", ("net", net))])
        created[buffer] = master
        buffered[net] = len(indices)
    edits[:0] = buffer_edits

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/common/eco_cones.py from the old and new synthesized netlists\n")
        for edit in edits:
            if edit[0] == "cell":
                out.write(f"eco_cell {{{edit[1]}}} {edit[2]}\n")
            elif edit[0] == "net":
                out.write(f"eco_net {{{edit[1]}}}\n")
            else:
                _, cell, pin, (kind, net) = edit
                out.write(f"eco_connect {{{cell}}} {pin} {kind} {{{net}}}\n")
        for name, pin, old_net, (kind, net) in rewired:
            out.write(f"eco_rewire {{{name}}} {pin} {{{old_net}}} {kind} {{{net}}}\n")

    summary = {
        "changed_endpoints": changed,
        "cells_added": len(created),
        "cells_added_by_function": dict(sorted(
            ((f, sum(1 for m in created.values() if function(m) == f))
             for f in {function(m) for m in created.values()}))),
        "nets_reused": sorted(reused),
        "nets_buffered": buffered,
        "side_terms": side_terms,
        "rewired": [{"pin": f"{n}/{p}", "old_net": o, "new_net": t[1]} for n, p, o, t in rewired],
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"{len(changed)} endpoints changed, {len(created)} cells to add, {len(reused)} routed nets reused")


if __name__ == "__main__":
    # Cones run deep, so the recursion gets a large stack of its own
    import threading
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
