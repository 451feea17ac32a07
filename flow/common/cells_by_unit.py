#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, from the first level of each instance path."""
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?([^\s(]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def cell_areas(folder):
    areas = {}
    for path in Path(folder).glob("*_SS_*.lib*"):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*area\s*:", line):
                    areas[cell] = float(line.split(":")[1].strip(" ;\n"))
                    cell = None
    for path in Path(folder).glob("fakeregfile_*.lib"):
        text = path.read_text()
        areas[path.stem] = float(re.search(r"area\s*:\s*([0-9.]+)", text).group(1))
    return areas


def unit_of(instance):
    if "." not in instance:
        return "(partition level)"
    return re.sub(r"(\[[0-9]+\]|[0-9]+)$", "", instance.split(".")[0])


def main():
    netlist, library_folder = sys.argv[1], sys.argv[2]
    areas = cell_areas(library_folder)
    rows = defaultdict(lambda: {"cells": 0, "registers": 0, "slvt": 0, "area": 0.0, "macros": 0})
    for master, instance in INSTANCE.findall(Path(netlist).read_text()):
        if master in KEYWORDS:
            continue
        if master not in areas:
            sys.exit(f"cells_by_unit.py: no area for {master}")
        row = rows[unit_of(instance)]
        row["area"] += areas[master]
        if master.startswith("fakeregfile"):
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["registers"] += master.startswith(("DFF", "SDF"))
        row["slvt"] += master.endswith("_SL")
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "registers", "slvt", "area", "macros")}
    print(f"{'unit':<20} {'cells':>7} {'registers':>9} {'SLVT':>6} {'macros':>6} {'area um2':>9}")
    for unit in sorted(rows, key=lambda name: -rows[name]["cells"]):
        row = rows[unit]
        print(f"{unit:<20} {row['cells']:>7} {row['registers']:>9} {row['slvt']:>6} {row['macros']:>6} {row['area']:>9.1f}")
    print(f"{'total':<20} {total['cells']:>7} {total['registers']:>9} {total['slvt']:>6} {total['macros']:>6} {total['area']:>9.1f}")
    print(f"SLVT share {100.0 * total['slvt'] / total['cells']:.1f}% of cells")


if __name__ == "__main__":
    main()
