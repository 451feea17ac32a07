#!/usr/bin/env python3
"""Hold the block's LEF abstract to its routed DEF and to the floorplan's pin sides."""

import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLY_NETS = ("VDD", "VSS")


class Failure(Exception):
    pass


def read_text(path, what):
    file = Path(path)
    if not file.is_file():
        raise Failure(f"{what} {path} is missing")
    return file.read_text()


def rounded(box):
    return tuple(round(value, 3) for value in box)


# DEF PINS
# Each pin's shapes in microns on the die; supply pins keep their rectangles as placed at the origin.
def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Failure(f"{path} has no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise Failure(f"{path}: pin {name} is not placed")
        if place.group(3) != "N":
            raise Failure(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not handle")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            left, bottom, right, top = (int(value) for value in corners)
            shapes.append((layer, rounded(((x + left) / scale, (y + bottom) / scale,
                                           (x + right) / scale, (y + top) / scale))))
        pins[name] = sorted(shapes)
    return pins, rounded([int(value) / scale for value in die.groups()])


# DEF STRAPS
# The supply nets' straps on one layer, from the special wiring: a path of
# two points and a width, with no extension at its ends. Vias are left out.
def read_straps(path, layer):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        raise Failure(f"{path} has no UNITS or SPECIALNETS")
    scale = float(units.group(1))
    straps = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        net = entry.split()[0]
        if net not in SUPPLY_NETS:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                raise Failure(f"{path}: a {layer} strap of {net} is neither horizontal nor vertical")
            straps.setdefault(net, []).append((layer, rounded([value / scale for value in box])))
    return {net: sorted(shapes) for net, shapes in straps.items()}


# LEF ABSTRACT
def read_lef(path, macro):
    text = read_text(path, "LEF")
    body = re.search(rf"^MACRO {re.escape(macro)}\s(.*?)^END {re.escape(macro)}\s", text, re.S | re.M)
    if not body:
        raise Failure(f"{path} has no macro {macro}")
    body = body.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        pins[name] = sorted(_shapes(pin))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    blocked = _shapes(obstruction.group(1)) if obstruction else []
    return pins, blocked, (float(size.group(1)), float(size.group(2))) if size else None


def _shapes(text):
    shapes, layer = [], None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if rect:
            shapes.append((layer, rounded([float(value) for value in rect.groups()])))
    return shapes


def expected_side(name):
    stream = re.match(r"strm([0-7])_", name)
    if stream:
        return "north" if int(stream.group(1)) < 4 else "south"
    return "east" if name.startswith("out_") else "west"


def side_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return min((abs(centre_y - die[3]), "north"), (abs(centre_y - die[1]), "south"),
               (abs(centre_x - die[2]), "east"), (abs(centre_x - die[0]), "west"))[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top-layer", required=True, help="the highest layer that the abstract obstructs")
    parser.add_argument("--supply-layer", required=True, help="the layer of the supply pins in the DEF")
    parser.add_argument("--strap-layer", required=True,
                        help="the layer of the supply straps that the abstract gives as further supply pin shapes")
    args = parser.parse_args()

    failed = False

    def check(passed, text):
        nonlocal failed
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        placed, die = read_def(args.def_path)
        straps = read_straps(args.def_path, args.strap_layer)
        pins, blocked, size = read_lef(args.lef, args.macro)

        check(size == (die[2] - die[0], die[3] - die[1]), f"size {size} is the die's")

        # SIGNAL PINS
        signals = sorted(name for name in placed if name not in SUPPLY_NETS)
        missing = [name for name in signals if name not in pins]
        moved = [name for name in signals if name in pins and pins[name] != placed[name]]
        extra = sorted(set(pins) - set(placed))
        check(not missing and not moved and not extra,
              f"{len(signals)} signal pins with the DEF's layers and shapes"
              + (f"; missing {len(missing)}, first {missing[0]}" if missing else "")
              + (f"; moved {len(moved)}, first {moved[0]}" if moved else "")
              + (f"; not in the DEF {len(extra)}, first {extra[0]}" if extra else ""))
        sides = {}
        wrong = []
        for name in signals:
            if name not in pins or not pins[name]:
                continue
            side = side_of(pins[name][0][1], die)
            sides[side] = sides.get(side, 0) + 1
            if side != expected_side(name):
                wrong.append(name)
        check(not wrong, "pins by side, streams 0-3 north, 4-7 south, out_ east, the rest west: "
              + ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
              + (f"; {len(wrong)} misplaced, first {wrong[0]}" if wrong else ""))

        # SUPPLY PINS
        # The DEF's supply pins, and its straps below them as further shapes.
        for net in SUPPLY_NETS:
            shapes = pins.get(net, [])
            layers = {layer for layer, _ in shapes}
            pin_shapes = sorted(shape for shape in shapes if shape[0] == args.supply_layer)
            strap_shapes = sorted(shape for shape in shapes if shape[0] == args.strap_layer)
            wanted_straps = straps.get(net, [])
            check(net in pins and layers == {args.supply_layer, args.strap_layer}
                  and pin_shapes == placed.get(net) and strap_shapes == wanted_straps and wanted_straps,
                  f"{net} pin: {len(pin_shapes)} rectangles on {args.supply_layer} and {len(strap_shapes)} on "
                  f"{args.strap_layer}, all on {', '.join(sorted(layers)) or 'no layer'}; the DEF has "
                  f"{len(placed.get(net, []))} pin rectangles on {args.supply_layer} and "
                  f"{len(wanted_straps)} straps on {args.strap_layer}")

        # OBSTRUCTIONS
        wanted = ROUTING_LAYERS[:ROUTING_LAYERS.index(args.top_layer) + 1]
        whole = rounded(die)
        layers = [layer for layer, _ in blocked]
        check(layers == wanted and all(box == whole for _, box in blocked),
              f"obstructions over the die on {', '.join(layers) or 'no layer'} "
              f"(wanted {wanted[0]} to {wanted[-1]})")
    except Failure as error:
        check(False, str(error))

    print("ABSTRACT CHECK FAIL" if failed else "ABSTRACT CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
