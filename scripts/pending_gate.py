#!/usr/bin/env python3
"""Run one of the project's own checks under its key in signoff/pending.

A check that fails while its key is listed is reported as a known miss and
does not stop the build; a failure that is not listed fails it. A listed key
whose check passes is reported, so that the row can be removed.
"""

import argparse
import subprocess
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="the check's key, without a colon")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if ":" in args.key or not command:
        parser.error("give a key without a colon and a command after --")

    rows = pending_rows(Path(args.pending))
    result = subprocess.run(command)
    listed = args.key in rows
    if result.returncode == 0:
        if listed:
            print(f"PASS  {args.key}: passes, but signoff/pending still lists it")
        else:
            print(f"PASS  {args.key}")
        return 0
    if listed:
        print(f"KNOWN MISS  {args.key}: {rows[args.key]}")
        return 0
    print(f"FAIL  {args.key}: exit {result.returncode}, not listed in signoff/pending")
    return 1


if __name__ == "__main__":
    sys.exit(main())
