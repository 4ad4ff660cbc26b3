#!/usr/bin/env python3
"""Hold a final layout to the specification's SLVT, hold-buffer and scan chain targets."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import check_floorplan
import target_checks

# Targets of the specification
SLVT_SHARE = 32.0
HOLD_SHARE = 7.0
# Taps, fill and decap are physical cells; they come in every Vt and do no logic.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
# Hold repair names each buffer that it inserts hold<N>.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def lef_paths(extra):
    platform = target_checks.LIBRARY_DIR.parent.parent / "lef"
    paths = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    paths += sorted(platform.glob("fakeram*.lef"))
    return [str(path) for path in paths] + list(extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the lane's abstract")
    parser.add_argument("--slvt-share", type=float, default=SLVT_SHARE, help="limit in percent of cells")
    parser.add_argument("--hold-share", type=float, default=HOLD_SHARE, help="limit in percent of cell area")
    parser.add_argument("--chains", type=int, default=check_floorplan.SCAN_CHAINS)
    parser.add_argument("--chain-spread", type=float, default=100 * check_floorplan.CHAIN_SPREAD,
                        help="limit in percent of the longest chain")
    target_checks.add_pending_option(parser)
    args = parser.parse_args()

    level = args.level
    keys = [f"{level}_slvt", f"{level}_hold_buffers", f"{level}_final_chains"]
    report = target_checks.Report(args.pending)
    paths = lef_paths(args.lef)
    missing = [path for path in paths + [args.def_file] if not Path(path).is_file()]
    if missing:
        for key in keys:
            report.check(key, False, "cannot run: missing " + ", ".join(missing))
        return report.finish()
    lefs = check_floorplan.read_lefs(paths)
    design = check_floorplan.read_def(args.def_file)

    # Standard cells of this level: macros and hardened lanes are left out
    cells = {}
    unknown = set()
    for name, component in design["components"].items():
        lef = lefs.get(component["master"])
        if lef is None:
            unknown.add(component["master"])
        elif not lef["class"].startswith("BLOCK"):
            cells[name] = (component["master"], lef["size"][0] * lef["size"][1])
    if unknown or not cells:
        text = "no LEF view of " + ", ".join(sorted(unknown)[:5]) if unknown else "the layout holds no standard cell"
        for key in keys:
            report.check(key, False, f"cannot run: {text}")
        return report.finish()

    # SLVT share of the logic cells
    logic = {name: master for name, (master, _) in cells.items() if not PHYSICAL.match(master)}
    slvt = sum(1 for master in logic.values() if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    report.check(f"{level}_slvt", share <= args.slvt_share,
                 f"SLVT {slvt} of {len(logic)} cells, {share:.1f}% (at most {args.slvt_share:g}%;"
                 f" taps, fill and decap not counted)")

    # Hold buffers against standard-cell area, taps included, fill and decap excluded
    placed = {name: (master, area) for name, (master, area) in cells.items() if not FILL.match(master)}
    total = sum(area for _, area in placed.values())
    hold = {name: (master, area) for name, (master, area) in placed.items() if HOLD_BUFFER.match(name)}
    hold_area = sum(area for _, area in hold.values())
    share = 100.0 * hold_area / total
    masters = Counter(master for master, _ in hold.values())
    report.check(f"{level}_hold_buffers", share < args.hold_share,
                 f"hold buffers {len(hold)}, {hold_area:.1f} of {total:.1f} um2, {share:.2f}%"
                 f" (under {args.hold_share:g}%; " + ", ".join(f"{count} {master}" for master, count in
                                                             masters.most_common(3)) + ")")

    # Scan chains through the final netlist, lanes stepped over at the top
    inputs = sum(1 for pin in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin))
    chains = check_floorplan.trace_chains(design, lefs, inputs)
    lengths = [flops for flops, _ in chains]
    complete = sum(1 for _, reached in chains if reached)
    report.check(f"{level}_final_chains", complete == inputs == args.chains,
                 f"{complete} of {inputs} scan chains traced from scan_in to scan_out (want {args.chains})")
    if complete and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report.check(f"{level}_final_chains", spread <= args.chain_spread,
                     f"chain lengths {min(lengths)} to {max(lengths)} flops, spread {spread:.1f}%"
                     f" (at most {args.chain_spread:g}%)")
    else:
        report.check(f"{level}_final_chains", False, "the scan chains hold no flops")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
