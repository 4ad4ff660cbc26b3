#!/usr/bin/env python3
"""Scan shift simulation of a placed, stitched netlist in Verilator."""

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
SHIFT_PERIOD_NS = 10
VT_SUFFIXES = ("R", "L", "SL")
CELL_FILES = ("SIMPLE_RVT_TT_201020", "AO_RVT_TT_201020",
              "OA_RVT_TT_201020", "INVBUF_RVT_TT_201020")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Netlist:
    """Instances and connections of the modules in a flat gate-level file."""

    def __init__(self, path):
        self.modules = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            self.modules[match.group(1)] = Module(match.group(1), match.group(3))


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for statement in split_statements(body):
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                direction, high, low, names = declaration.groups()
                width = int(high) - int(low) + 1 if high else 0
                for port in names.split(","):
                    self.ports[port.strip()] = (direction, width)
                continue
            alias = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$", statement)
            if alias:
                name = f"assign {len(self.cells)}"
                self.cells[name] = "assign"
                self.pins[name] = {"A": alias.group(2), "Y": alias.group(1)}
                self.loads.setdefault(normalize(alias.group(2)), []).append((name, "A"))
                continue
            if re.match(r"(wire|assign|reg)\b", statement):
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            cell, name, connections = instance.groups()
            name = name.strip()
            self.cells[name] = cell
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                pins[pin] = net.strip()
            self.pins[name] = pins
            for pin, net in pins.items():
                for bit, bit_net in expand_bus(pin, net):
                    self.loads.setdefault(bit_net, []).append((name, bit))

    def pin_net(self, name, pin):
        """Net on one bit of an instance pin (pin given as NAME or NAME[i])."""
        bus = re.match(r"(\w+)\[(\d+)\]$", pin)
        base = bus.group(1) if bus else pin
        net = self.pins[name].get(base)
        if net is None:
            return None
        for bit, bit_net in expand_bus(base, net):
            if bit == pin:
                return bit_net
        return None


def split_statements(body):
    statements = []
    current = []
    for token in re.split(r"(;)", body):
        if token == ";":
            statements.append(" ".join("".join(current).split()))
            current = []
        else:
            current.append(token)
    return [statement for statement in statements if statement]


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return net


def expand_bus(pin, net):
    """Bits of a pin connection: a concatenation lists the most significant bit first."""
    net = net.strip()
    if net.startswith("{"):
        parts = [part.strip() for part in net[1:-1].split(",")]
        width = len(parts)
        return [(f"{pin}[{width - 1 - index}]", normalize(part)) for index, part in enumerate(parts)]
    return [(pin, normalize(net))]


# Chain tracing
# A chain link is an SI pin, a lockup latch, a hardened block's scan input or
# the level's scan output, with buffers and inverters in between.

def successors(module, net, chain, blocks):
    """Chain links reached from a net through buffers and inverters, with the
    inversions on the way. Repair can leave long buffer strings on a chain
    that crosses the top, so their length is not bounded."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inversions = pending.pop()
        if current == f"scan_out[{chain}]":
            found.append(("port", None, inversions))
        for instance, pin in module.loads.get(current, []):
            cell = module.cells[instance]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions + 1))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, inversions))
            elif cell in blocks and pin == f"scan_in[{chain}]":
                found.append(("block", instance, inversions))
            elif re.match(r"(BUF|HB|CKBUF|INV|CKINV|assign$)", cell) and pin == "A":
                output = module.pin_net(instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append((output, inversions + (1 if "INV" in cell else 0)))
    return found


def trace_chain(module, chain, blocks):
    """Walk chain `chain` from its scan input; blocks maps a cell to its per-chain (length, inversions)."""
    flops = []
    length = 0
    inversions = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        links = successors(module, net, chain, blocks)
        if len(links) != 1:
            where = f"after {flops[-1]}" if flops else "at the scan input"
            problem = "ends" if not links else f"forks into {len(links)}"
            return None, f"chain {chain} {problem} {where}"
        kind, instance, link_inversions = links[0]
        inversions += link_inversions
        if kind == "port":
            return (length, inversions % 2, flops), None
        if instance in visited:
            return None, f"chain {chain} loops at {instance}"
        visited.add(instance)
        if kind == "flop":
            flops.append(instance)
            length += 1
            net = module.pin_net(instance, "QN")
        elif kind == "latch":
            net = module.pin_net(instance, "Q")
        else:
            block_length, block_inversions = blocks[module.cells[instance]][chain]
            length += block_length
            inversions += block_inversions
            flops.append(instance)
            net = module.pin_net(instance, f"scan_out[{chain}]")
        if net is None:
            return None, f"chain {chain} has an open output at {instance}"


def read_stitch_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) flops (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"FAIL: {path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# Bad input: two links of chains 0 and 1 exchanged halfway along

def swap_links(source, target, module, traced):
    first = traced[0][2]
    second = traced[1][2]
    flop_a = first[len(first) // 2]
    flop_b = second[len(second) // 2]
    net_a = module.pin_net(flop_a, "SI")
    net_b = module.pin_net(flop_b, "SI")
    text = Path(source).read_text()

    def rewire(text, instance, old, new):
        start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text).start()
        end = text.index(";", start)
        statement = text[start:end]
        pattern = re.compile(r"\.SI\(\s*\\?" + re.escape(old) + r"\s*\)")
        if not pattern.search(statement):
            sys.exit(f"cannot find the SI pin of {instance}")
        return text[:start] + pattern.sub(lambda match: ".SI(" + escape(new) + ")", statement) + text[end:]

    text = rewire(text, flop_a, net_a, net_b)
    text = rewire(text, flop_b, net_b, net_a)
    Path(target).write_text(text)
    print(f"bad input: SI of {flop_a} and {flop_b} exchanged")


def escape(name):
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        return name
    return "\\" + name + " "


# Stimulus: alternating bits, a walking one and a walking zero at a place of
# each chain's own, then a pseudo-random tail seeded by the chain

def patterns(length):
    result = []
    for chain in range(CHAINS):
        bits = [index % 2 for index in range(32)]
        bits += [1 if index == 4 + 3 * chain else 0 for index in range(32)]
        bits += [0 if index == 5 + 3 * chain else 1 for index in range(32)]
        generator = random.Random(1000 + chain)
        bits += [generator.randint(0, 1) for _ in range(max(0, length - len(bits)))]
        result.append(bits[:max(length, 96)])
    return result


def cell_models(cell_dir, work, used):
    """Kit models of the combinational cells for every Vt flavour (the kit ships
    RVT names only), and models of our own for the sequential cells."""
    primitives = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    files = []
    for suffix in VT_SUFFIXES:
        for name in CELL_FILES:
            text = (Path(cell_dir) / f"asap7sc7p5t_{name}.v").read_text()
            if suffix != "R":
                text = primitives.sub("", text)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            target = work / f"cells_{suffix}_{name}.v"
            target.write_text(text)
            files.append(target)

    # The kit's flip-flop tables race in Verilator, so these are plain processes
    models = []
    for cell in sorted(used):
        if re.match(r"SDFHx\d+_", cell):
            body = ("input D, SE, SI, CLK; output reg QN;\n"
                    "always @(posedge CLK) QN <= ~(SE ? SI : D);")
        elif re.match(r"DFFHQNx\d+_", cell):
            body = "input D, CLK; output reg QN;\nalways @(posedge CLK) QN <= ~D;"
        elif re.match(r"DFFASRHQNx\d+_", cell):
            body = ("input D, RESETN, SETN, CLK; output reg QN;\n"
                    "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                    "    if (!RESETN) QN <= 1'b1;\n"
                    "    else if (!SETN) QN <= 1'b0;\n"
                    "    else QN <= ~D;")
        elif re.match(r"DLLx\d+_", cell):
            body = "input D, CLK; output reg Q;\nalways @(D or CLK) if (!CLK) Q = D;"
        elif re.match(r"ICGx\w+_", cell):
            body = ("input ENA, SE, CLK; output GCLK; reg enable;\n"
                    "always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                    "assign GCLK = CLK & enable;")
        elif re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell):
            sys.exit(f"no simulation model for the sequential cell {cell}")
        else:
            continue
        ports = ", ".join(re.findall(r"(?:input|output reg|output) ([^;]+);", body)).replace(" ", "")
        models.append(f"module {cell} ({ports});\n{body}\nendmodule\n")
    sequential = work / "cells_sequential.v"
    sequential.write_text("".join(models))
    files.append(sequential)
    return files


def write_bench(work, level, module, cycles):
    drives = []
    for port, (direction, width) in sorted(module.ports.items()):
        if direction != "input":
            continue
        if port.startswith("clk_"):
            value = "clock"
        elif port.startswith("rst_") or port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        drives.append(f"        .{port}({value})")
    drives.append("        .scan_out(scan_out)")
    ports = ",\n".join(drives)
    bench = f"""`timescale 1ns/1ps
module scan_bench;

    localparam int CYCLES = {cycles};

    logic clock = 1'b0;
    logic [7:0] scan_in;
    logic [7:0] stimulus [CYCLES];
    wire [7:0] scan_out;
    int file;

    always #{SHIFT_PERIOD_NS / 2} clock = ~clock;

    {level} dut (
{ports}
    );

    // Input set on the falling edge, output read on the next falling edge
    initial begin
        $readmemh("stimulus.hex", stimulus);
        file = $fopen("observed.hex", "w");
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = stimulus[cycle];
            @(posedge clock);
            @(negedge clock);
            $fwrite(file, "%02x\\n", scan_out);
        end
        $fclose(file);
        $finish;
    end

endmodule
"""
    (work / "scan_bench.sv").write_text(bench)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("lane", "top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan chain report of the stitch step")
    parser.add_argument("--lane-netlist", help="placed lane netlist, for the top")
    parser.add_argument("--lane-report", help="scan chain report of the lane, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--models", required=True, help="SRAM simulation models")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--bad-input", action="store_true",
                        help="exchange two chain links in a copy of the netlist first")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    top_name = f"gcr_{arguments.level}"
    failures = []

    # Chains of the hardened lane, for the top
    blocks = {}
    sources = []
    expected = read_stitch_report(arguments.report)
    if arguments.level == "top":
        if not (arguments.lane_netlist and arguments.lane_report):
            sys.exit("the top needs --lane-netlist and --lane-report")
        lane = Netlist(arguments.lane_netlist).modules["gcr_lane"]
        lane_expected = read_stitch_report(arguments.lane_report)
        lane_chains = {}
        for chain in range(CHAINS):
            traced, problem = trace_chain(lane, chain, {})
            if problem:
                sys.exit(f"lane: {problem}")
            if traced[0] != lane_expected.get(chain):
                sys.exit(f"lane: chain {chain} has {traced[0]} flops, the stitch report {lane_expected.get(chain)}")
            lane_chains[chain] = traced[:2]
        blocks["gcr_lane"] = lane_chains
        lanes = sum(1 for cell in Netlist(arguments.netlist).modules[top_name].cells.values() if cell == "gcr_lane")
        for chain in range(CHAINS):
            expected[chain] = expected[chain] + lanes * lane_chains[chain][0]
        sources.append(Path(arguments.lane_netlist).resolve())

    netlist_path = Path(arguments.netlist).resolve()
    module = Netlist(netlist_path).modules[top_name]
    traced = {}
    for chain in range(CHAINS):
        result, problem = trace_chain(module, chain, blocks)
        if problem:
            failures.append(problem)
            continue
        traced[chain] = result

    # The bad copy is simulated against the chains of the netlist as given
    intended = dict(traced)
    if arguments.bad_input:
        if 0 not in traced or 1 not in traced:
            sys.exit("chains 0 and 1 must trace before links can be exchanged")
        bad = work / f"{top_name}_bad.v"
        swap_links(netlist_path, bad, module, traced)
        netlist_path = bad
        module = Netlist(netlist_path).modules[top_name]
        traced = {}
        for chain in range(CHAINS):
            result, problem = trace_chain(module, chain, blocks)
            if problem:
                failures.append(problem)
                continue
            traced[chain] = result

    # Every scan flop on exactly one chain, and chains as the stitch report says
    scan_flops = {name for name, cell in module.cells.items() if cell.startswith("SDFH")}
    on_chains = set()
    for chain, (length, inversions, members) in sorted(traced.items()):
        own = {name for name in members if module.cells[name].startswith("SDFH")}
        if own & on_chains:
            failures.append(f"chain {chain} shares flops with another chain")
        on_chains |= own
        if length != expected.get(chain):
            failures.append(f"chain {chain} traces {length} flops, the stitch report gives {expected.get(chain)}")
    if len(traced) == CHAINS and on_chains != scan_flops:
        failures.append(f"{len(scan_flops - on_chains)} scan flops are on no chain")

    # Bench and run
    longest = max(expected.values())
    stimulus = patterns(longest + 64)
    cycles = longest + len(stimulus[0]) + 8
    with open(work / "stimulus.hex", "w") as handle:
        for cycle in range(cycles):
            value = 0
            for chain in range(CHAINS):
                if cycle < len(stimulus[chain]):
                    value |= stimulus[chain][cycle] << chain
            handle.write(f"{value:02x}\n")
    write_bench(work, top_name, module, cycles)

    used = set(module.cells.values())
    if arguments.level == "top":
        used |= set(Netlist(sources[0]).modules["gcr_lane"].cells.values())
    cells = cell_models(arguments.cells, work, used)
    empty = work / "physical_cells.v"
    empty.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(used) if PHYSICAL_CELLS.match(cell)))
    models = sorted(Path(arguments.models).resolve().glob("fakeram*.v"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(arguments.jobs), "--top-module", "scan_bench", "-Mdir", str(work / "obj"),
               str(work / "scan_bench.sv"), str(netlist_path), *map(str, sources), *map(str, cells),
               str(empty), *map(str, models)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((work / "build.log").read_text()[-3000:])
        sys.exit(f"FAIL {top_name} scan: the bench did not build (see {work / 'build.log'})")
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(work / "obj" / "Vscan_bench"), "+verilator+rand+reset+2"],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT)
    observed_path = work / "observed.hex"
    if result.returncode != 0 or not observed_path.exists():
        sys.exit(f"FAIL {top_name} scan: the simulation did not finish (see {work / 'run.log'})")
    observed = [int(line, 16) for line in observed_path.read_text().split()]
    if len(observed) != cycles:
        sys.exit(f"FAIL {top_name} scan: {len(observed)} of {cycles} cycles observed")

    # Pattern bit i leaves the last of L flops after shift edge i + L - 1
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'bits':>6} {'errors':>6}")
    for chain in range(CHAINS):
        if chain not in intended:
            continue
        length, inversion, _ = intended[chain]
        bits = stimulus[chain]
        errors = 0
        first_error = None
        for index, bit in enumerate(bits):
            seen = (observed[index + length - 1] >> chain) & 1
            if seen != bit ^ inversion:
                errors += 1
                if first_error is None:
                    first_error = index
        print(f"{chain:>5} {length:>6} {'yes' if inversion else 'no':>8} {len(bits):>6} {errors:>6}")
        if errors:
            failures.append(f"chain {chain}: {errors} of {len(bits)} bits wrong, the first at bit {first_error}")

    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"FAIL {top_name} scan shift")
        return 1
    print(f"PASS {top_name} scan shift: {CHAINS} chains, longest {longest} flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
