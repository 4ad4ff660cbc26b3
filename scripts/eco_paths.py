#!/usr/bin/env python3
"""Worst setup and hold paths through an ECO's new cells, flat with the lanes,
in the functional mode at SS and FF; fails where a session cannot run, finds
no path or a negative slack. In shift, scan_en at 1 leaves the registers' D
pins, which the new cells drive, without timed paths."""

import argparse
import sys
from pathlib import Path

import target_checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--cells", default="eco1_*", help="name pattern of the new cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    print(f"{'session':12} {'check':6} {'slack ps':>9} {'paths':>6}  endpoint")
    for mode in ("func",):
        for corner in ("SS", "FF"):
            stem = folder / f"{mode}_{corner}"
            files = target_checks.level_files("top", args.lane_results, args.top_results, mode)
            failure = target_checks.run_sta("eco_paths.tcl", files, corner, stem.with_suffix(".log"),
                                            {"STA_ECO_CELLS": args.cells,
                                             "STA_OUTPUT": stem.with_suffix(".tsv").resolve(),
                                             "STA_REPORT": stem.with_suffix(".rpt").resolve()})
            if failure:
                print(f"FAIL {mode} {corner}: {failure}")
                failed = True
                continue
            for line in stem.with_suffix(".tsv").read_text().splitlines():
                kind, slack, count, endpoint = line.split("\t")
                print(f"{mode + ' ' + corner:12} {kind:6} {float(slack):9.1f} {count:>6}  {endpoint}")
                failed |= float(slack) < 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
