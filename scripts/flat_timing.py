#!/usr/bin/env python3
"""Time the top flat with the final netlists and parasitics of its four lanes."""

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import target_checks

MODES = ("func", "shift")
# scan_en as each mode's case analysis holds it
SCAN_ENABLE = {"func": "0", "shift": "1"}
CORNERS = ("SS", "FF")
PATHS_SHOWN = 5


def session_name(mode, corner):
    return f"{mode}_{corner}"


def read_summary(path):
    """Slack, lane-boundary paths and scan lines of one session; raises ValueError on anything else."""
    slack = {}
    paths = {"setup": [], "hold": []}
    scan = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 4:
            slack[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "path" and len(fields) == 5:
            paths[fields[1]].append((float(fields[2]), fields[3], fields[4]))
        elif fields[0] == "enable" and len(fields) == 4:
            scan["enable"] = (fields[1], int(fields[2]), int(fields[3]))
        elif fields[0] == "scan_inputs" and len(fields) == 4:
            scan["inputs"] = tuple(int(field) for field in fields[1:])
        elif fields[0] == "reset_bypass" and len(fields) == 4:
            scan["bypass"] = tuple(int(field) for field in fields[1:])
        else:
            raise ValueError(f"{path}: unexpected line {line!r}")
    if set(slack) != {"setup", "hold"}:
        raise ValueError(f"{path}: setup or hold slack missing")
    if not {"enable", "inputs"} <= set(scan):
        raise ValueError(f"{path}: scan enable or scan input counts missing")
    return slack, paths, scan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-results", default="build/lane/results/asap7/gcr_lane/base")
    parser.add_argument("--top-results", default="build/top/results/asap7/gcr_top/base")
    parser.add_argument("--out", default="build/targets/flat", help="folder for the sessions' summaries and logs")
    parser.add_argument("--summaries", help="judge the summaries in this folder instead of running the timer")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, about 4 GB each")
    parser.add_argument("--paths", type=int, default=PATHS_SHOWN, help="lane-boundary paths shown per check")
    target_checks.add_pending_option(parser)
    args = parser.parse_args()

    report = target_checks.Report(args.pending)
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    folder = Path(args.summaries or args.out)
    failures = {}

    # One corner a session, since a second corner loaded mixes the generated clocks' latencies
    if not args.summaries:
        folder.mkdir(parents=True, exist_ok=True)

        def run(session):
            mode, corner = session
            stem = folder / session_name(mode, corner)
            for suffix in (".tsv", ".rpt"):
                stem.with_suffix(suffix).unlink(missing_ok=True)
            files = target_checks.level_files("top", args.lane_results, args.top_results, mode)
            return target_checks.run_sta("flat_timing.tcl", files, corner, stem.with_suffix(".log"),
                                         {"STA_OUTPUT": stem.with_suffix(".tsv").resolve(),
                                          "STA_REPORT": stem.with_suffix(".rpt").resolve(),
                                          "STA_PATHS": args.paths,
                                          "STA_SCAN_ENABLE": SCAN_ENABLE[mode]})

        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for session, failure in zip(sessions, pool.map(run, sessions)):
                if failure is not None:
                    failures[session] = failure

    for mode, corner in sessions:
        label = f"{mode} {corner}"
        if (mode, corner) in failures:
            report.check("flat_timing", False, f"{label}: cannot run: {failures[(mode, corner)]}")
            continue
        try:
            slack, paths, scan = read_summary(folder / f"{session_name(mode, corner)}.tsv")
        except (OSError, ValueError) as error:
            report.check("flat_timing", False, f"{label}: cannot run: {error}")
            continue

        # The scan exceptions hold only where case analysis gives every SE pin the mode's scan_en
        held, pins, matching = scan["enable"]
        report.check("flat_timing", held == SCAN_ENABLE[mode] and pins > 0 and matching == pins,
                     f"{label} scan_en {held} on {matching} of {pins} scan flip-flops' SE pins")
        if mode == "shift":
            if "bypass" not in scan:
                report.check("flat_timing", False, f"{label}: cannot run: no reset bypass line")
            else:
                stages, cases, proved = scan["bypass"]
                report.check("flat_timing", stages > 0 and cases > 0 and proved == cases,
                             f"{label} reset bypass: {proved} of {cases} cases of the pins that reset synchronizer stages reach follow the reset ports alone,"
                             f" whatever {stages} synchronizer stages hold")
        pin_count, setup_checked, hold_checked = scan["inputs"]
        print(f"      {label} SI pins {pin_count}: {setup_checked} with a setup check, {hold_checked} with a hold check")

        for check in ("setup", "hold"):
            worst, total = slack[check]
            crossing = sorted(paths[check])
            text = f"{label} {check} WNS {worst:.1f} ps, TNS {total:.1f} ps"
            if crossing:
                value, start, end = crossing[0]
                text += f"; worst across a lane pin {value:.1f} ps, {start} to {end}"
            else:
                text += "; no path across a lane pin"
            report.check("flat_timing", worst >= 0.0 and bool(crossing) and crossing[0][0] >= 0.0, text)
            for value, start, end in crossing[1:args.paths]:
                print(f"      {label} {check} {value:9.1f} ps  {start} -> {end}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
