#!/usr/bin/env python3
"""Copy of an SDF without the timing checks of the named registers"""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*\(CELL\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*([^)]*)\)\s*$")
TIMINGCHECK = re.compile(r"^\s*\(TIMINGCHECK\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def register_path(instance):
    # u_cdc.u_request_sync.stage1$_DFF_PP0_ is the register u_cdc.u_request_sync.stage1
    return instance.split("$", 1)[0]


def depth_change(line):
    return line.count("(") - line.count(")")


def drop_checks(lines, registers):
    output = []
    dropped = {name: [] for name in registers}
    instance = None
    skipping = 0
    for line in lines:
        if skipping:
            skipping += depth_change(line)
            continue
        if CELL.match(line):
            instance = None
        match = INSTANCE.match(line)
        if match:
            instance = unescape(match.group(1))
        if TIMINGCHECK.match(line) and instance is not None \
                and register_path(instance) in registers:
            dropped[register_path(instance)].append(instance)
            skipping = depth_change(line)
            continue
        output.append(line)
    return output, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("registers", nargs="+", help="register paths whose checks go")
    args = parser.parse_args()

    lines = args.sdf.read_text().splitlines(keepends=True)
    output, dropped = drop_checks(lines, set(args.registers))

    # A name that matches no cell, or several, is an error, so that a renamed register
    # never keeps its checks unnoticed.
    failed = False
    for name in args.registers:
        cells = dropped[name]
        if len(cells) != 1:
            print(f"drop_checks: {name} matches {len(cells)} cells with timing checks "
                  f"in {args.sdf}, not one", file=sys.stderr)
            failed = True
        else:
            print(f"drop_checks: no timing checks on {cells[0]}")
    if failed:
        return 1
    args.output.write_text("".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
