#!/usr/bin/env python3
"""Print the top's die or core area from the partition's abstract and the floorplan's margins."""

import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08


def on_grid(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("die", "core"):
        sys.exit("usage: outline.py die|core PARTITION_LEF")
    text = open(sys.argv[2]).read()
    size = re.search(r"^MACRO\s+scu_partition\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not size:
        sys.exit(f"outline.py: no size of scu_partition in {sys.argv[2]}")
    width, height = float(size.group(1)), float(size.group(2))
    band = float(os.environ["SCU_EDGE_BAND"])
    channel = float(os.environ["SCU_CHANNEL"])
    spine = float(os.environ["SCU_SPINE"])

    # Two rows of four partitions with the spine between them and a band for the
    # port buffers north and south; the columns reach the core's west and east edges.
    core_width = on_grid(4 * width + 3 * channel, SITE_WIDTH)
    core_height = on_grid(2 * height + spine + 2 * band - 2 * CORE_MARGIN, ROW_HEIGHT)
    if sys.argv[1] == "die":
        print(f"0 0 {core_width + 2 * CORE_MARGIN:.3f} {core_height + 2 * CORE_MARGIN:.3f}")
    else:
        print(f"{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {core_width + CORE_MARGIN:.3f} {core_height + CORE_MARGIN:.3f}")


if __name__ == "__main__":
    main()
