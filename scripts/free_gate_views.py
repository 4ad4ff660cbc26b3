#!/usr/bin/env python3
"""Copy a Liberty file with the open clock gate's falling CLK to GCLK arc made unconditional."""

import argparse
import os
import re
import sys
import threading
from pathlib import Path

# The gate passes the clock when its enable or its test enable is at 1
OPEN_CONDITION = "(ENA) + (!ENA * SE)"
GATE_CELL = re.compile(r'^\s*cell\s*\(\s*"?ICG')
TIMING_GROUP = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
WHEN = re.compile(r'^(\s*)when\s*:\s*"([^"]*)"\s*;\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")


def free(lines):
    """The lines with each open gate's conditional fall arc unconditioned; returns (lines, count)."""
    depth = 0
    gate_depth = None
    timing_depth = None
    group = []
    freed = 0
    out = []
    for line in lines:
        if gate_depth is None and GATE_CELL.match(line):
            gate_depth = depth
        if gate_depth is not None and timing_depth is None and TIMING_GROUP.match(line):
            timing_depth = depth
        if timing_depth is not None:
            group.append(line)
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")

        # A timing group is judged whole, since its when may stand before its type
        if timing_depth is not None and depth <= timing_depth:
            kinds = [match.group(1) for match in map(TIMING_TYPE.match, group) if match]
            combinational = any(kind.startswith("combinational") for kind in kinds)
            for index, text in enumerate(group):
                match = WHEN.match(text)
                if combinational and match and match.group(2) == OPEN_CONDITION:
                    group[index] = match.group(1) + "\n"
                    freed += 1
            out += group
            group = []
            timing_depth = None
        if gate_depth is not None and depth <= gate_depth:
            gate_depth = None
    return out + group, freed


def write_copy(source, copy):
    """Write the freed copy of source; returns the number of arcs freed, and writes nothing where that is 0."""
    lines, freed = free(Path(source).read_text().splitlines(keepends=True))
    if freed == 0:
        return 0

    # Sessions side by side may ask for the same copy, so none may read it half written
    copy = Path(copy)
    copy.parent.mkdir(parents=True, exist_ok=True)
    staged = copy.with_name(f"{copy.name}.{os.getpid()}.{threading.get_ident()}.part")
    staged.write_text("".join(lines))
    staged.replace(copy)
    return freed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's Liberty file")
    parser.add_argument("copy", help="the run-time copy to write")
    args = parser.parse_args()

    freed = write_copy(args.source, args.copy)
    if freed == 0:
        print(f"ERROR: {args.source} has no clock gate arc under {OPEN_CONDITION}", file=sys.stderr)
        return 1
    print(f"{args.copy}: {freed} clock gate arcs freed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
