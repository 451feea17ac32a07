#!/usr/bin/env python3
"""List the cells of Liberty files that are not spare masters, one a line."""
import argparse
import gzip
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()
    words = os.environ.get("SCU_SPARE_MIX", "").split()
    if not words or len(words) % 2:
        print("FAIL SCU_SPARE_MIX is not set as master and count pairs")
        sys.exit(1)
    keep = set(words[0::2])
    keep.add(os.environ.get("SCU_SPARE_TIE_HIGH", ""))
    keep.add(os.environ.get("SCU_SPARE_TIE_LOW", ""))
    cells = set()
    for path in arguments.libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", library.read(), re.M))
    if not keep & cells:
        print("FAIL no spare master in the libraries")
        sys.exit(1)
    for cell in sorted(cells - keep):
        print(cell)


if __name__ == "__main__":
    main()
