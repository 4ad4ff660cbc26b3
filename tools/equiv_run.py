#!/usr/bin/env python3
"""Equivalence of one level's netlist to its RTL with eqcheck."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)


def ports_to_wires(text, module, ports):
    """Take output ports off a module and keep their nets as wires."""
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(", text)
    if not start:
        sys.exit(f"no module {module} in the netlist")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    for port in ports:
        header = re.sub(r"\s*,\s*" + port + r"\b(?!\[)", "", header)
        header = re.sub(r"^\s*" + port + r"\s*,", "", header)
    text = text[:start.end()] + header + text[header_end:]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text)
        if count != 1:
            sys.exit(f"expected one declaration of the output {port}, found {count}")
    return text


def net_width(text, net):
    """Width of a net as declared, 1 for a bit or an undeclared name."""
    if "[" in net:
        return 1
    declared = re.search(r"^[ \t]*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+" + re.escape(net) + r"\s*;", text, re.M)
    return abs(int(declared.group(1)) - int(declared.group(2))) + 1 if declared else 1


def drop_box_pins(text, box, pins, tied=()):
    """Leave pins of a black box out of its instances and of its declaration.

    The nets on the pins named in tied lose their driver with the pin, so they
    are tied low. These are the boxes' scan outputs, which reach only scan
    inputs, and those are out of the comparison with scan_en at 0.
    """
    ties = []

    def strip_connections(match):
        body = match.group(0)
        for pin in pins:
            pattern = r"\.\s*" + pin + r"\s*\(((?:[^()]|\{[^}]*\})*)\)\s*,?"
            if pin in tied:
                ties.extend(found.group(1).strip() for found in re.finditer(pattern, body) if found.group(1).strip())
            body = re.sub(pattern, "", body)
        return re.sub(r",(\s*)\)\s*;$", r"\1);", body)

    # [ \t] rather than \s at the line start: the dropped physical cells leave
    # long runs of empty lines, which \s* would scan again from every line.
    text = re.sub(r"^[ \t]*" + re.escape(box) + r"[ \t]+\S+\s*\(.*?\)\s*;", strip_connections, text, flags=re.M | re.S)
    if ties:
        nets = [net.strip() for tie in ties for net in tie.strip("{} ").split(",") if net.strip()]
        assigns = "".join(f"  assign {net} = {net_width(text, net)}'b0;\n" for net in nets)
        end = text.rindex("endmodule")
        text = text[:end] + assigns + text[end:]
    return text


def drop_box_ports(text, box, pins):
    """The same pins off the black box's own module."""
    match = re.search(r"module\s+" + re.escape(box) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        sys.exit(f"no black box {box} among the boxes")
    header, body = match.group(1), match.group(2)
    header = ", ".join(name.strip() for name in header.split(",") if name.strip() not in pins)
    body = "".join(line + "\n" for line in body.split("\n")
                   if not re.match(r"\s*(input|output)\b.*\b(" + "|".join(pins) + r")\s*;", line) and line.strip())
    return text[:match.start()] + f"module {box}({header});\n{body}endmodule" + text[match.end():]


def invert_register_input(text, register):
    """Put an inverter in front of one register's D pin, for a run that must fail."""
    instance = re.search(r"^[ \t]*\w+[ \t]+" + re.escape("\\" + register) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not instance:
        sys.exit(f"no register {register} in the netlist")
    data = re.search(r"\.D\(\s*([^()]*?)\s*\)", instance.group(1))
    if not data:
        sys.exit(f"the register {register} has no D pin")
    pins = instance.group(1)
    pins = pins[:data.start()] + ".D(bad_input_n)" + pins[data.end():]
    inverter = f" wire bad_input_n;\n INVx1_ASAP7_75t_R bad_input (.A({data.group(1)}), .Y(bad_input_n));\n"
    return text[:instance.start()] + "\n" + inverter + text[instance.start():instance.start(1)] + pins + text[instance.end(1):]


def prepare_stages(source, target, arguments, boxes):
    """Copy the synthesis stages as hints, with the black boxes declared.

    A stage that instantiates a module defined nowhere is not read, so every
    stage gets the boxes that the reference has, and loses the same box pins
    as the netlist copy.
    """
    shutil.copytree(source, target)
    if not arguments.blackbox:
        return
    for stage in target.glob("*.v"):
        text = stage.read_text()
        for box in arguments.blackbox:
            outputs = [pin for pin in arguments.box_pins if pin == "scan_out"]
            text = drop_box_pins(text, box, arguments.box_pins, outputs)
        stage.write_text(text + "\n" + boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--box-libs", nargs="*", default=[], help="libraries of cells that the RTL instantiates")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--box-pins", nargs="*", default=[], help="pins of the black boxes left out, both sides")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE of the reset that both designs start from")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--stages", help="stages folder of synthesis, as hints")
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--bad-input", metavar="REGISTER", help="invert the D input of this register in the netlist copy")
    parser.add_argument("--synthesis", default="gatesyn", help="synthesis executable, which writes the reference")
    parser.add_argument("--checker", default="eqcheck")
    arguments = parser.parse_args()

    # eqcheck refuses paths through a link and inputs in its own folder
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    started = time.time()

    # Reference
    reference = [arguments.synthesis, "ref", "--top", arguments.top, "--ignore-assertions",
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for library in arguments.box_libs + arguments.macro_libs:
        reference += ["--lib", library]
    for box in arguments.blackbox:
        reference += ["--blackbox", box]
    if arguments.scan:
        reference += ["--remove-port", "scan_out"]
    reference += [str(Path(source).resolve()) for source in arguments.rtl]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "ref.log").read_text()[-2000:])
            sys.exit(f"FAIL {arguments.top} equivalence: no reference")
    findings = (inputs / "ref.findings").read_text().split("\n")
    kinds = {line.split()[0] for line in findings if line.strip()}

    # Netlist copy: no physical cells, and no scan outputs under scan
    netlist = Path(arguments.netlist).read_text()
    netlist = PHYSICAL_CELL.sub("", netlist)
    if arguments.scan:
        netlist = ports_to_wires(netlist, arguments.top, ["scan_out"])
    boxes_file = inputs / "ref.v.boxes"
    if arguments.box_pins:
        for box in arguments.blackbox:
            outputs = [pin for pin in arguments.box_pins if pin == "scan_out"]
            netlist = drop_box_pins(netlist, box, arguments.box_pins, outputs)
            golden = drop_box_pins((inputs / "ref.v").read_text(), box, arguments.box_pins)
            (inputs / "ref.v").write_text(golden)
            boxes_file.write_text(drop_box_ports(boxes_file.read_text(), box, arguments.box_pins))
    if arguments.bad_input:
        netlist = invert_register_input(netlist, arguments.bad_input)
        print(f"bad input: D of {arguments.bad_input} inverted")
    (inputs / "net.v").write_text(netlist)

    hints = ""
    if arguments.stages:
        prepare_stages(Path(arguments.stages), inputs / "stages", arguments, boxes_file.read_text())
        hints = "hints: ['in/stages']\n"

    # Job
    libraries = ", ".join(f"'{Path(library).resolve()}'" for library in arguments.cell_libs + arguments.macro_libs)
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clocks)
    job = (
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        f"verilog_design1_top: '{arguments.top}'\n"
        f"verilog_design2_top: '{arguments.top}'\n"
        f"liberty_files: [{libraries}]\n"
        "mode: replace\n"
        f"golden_x: {'dont_care' if kinds & {'x', 'undriven', 'full_case', 'parallel_case'} else 'free'}\n"
        "coarse_cells: true\n"
        f"clock: [{clocks}]\n"
        "control_rule: off\n"
        + ("constants: {scan_en: 0, scan_mode: 0}\n" if arguments.scan else "")
        + ("reset: {" + ", ".join(item.replace("=", ": ") for item in arguments.reset) + "}\n"
           f"reset_cycles: {arguments.reset_cycles}\n" if arguments.reset else "")
        + hints
        + f"threads: {arguments.threads}\n"
        f"budget_wall_s: {arguments.wall}\n"
        "report_json: report.json\n"
        "log_file: eqcheck.log\n"
    )
    (work / "job.yaml").write_text(job)

    with open(work / "run.log", "w") as log:
        result = subprocess.run([arguments.checker, "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    verdicts = [line for line in (work / "run.log").read_text().split("\n") if "Verdict:" in line]
    elapsed = time.time() - started
    if verdicts:
        print(verdicts[-1].split("[eqcheck] ", 1)[-1])
    if arguments.stages and (work / "report.json").exists():
        print("hints:", json.loads((work / "report.json").read_text()).get("hints", "none"))
    if result.returncode != 0:
        print((work / "run.log").read_text()[-3000:])
        print(f"FAIL {arguments.top} equivalence of {arguments.netlist}: exit {result.returncode} after {elapsed:.0f} s")
        return 1
    print(f"PASS {arguments.top} equivalence of {arguments.netlist} in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
