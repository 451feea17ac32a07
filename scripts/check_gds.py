#!/usr/bin/env python3
"""Check that the block's GDS is the one its sign-off judged and holds the partitions' layout."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

import klayout.db as db


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_hash(report_path, key):
    path = Path(report_path)
    if not path.is_file():
        raise Failure(f"sign-off report {report_path} is missing")
    inputs = json.loads(path.read_text()).get("inputs", {})
    if key not in inputs:
        raise Failure(f"{report_path} lists no input {key}")
    return inputs[key]


def load(path):
    if not Path(path).is_file():
        raise Failure(f"GDS {path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    return layout


# Distinct shapes of one cell by layer and datatype, and how many it holds in all.
def cell_shapes(layout, cell):
    found, total = {}, 0
    for index in layout.layer_indexes():
        texts = [str(shape) for shape in cell.shapes(index).each()]
        if texts:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = set(texts)
            total += len(texts)
    return found, total


def instances_of(parent, child):
    return sum(1 for instance in parent.each_inst() if instance.cell_index == child.cell_index())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--judged", action="append", default=[],
                        help="FILE or FILE=NAME: a file that the top's sign-off judged, under its name there")
    parser.add_argument("--partition-gds", required=True, help="the partition's own GDS")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--partition-judged", action="append", default=[],
                        help="FILE or FILE=NAME: a file that the partition's sign-off judged")
    parser.add_argument("--partition", default="scu_partition")
    parser.add_argument("--partition-count", type=int, default=8)
    parser.add_argument("--abstract", action="append", default=[], help="a cell that must stay empty")
    args = parser.parse_args()

    failed = False

    def check(passed, text):
        nonlocal failed
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        # JUDGED FILES
        if args.gds not in [pair.partition("=")[0] for pair in args.judged]:
            raise Failure(f"{args.gds} is not among the files to hold to the sign-off")
        for report, pairs in ((args.report, args.judged), (args.partition_report, args.partition_judged)):
            for pair in pairs:
                path, _, key = pair.partition("=")
                if not Path(path).is_file():
                    raise Failure(f"{path} is missing")
                digest, judged = sha256(path), judged_hash(report, key or path)
                check(digest == judged, f"{path} sha256 {digest[:16]} is the one that {report} judged ({judged[:16]})")

        # PARTITION LAYOUT
        if not Path(args.partition_gds).is_file():
            raise Failure(f"GDS {args.partition_gds} is missing")
        block = load(args.gds)
        own = load(args.partition_gds)
        top = block.top_cell()
        merged = block.cell(args.partition)
        if merged is None:
            raise Failure(f"{args.gds} has no cell {args.partition}")
        placed = instances_of(top, merged)
        check(placed == args.partition_count, f"{top.name} places {args.partition} {placed} times")
        # The cell and every cell below it must hold the partition's own
        # shapes. Cells that the top's library shares are merged by name, and
        # may then hold each shape twice, which changes no geometry.
        names = [own.top_cell().name] + sorted(own.cell(index).name for index in own.top_cell().called_cells())
        differ, doubled, shapes = [], 0, 0
        for name in names:
            mine, mine_total = cell_shapes(block, block.cell(name)) if block.cell(name) else ({}, 0)
            theirs, theirs_total = cell_shapes(own, own.cell(name))
            shapes += theirs_total
            if mine != theirs:
                differ.append(name)
            elif mine_total != theirs_total:
                doubled += 1
        check(shapes > 0 and not differ,
              f"{args.partition} and the {len(names) - 1} cells below it hold the shapes of its own GDS "
              f"({shapes} shapes)" + (f"; {len(differ)} cells differ, first {differ[0]}" if differ else ""))
        if doubled:
            print(f"NOTE {doubled} cells shared with the top hold their shapes more than once")

        # ABSTRACT CELLS
        for name in args.abstract:
            cell = block.cell(name)
            if cell is None:
                check(False, f"no cell {name}")
                continue
            shapes = sum(cell_shapes(block, block.cell(index))[1] for index in [cell.cell_index(), *cell.called_cells()])
            check(shapes == 0, f"{name} is an empty cell ({shapes} shapes), its layout comes from its owner")
    except Failure as error:
        check(False, str(error))

    print("GDS CHECK FAIL" if failed else "GDS CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
