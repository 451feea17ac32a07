#!/usr/bin/env python3
"""Compare the block's timing model with flat timing at its ports, one corner at a time."""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

# PORT GROUPS
# The first pattern that matches names the group.
GROUPS = [
    ("stream inputs", "strm[0-7]_*", "input"),
    ("stream credits", "strm[0-7]_credit", "output"),
    ("engine oldest tag", "strm_oldest_tag*", "input"),
    ("output ready", "out_ready", "input"),
    ("output beat", "out_*", "output"),
    ("ring inputs", "ring_*", "input"),
    ("ring outputs", "ring_*", "output"),
    ("scan inputs", "scan_in*", "input"),
    ("scan outputs", "scan_out*", "output"),
    ("resets", "*rst_n", "input"),
]
FIGURES = {"input": ("setup", "hold"), "output": ("clock to output, late", "clock to output, early")}


class Failure(Exception):
    pass


def read(path):
    file = Path(path)
    if not file.is_file():
        raise Failure(f"{path} is missing")
    with file.open() as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "direction", "clock", "late_ps", "early_ps"}:
        raise Failure(f"{path} holds no port figures")
    return {row["port"]: row for row in rows}


def group_of(port, direction):
    for name, pattern, kind in GROUPS:
        if kind == direction and fnmatch.fnmatchcase(port, pattern):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="port figures of the timing model")
    parser.add_argument("--flat", required=True, help="port figures of flat timing")
    args = parser.parse_args()

    try:
        model, flat = read(args.model), read(args.flat)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"COMPARE {args.corner} FAIL")
        return 1

    failed = False
    missing = sorted(set(model) ^ set(flat))
    if missing:
        failed = True
        print(f"FAIL {len(missing)} ports are in one list only, first {missing[0]}")

    # DIFFERENCES
    # Model less flat, by group and figure; a port that one side times and
    # the other does not is counted apart.
    worst = {}
    one_sided = {}
    for port in sorted(set(model) & set(flat)):
        direction = model[port]["direction"]
        group = group_of(port, direction)
        for column, figure in zip(("late_ps", "early_ps"), FIGURES[direction]):
            mine, theirs = model[port][column], flat[port][column]
            key = (group, figure)
            if "none" in (mine, theirs):
                if mine != theirs:
                    one_sided.setdefault(key, []).append(f"{port} (model {mine}, flat {theirs})")
                continue
            difference = float(mine) - float(theirs)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port, float(mine), float(theirs))

    print(f"{'corner':6} {'ports':20} {'figure':24} {'model - flat':>12}  {'model':>8} {'flat':>8}  port")
    for (group, figure), (difference, port, mine, theirs) in sorted(worst.items()):
        print(f"{args.corner:6} {group:20} {figure:24} {difference:+12.1f}  {mine:8.1f} {theirs:8.1f}  {port}")
    for (group, figure), ports in sorted(one_sided.items()):
        print(f"{args.corner:6} {group:20} {figure:24} {'one side':>12}  {len(ports)} ports, first {ports[0]}")

    if not worst:
        failed = True
        print("FAIL no port has a figure on both sides")
    else:
        difference, port, mine, theirs = max(worst.values(), key=lambda entry: abs(entry[0]))
        print(f"LARGEST {args.corner} {difference:+.1f} ps at {port} (model {mine:.1f}, flat {theirs:.1f})")
    print(f"COMPARE {args.corner} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
