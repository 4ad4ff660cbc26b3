#!/usr/bin/env python3
"""Time each hand-off level from its own netlist, SPEF and SDC, and compare with its sign-off run."""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import target_checks

LEVELS = {"lane": "gcr_lane", "top": "gcr_top"}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# The timer and the sign-off command round differently; more than this is another view or layout.
MATCH_PS = 0.05
KIT_GROUPS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
              "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
              "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
TIMEOUT = 1800


def libraries(level, corner, handoff):
    paths = [target_checks.LIBRARY_DIR / f"asap7sc7p5t_{group.format(vt=vt, corner=corner)}"
             for vt in ("LVT", "RVT", "SLVT") for group in KIT_GROUPS]
    paths += [target_checks.LIBRARY_DIR / f"{macro}.lib" for macro in target_checks.SRAM_VIEWS]
    if level == "top":
        paths.append(Path(handoff) / "gcr_lane" / f"gcr_lane_{corner}.lib")
    return paths


def run(level, mode, corner, args):
    """One session; returns (setup, hold) in ps, or the reason it failed."""
    design = LEVELS[level]
    views = Path(args.handoff) / design
    out = Path(args.out) / f"{level}_{mode}_{corner}"
    files = {"CHECK_NETLIST": views / f"{design}.v", "CHECK_SPEF": views / f"{design}_{corner}.spef",
             "CHECK_SDC": views / f"{design}_{corner}.{mode}.sdc"}
    libs = libraries(level, corner, args.handoff)
    missing = [str(path) for path in list(files.values()) + libs if not path.is_file()]
    if missing:
        return f"missing {', '.join(missing[:3])}"
    env = {**{name: str(path) for name, path in files.items()}, "CHECK_DESIGN": design,
           "CHECK_LIBS": " ".join(str(path) for path in libs), "CHECK_OUTPUT": str(out.with_suffix(".tsv"))}
    out.with_suffix(".tsv").unlink(missing_ok=True)
    with open(out.with_suffix(".log"), "w") as log:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(target_checks.SCRIPTS / "handoff_check.tcl")],
                                    env={**os.environ, **env}, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"the timer did not finish: {error}"
    text = out.with_suffix(".log").read_text(errors="replace")
    if result.returncode != 0 or any(line.startswith(("Error", "ERROR")) for line in text.splitlines()):
        return f"the timer failed, see {out.with_suffix('.log')}"
    for line in text.splitlines():
        if line.startswith("held_gates\t"):
            count = line.split("\t")[1]
            if count != "0":
                print(f"note  {level} {mode} {corner}: {count} clock-gate enables held at 1 freed for the timer")
    try:
        values = dict(line.split("\t") for line in out.with_suffix(".tsv").read_text().splitlines())
        return float(values["setup"]), float(values["hold"])
    except (OSError, KeyError, ValueError) as error:
        return f"cannot read {out.with_suffix('.tsv')}: {error}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--top-signoff", help="the top's sign-off folder; default SIGNOFF_DIR/gcr_top")
    parser.add_argument("--out", default="build/handoff/check", help="folder for the timer's files and logs")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    sessions = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda session: run(*session, args), sessions))

    failed = 0
    reports = {}
    for (level, mode, corner), result in zip(sessions, results):
        label = f"{level} {mode} {corner}"
        if isinstance(result, str):
            print(f"FAIL  {label}: cannot run: {result}")
            failed += 1
            continue
        if level not in reports:
            try:
                folder = Path(args.top_signoff) if level == "top" and args.top_signoff \
                    else Path(args.signoff_dir) / LEVELS[level]
                reports[level] = json.loads((folder / "report.json").read_text())
            except (OSError, ValueError) as error:
                print(f"FAIL  {label}: no sign-off report: {error}")
                failed += 1
                continue
        for check, value in zip(("setup", "hold"), result):
            figure = reports[level].get("figures", {}).get(f"{check}_slack_{mode}_{corner}_ns")
            if figure is None:
                print(f"FAIL  {label} {check}: the sign-off report has no figure")
                failed += 1
                continue
            ok = abs(value - 1000 * figure) <= MATCH_PS
            failed += not ok
            print(f"{'ok  ' if ok else 'FAIL'}  {label} {check}: {value:.3f} ps from the views,"
                  f" {1000 * figure:.3f} ps at sign-off")
    print(f"{len(sessions) * 2 - failed} of {len(sessions) * 2} figures match")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
