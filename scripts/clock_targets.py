#!/usr/bin/env python3
"""Hold the final layout's clock trees to the specification's insertion, skew and offset targets."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import target_checks

# Targets of the specification, in ps
INSERTION = {"clk_core": 650.0, "clk_ring": 650.0, "clk_fab": 380.0}
LANE_SKEW = 60.0
HIERARCHY_SKEW = 120.0
OFFSET_LIMIT = 100.0
# An SRAM clocked further than this from its registers needs a declared offset.
OFFSET_TOLERANCE = 15.0
CLOCKS = {"lane": ["clk_core", "clk_ring"], "top": ["clk_core", "clk_fab", "clk_ring"]}
LANES = 4


def read_arrivals(path):
    """Clock sinks; every figure below is a late arrival at SS, as the offsets record counts them."""
    sinks = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            instance = row["pin"].rsplit("/", 1)[0]
            owner = instance.split("/", 1)[0] if "/" in instance else ""
            early, late = float(row["early_ps"]), float(row["late_ps"])
            sinks.append({"clock": row["clock"], "kind": row["kind"], "pin": row["pin"], "instance": instance,
                          "owner": owner, "early": early, "late": late})
    return sinks


def read_declared(path, tolerance):
    """Scheduled offsets in the offsets record: table rows that name a loop and an offset beyond the tolerance."""
    declared = {}
    lines = Path(path).read_text().splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    for first, middle, last in zip(borders, borders[1:], borders[2:]):
        spans = [match.span() for match in re.finditer(r"=+", lines[first])]
        header = " ".join(lines[first + 1:middle])
        if not ("Macro" in header and "Offset" in header) or lines[middle] != lines[first]:
            continue
        for line in lines[middle + 1:last]:
            cells = [line[start:end if index < len(spans) - 1 else None].strip()
                     for index, (start, end) in enumerate(spans)]
            if len(cells) < 3 or not cells[0]:
                continue
            try:
                offset = float(cells[2])
            except ValueError:
                continue
            if cells[1] and abs(offset) > tolerance:
                declared[cells[0].strip("`")] = (cells[1], offset)
    return declared


def spread(sinks):
    low = min(sinks, key=lambda sink: sink["late"])
    high = max(sinks, key=lambda sink: sink["late"])
    return high["late"] - low["late"], low, high


def check_insertion(report, level, sinks, clocks, limits):
    for clock in clocks:
        own = [sink for sink in sinks if sink["clock"] == clock]
        if not own:
            report.check(f"{level}_insertion", False, f"{clock} reaches no clock sink")
            continue
        worst = max(own, key=lambda sink: sink["late"])
        report.check(f"{level}_insertion", worst["late"] <= limits[clock],
                     f"{clock} insertion {worst['late']:.1f} ps at {worst['pin']} over {len(own)} sinks"
                     f" (at most {limits[clock]:g})")


def check_skew(report, key, label, registers, limit):
    if not registers:
        report.check(key, False, f"{label}: no registers")
        return
    value, low, high = spread(registers)
    report.check(key, value <= limit, f"{label}: skew {value:.1f} ps over {len(registers)} registers,"
                 f" {low['pin']} to {high['pin']} (at most {limit:g})")


def check_offsets(report, level, sinks, declared, limit, tolerance):
    key = f"{level}_sram_offsets"
    macros = [sink for sink in sinks if sink["kind"] == "macro" and sink["owner"] == ""]
    if not macros:
        report.check(key, False, "no SRAM clock pin found")
        return
    means = {}
    for clock in {sink["clock"] for sink in macros}:
        registers = [sink["late"] for sink in sinks
                     if sink["clock"] == clock and sink["kind"] == "register" and sink["owner"] == ""]
        means[clock] = sum(registers) / len(registers) if registers else None
    used = set()
    for sink in sorted(macros, key=lambda sink: sink["pin"]):
        mean = means[sink["clock"]]
        if mean is None:
            report.check(key, False, f"{sink['pin']}: {sink['clock']} clocks no register to compare with")
            continue
        offset = sink["late"] - mean
        name = next((name for name in declared if sink["instance"] == name or sink["instance"].startswith(name + ".")),
                    None)
        text = f"{sink['pin']} offset {offset:+.1f} ps from the mean {sink['clock']} register"
        if name is not None:
            used.add(name)
            loop, listed = declared[name]
            report.check(key, abs(offset) <= limit and abs(offset - listed) <= tolerance,
                         f"{text}, declared {listed:+.1f} for the {loop}"
                         f" (at most {limit:g}, within {tolerance:g} of the record)")
        else:
            report.check(key, abs(offset) <= tolerance, f"{text}, not declared (at most {tolerance:g})")
    if level == "lane":
        for name in sorted(set(declared) - used):
            report.check(key, False, f"declared offset at {name} matches no SRAM of the layout")


def print_block_pins(blocks):
    """Arrival at each lane's clock pins at the top; shift mode times them together."""
    pins = defaultdict(dict)
    for sink in blocks:
        pins[sink["instance"]][sink["clock"]] = sink["late"]
    for instance in sorted(pins):
        arrivals = pins[instance]
        text = ", ".join(f"{clock} {arrivals[clock]:.1f} ps" for clock in sorted(arrivals))
        if "clk_core" in arrivals and "clk_ring" in arrivals:
            text += f", clk_ring {arrivals['clk_ring'] - arrivals['clk_core']:+.1f} ps from clk_core"
        print(f"note  {instance} clock pins: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-results", default="build/lane/results/asap7/gcr_lane/base")
    parser.add_argument("--top-results", default="build/top/results/asap7/gcr_top/base")
    parser.add_argument("--out", default="build/targets", help="folder for the arrivals and the timer's log")
    parser.add_argument("--arrivals", help="judge this arrivals file instead of running the timer")
    parser.add_argument("--offsets", default=str(target_checks.ROOT / "runs" / "offsets.rst"))
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=PS")
    parser.add_argument("--lane-skew", type=float, default=LANE_SKEW)
    parser.add_argument("--hierarchy-skew", type=float, default=HIERARCHY_SKEW)
    parser.add_argument("--offset-limit", type=float, default=OFFSET_LIMIT)
    parser.add_argument("--offset-tolerance", type=float, default=OFFSET_TOLERANCE)
    target_checks.add_pending_option(parser)
    args = parser.parse_args()

    limits = dict(INSERTION)
    for entry in args.insertion:
        clock, _, value = entry.partition("=")
        limits[clock] = float(value)
    level = args.level
    keys = [f"{level}_insertion", f"{level}_skew", f"{level}_sram_offsets"] + (["hierarchy_skew"] if level == "top" else [])
    report = target_checks.Report(args.pending)

    # Arrivals from the timer at SS, in the functional mode
    arrivals = Path(args.arrivals) if args.arrivals else Path(args.out) / f"{level}_clock_arrivals.tsv"
    failure = None
    if not args.arrivals:
        arrivals.unlink(missing_ok=True)
        files = target_checks.level_files(level, args.lane_results, args.top_results)
        failure = target_checks.run_sta("clock_arrivals.tcl", files, "SS", Path(args.out) / f"{level}_clock_arrivals.log",
                                        {"STA_OUTPUT": arrivals.resolve()})
    if failure is None and not arrivals.is_file():
        failure = f"no arrivals file {arrivals}"
    if failure is None:
        try:
            sinks = read_arrivals(arrivals)
            declared = read_declared(args.offsets, args.offset_tolerance)
        except (OSError, KeyError, ValueError) as error:
            failure = f"cannot read the arrivals or the offsets record: {error}"
    if failure is not None:
        for key in keys:
            report.check(key, False, f"cannot run: {failure}")
        return report.finish()

    blocks = [sink for sink in sinks if sink["kind"] == "block"]
    sinks = [sink for sink in sinks if sink["kind"] != "block"]
    check_insertion(report, level, sinks, CLOCKS[level], limits)

    # Skew of each clock over the registers; lockup latches and SRAMs are clocked apart on purpose
    registers = defaultdict(list)
    for sink in sinks:
        if sink["kind"] == "register":
            registers[(sink["clock"], sink["owner"])].append(sink)
    lanes = sorted({owner for _, owner in registers if owner})
    for clock in CLOCKS[level]:
        own = registers.get((clock, ""), [])
        if level == "lane":
            check_skew(report, "lane_skew", clock, own, args.lane_skew)
            continue
        check_skew(report, "top_skew", f"{clock}, the top's own registers", own, args.hierarchy_skew)
        if clock not in CLOCKS["lane"]:
            continue
        copies = sorted(owner for known, owner in registers if known == clock and owner)
        if copies != lanes or len(copies) != LANES:
            report.check("hierarchy_skew", False, f"{clock} reaches registers in {', '.join(copies) or 'no lane'},"
                         f" want {LANES} lanes")
        for owner in copies:
            check_skew(report, "hierarchy_skew", f"{clock} in {owner}", registers[(clock, owner)], args.lane_skew)
        everything = own + [sink for owner in copies for sink in registers[(clock, owner)]]
        check_skew(report, "hierarchy_skew", f"{clock}, the top and {len(copies)} lanes", everything,
                   args.hierarchy_skew)

    check_offsets(report, level, sinks, declared, args.offset_limit, args.offset_tolerance)
    print_block_pins(blocks)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
