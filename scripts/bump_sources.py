#!/usr/bin/env python3
"""Bump feed points on the top's M9 straps, as power sources for sign-off.

The bumps of each rail stand on a square grid, and the two rails' grids are
offset by half a pitch in both directions. A bump is centred on a strap of its
own rail and feeds every strap of that rail under its pad, at points spaced
along the strap. The result is printed as the [power] lines of the top's
sign-off configuration.
"""

import argparse
import re
import sys


def read_straps(def_path, layer):
    """M9 stripes of VDD and VSS: {net: [(x, y_low, y_high), ...]} in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nSPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    shape = re.compile(
        r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % layer)
    straps = {}
    net = None
    for line in section.split("\n"):
        header = re.match(r"\s*- (\S+)", line)
        if header:
            net = header.group(1)
        found = shape.search(line)
        if not found or net not in ("VDD", "VSS"):
            continue
        _, x1, y1, x2, y2 = found.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            continue
        low, high = sorted((int(y1), int(y2)))
        straps.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    return straps


def bump_points(straps, net, first_x, first_y, pitch, pad, step, die_height):
    """Feed points of one rail's bumps."""
    xs = sorted({x for x, _, _ in straps[net]})
    points = []
    columns = [x for x in xs if x >= first_x - 1e-6]
    column_xs = [columns[0]]
    for x in columns[1:]:
        if x - column_xs[-1] >= pitch - 1e-6:
            column_xs.append(x)
    y = first_y
    while y < die_height:
        for bump_x in column_xs:
            for x, low, high in straps[net]:
                if abs(x - bump_x) > pad / 2:
                    continue
                offset = -pad / 2
                while offset <= pad / 2 + 1e-6:
                    point_y = y + offset
                    if low <= point_y <= high:
                        points.append((x, round(point_y, 3)))
                    offset += step
        y += pitch
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="feed point spacing, um")
    parser.add_argument("--first-y", type=float, default=20.0, help="first VDD bump row, um")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    if "VDD" not in straps or "VSS" not in straps:
        sys.exit("no %s stripes of VDD and VSS in %s" % (args.layer, args.def_file))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", open(args.def_file).read())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
    die_height = int(die.group(4)) / units

    first_vdd = min(x for x, _, _ in straps["VDD"])
    vdd = bump_points(straps, "VDD", first_vdd, args.first_y, args.pitch, args.pad, args.step,
                      die_height)
    first_vss = min(x for x, _, _ in straps["VSS"] if x >= first_vdd + args.pitch / 2 - 5)
    vss = bump_points(straps, "VSS", first_vss, args.first_y + args.pitch / 2, args.pitch,
                      args.pad, args.step, die_height)

    print("[power]")
    for net, points in (("VDD", vdd), ("VSS", vss)):
        entries = ['["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in points]
        rows = [", ".join(entries[index:index + 4]) for index in range(0, len(entries), 4)]
        print("sources.%s = [\n    %s,\n]" % (net, ",\n    ".join(rows)))


if __name__ == "__main__":
    main()
