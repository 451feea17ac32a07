#!/usr/bin/env python3
"""Say which drc windows of sign-off runs were drawn, and which hold given nets.

The sign-off command's drc report gives the number of windows that it drew,
not their places; its folder keeps the clip of each drawn window
(windowN.gds). A window is a tile of a grid of tiles of about 10 um over the
die, clipped with a small margin, so each clip's tile is the one that holds
the middle of its shapes. Prints the tiles of each run and their union as a
share of the die, by band of rows, and, where nets are named, which nets
have a wire in a drawn tile; their wires and vias are read from the DEF.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

TILE_UM = 10.0


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


def read_def(path, nets):
    die = None
    units = None
    wires = {}
    current = None
    in_nets = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                words = line.split()
                if words and words[0] == "-":
                    name = words[1].replace("\\", "")
                    current = name if name in nets else None
                    if current:
                        wires[current] = []
                if current and ("ROUTED" in line or "NEW" in line or line.lstrip().startswith("(")):
                    last = None
                    segment = []
                    for x, y in point.findall(line.split("+ ROUTED")[-1]):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        segment.append((x, y))
                        last = (x, y)
                    if segment:
                        wires[current].append(segment)
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, die, wires


def tiles_of(segment, tile_w, tile_h):
    tiles = set()
    for (x0, y0), (x1, y1) in zip(segment, segment[1:] or segment):
        steps = max(1, int(max(abs(x1 - x0) / tile_w, abs(y1 - y0) / tile_h) * 4))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            tiles.add((int(x // tile_w), int(y // tile_h)))
    return tiles


def window_tile(path, tile_w, tile_h):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    edges = []
    regions = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty() or region.count() < 2:
            continue
        bbox = region.bbox().to_dtype(layout.dbu)
        edges.append((bbox.left, bbox.right, bbox.bottom, bbox.top))
        regions.append(region)
    if len(edges) < 3:
        fail(f"too few layers to place the window of {path}")
    # Wires that leave the clip and the die's boundary stretch some layers'
    # boxes: the median of the layers' edges gives the tile. Where that box is
    # small (a sparse window), of the guess and its neighbours the tile that
    # holds the most drawn area is taken.
    left, right, bottom, top_edge = (sorted(values)[len(values) // 2] for values in zip(*edges))
    guess = (int((left + right) / 2 // tile_w), int((bottom + top_edge) / 2 // tile_h))
    if right - left > 0.8 * tile_w and top_edge - bottom > 0.8 * tile_h:
        return guess
    best = None
    for column in range(guess[0] - 1, guess[0] + 2):
        for row in range(guess[1] - 1, guess[1] + 2):
            tile = db.DBox(column * tile_w, row * tile_h, (column + 1) * tile_w, (row + 1) * tile_h)
            tile_region = db.Region(tile.to_itype(layout.dbu))
            area = sum((region & tile_region).area() for region in regions)
            if best is None or area > best[0]:
                best = (area, (column, row))
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", help="file of net names, one a line")
    arguments = parser.parse_args()

    nets = set()
    if arguments.nets:
        nets = set(line.strip() for line in open(arguments.nets) if line.strip())
        if not nets:
            fail(f"no nets in {arguments.nets}")
    units, die, wires = read_def(arguments.def_file, nets)
    missing = sorted(nets - set(wires))
    if missing:
        fail(f"nets not in the DEF: {', '.join(missing[:5])}")
    width, height = die[0] / units, die[1] / units
    columns, rows = math.ceil(width / TILE_UM), math.ceil(height / TILE_UM)
    tile_w, tile_h = width / columns, height / rows
    net_tiles = {}
    for net, segments in wires.items():
        net_tiles[net] = set()
        for segment in segments:
            net_tiles[net] |= tiles_of([(x / units, y / units) for x, y in segment], tile_w, tile_h)
    patched = set().union(*net_tiles.values())
    print(f"die {width:g} x {height:g} um in {columns} x {rows} tiles of {tile_w:.3f} x {tile_h:.3f} um")
    if nets:
        print(f"the {len(nets)} nets have wires in {len(patched)} tiles")

    drawn = set()
    for folder in arguments.drc:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            fail(f"no window clips in {folder}")
        tiles = set(window_tile(clip, tile_w, tile_h) for clip in clips)
        if len(tiles) != len(clips):
            fail(f"{folder}: {len(clips)} clips fall in {len(tiles)} tiles")
        hit = tiles & patched
        print(f"{folder}: {len(tiles)} windows" + (f", {len(hit)} of them hold the nets' wires" if nets else "")
              + (": " + " ".join(f"({c},{r})" for c, r in sorted(hit)) if hit else ""))
        drawn |= tiles
    total = columns * rows
    print(f"all runs: {len(drawn)} of {total} tiles drawn ({100.0 * len(drawn) / total:.1f}% of the die)")
    band = max(1, rows // 5)
    for low in range(0, rows, band):
        high = min(rows, low + band)
        count = sum(1 for column, row in drawn if low <= row < high)
        print(f"  rows {low} to {high - 1} (y = {low * tile_h:.1f} to {high * tile_h:.1f} um): "
              f"{count} of {columns * (high - low)} tiles drawn")
    if not nets:
        return 0
    covered = [net for net in sorted(net_tiles) if net_tiles[net] & drawn]
    print(f"all runs: {len(drawn)} windows; {len(patched & drawn)} of the nets' {len(patched)} tiles drawn; "
          f"{len(covered)} of {len(nets)} nets have a wire in a drawn window")
    for net in sorted(net_tiles):
        share = len(net_tiles[net] & drawn)
        print(f"  {net}: {share} of {len(net_tiles[net])} tiles drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
