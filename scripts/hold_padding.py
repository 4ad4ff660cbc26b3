#!/usr/bin/env python3
"""Group a final layout's hold buffers by start clock, end clock and the kind of pin they pad."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import target_checks

SYNCHRONIZER = re.compile(r"\.stage1\$")


def endpoint_kind(name, master, pin):
    if master == "port":
        return "port"
    if SYNCHRONIZER.search(name):
        return f"synchronizer first stage {pin}"
    if master.startswith("SDFH"):
        return f"scan flip-flop {pin}"
    if master.startswith("DFF"):
        return f"flip-flop {pin}"
    if master.startswith(("DLL", "DHL")):
        return f"latch {pin}"
    if master.startswith("fakeram"):
        return "SRAM"
    return f"{master} {pin}"


def read_paths(path):
    """Groups of (buffers, area, endpoints), and the untimed buffers; raises ValueError on anything else."""
    groups = defaultdict(lambda: [0, 0.0, 0])
    untimed = [0, 0.0]
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) >= 9 and len(fields) % 2 == 1:
            start, end, endpoint, master, pin = fields[1:6]
            group = groups[(start, end, endpoint_kind(endpoint, master, pin))]
            areas = [float(area) for area in fields[8::2]]
            group[0] += len(areas)
            group[1] += sum(areas)
            group[2] += 1
        elif fields[0] == "untimed" and len(fields) == 3:
            untimed[0] += 1
            untimed[1] += float(fields[2])
        else:
            raise ValueError(f"{path}: unexpected line {line!r}")
    return groups, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-results", default="build/lane/results/asap7/gcr_lane/base")
    parser.add_argument("--top-results", default="build/top/results/asap7/gcr_top/base")
    parser.add_argument("--sdc", help="constraints to time with; default the level's layout constraints")
    parser.add_argument("--corner", choices=("SS", "FF"), default="FF")
    parser.add_argument("--out", default="build/targets/hold_padding")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    stem = folder / f"{args.level}_{args.corner}"
    stem.with_suffix(".tsv").unlink(missing_ok=True)
    files = target_checks.level_files(args.level, args.lane_results, args.top_results)
    files["STA_SDC"] = Path(args.sdc).resolve() if args.sdc else target_checks.ROOT / "flow" / args.level / "flow.sdc"
    # The layout constraints read the functional ones from the project's root
    os.environ.setdefault("PROJECT_ROOT", str(target_checks.ROOT))
    failure = target_checks.run_sta("hold_padding.tcl", files, args.corner, stem.with_suffix(".log"),
                                    {"STA_OUTPUT": stem.with_suffix(".tsv").resolve()})
    if failure is not None:
        print(f"FAIL  hold_padding: cannot run: {failure}")
        return 1
    try:
        groups, untimed = read_paths(stem.with_suffix(".tsv"))
    except (OSError, ValueError) as error:
        print(f"FAIL  hold_padding: cannot run: {error}")
        return 1

    count = sum(group[0] for group in groups.values()) + untimed[0]
    area = sum(group[1] for group in groups.values()) + untimed[1]
    print(f"{args.level} at {args.corner}: {count} hold buffers, {area:.1f} um2")
    print(f"{'start':10} {'end':10} {'pin':34} {'buffers':>8} {'um2':>8} {'endpoints':>9}")
    for (start, end, kind), (buffers, group_area, endpoints) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{start:10} {end:10} {kind:34} {buffers:8d} {group_area:8.1f} {endpoints:9d}")
    print(f"{'':10} {'':10} {'on no timed path':34} {untimed[0]:8d} {untimed[1]:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
