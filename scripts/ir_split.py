#!/usr/bin/env python3
"""Hold the static drop of the lane and the top to the specification's split of the 3% limit."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import target_checks

# The specification's split, in percent of the supply per rail
LANE_SHARE = 0.5
TOP_SHARE = 2.5
TOTAL = 3.0
LEVELS = {"lane": "gcr_lane", "top": "gcr_top"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_drops(report_path, layout):
    """Drop in percent of the supply for each rail, from the sign-off run's ir check; raises ValueError."""
    path = Path(report_path)
    if not path.is_file():
        raise ValueError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path} holds no ir check")

    # A report of another layout says nothing about this one
    if not Path(layout).is_file():
        raise ValueError(f"no layout {layout}")
    if digest(layout) not in report.get("inputs", {}).values():
        raise ValueError(f"{path} was not made from {layout}")

    drops = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item["status"] == "error" or not match:
            raise ValueError(f"{path}: {item['name']} has no figure: {item.get('text', '')}")
        drops[item["name"].split("/", 1)[1]] = (float(match.group(1)), item["text"])
    if not drops:
        raise ValueError(f"{path}: the ir check gives no drop (status {ir.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff", help="the sign-off runs, one folder a level")
    parser.add_argument("--top-signoff", help="the top's run, when it is not SIGNOFF_DIR/gcr_top (an ECO's top)")
    parser.add_argument("--lane-def", default="build/lane/results/asap7/gcr_lane/base/6_final.def")
    parser.add_argument("--top-def", default="build/top/results/asap7/gcr_top/base/6_final.def")
    parser.add_argument("--lane-share", type=float, default=LANE_SHARE)
    parser.add_argument("--top-share", type=float, default=TOP_SHARE)
    parser.add_argument("--total", type=float, default=TOTAL)
    target_checks.add_pending_option(parser)
    args = parser.parse_args()

    report = target_checks.Report(args.pending)
    limits = {"lane": args.lane_share, "top": args.top_share}
    layouts = {"lane": args.lane_def, "top": args.top_def}
    runs = {level: Path(args.signoff_dir) / name for level, name in LEVELS.items()}
    if args.top_signoff:
        runs["top"] = Path(args.top_signoff)
    drops = {}
    for level in LEVELS:
        name = runs[level].name
        try:
            drops[level] = read_drops(runs[level] / "report.json", layouts[level])
        except (ValueError, OSError, KeyError, TypeError) as error:
            report.check(f"{level}_ir_drop", False, f"cannot run: {error}")
            continue
        for rail, (share, text) in sorted(drops[level].items()):
            report.check(f"{level}_ir_drop", share <= limits[level],
                         f"{rail} drop {share:.3g}% of the supply in {name}"
                         f" (at most {limits[level]:g}%; {text.split(', ', 1)[-1]})")

    # Both levels' drops add on each rail
    if len(drops) < 2:
        report.check("ir_split", False, "cannot run: the drop of both levels is needed")
        return report.finish()
    rails = sorted(set(drops["lane"]) | set(drops["top"]))
    for rail in rails:
        if rail not in drops["lane"] or rail not in drops["top"]:
            report.check("ir_split", False, f"{rail} is analysed at one level only")
            continue
        total = drops["lane"][rail][0] + drops["top"][rail][0]
        report.check("ir_split", total <= args.total,
                     f"{rail} drop {drops['lane'][rail][0]:.3g}% in the lane and {drops['top'][rail][0]:.3g}%"
                     f" at the top, {total:.3g}% together (at most {args.total:g}%)")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
