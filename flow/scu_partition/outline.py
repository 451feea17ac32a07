#!/usr/bin/env python3
"""Print the partition's die or core area, sized from the synthesized netlist for the routed utilization."""

import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from cells_by_unit import INSTANCE, KEYWORDS, cell_areas  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 2.16


def on_grid(value, step):
    return round(round(value / step) * step, 3)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("die", "core"):
        sys.exit("usage: outline.py die|core NETLIST LIBRARY_FOLDER")
    areas = cell_areas(sys.argv[3])
    synthesized = 0.0
    for master, _ in INSTANCE.findall(Path(sys.argv[2]).read_text()):
        if master in KEYWORDS:
            continue
        if master not in areas:
            sys.exit(f"outline.py: no area for {master}")
        synthesized += areas[master]

    # The routed area follows the synthesized one by the growth that the last
    # routed run measured, and the core holds it at the routed utilization.
    growth = float(os.environ["SCU_ROUTED_AREA"]) / float(os.environ["SCU_SYNTHESIZED_AREA"])
    utilization = float(os.environ["SCU_ROUTED_UTILIZATION"]) / 100
    core_area = synthesized * growth / utilization
    aspect = float(os.environ["SCU_ASPECT"])
    width = on_grid(math.sqrt(core_area * aspect), SITE_WIDTH)
    height = on_grid(core_area / width, ROW_HEIGHT)
    if sys.argv[1] == "die":
        print(f"0 0 {width + 2 * CORE_MARGIN:.3f} {height + 2 * CORE_MARGIN:.3f}")
    else:
        print(f"{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {width + CORE_MARGIN:.3f} {height + CORE_MARGIN:.3f}")


if __name__ == "__main__":
    main()
