#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ("name", "direction", "layer", "rect", "location", "orient", "order")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class PortError(Exception):
    pass


# DEF READER
def pin_statements(lines, first):
    """Yield each pin statement of the PINS section with its first line number."""
    statement, start = [], None
    for number, line in enumerate(lines[first:], first + 1):
        text = line.strip()
        if re.match(r"END\s+PINS\b", text):
            if statement:
                raise PortError(f"line {start}: pin statement without its closing ';'")
            return
        if not text:
            continue
        if not statement:
            if not text.startswith("- "):
                raise PortError(f"line {number}: cannot parse PINS line: {text[:80]}")
            start = number
        statement.append(text)
        if text.endswith(";"):
            yield start, " ".join(statement)[:-1]
            statement = []
    raise PortError("PINS section has no END PINS")


def parse_pin(number, text):
    tokens = re.findall(r"\(\s*-?\d+\s+-?\d+\s*\)|[^\s()]+|\S", text)
    if len(tokens) < 2 or tokens[0] != "-":
        raise PortError(f"line {number}: cannot parse PINS line: {text[:80]}")
    pin = {"name": tokens[1], "direction": "-", "shapes": [], "location": None, "orient": None}
    ports = 0
    position = 2
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise PortError(f"line {number}: cannot parse pin {pin['name']} at '{tokens[position]}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if position >= len(tokens):
                raise PortError(f"line {number}: pin {pin['name']} has no value after {keyword}")
            if keyword == "DIRECTION":
                pin["direction"] = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            ports += 1
            if ports > 1:
                raise PortError(f"line {number}: pin {pin['name']} has several PORT groups, "
                                "which the table does not hold")
        elif keyword == "LAYER":
            layer = tokens[position] if position < len(tokens) else ""
            position += 1
            while position < len(tokens) and tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            corners = tokens[position:position + 2]
            points = [re.fullmatch(POINT, corner) for corner in corners]
            if not layer or len(points) != 2 or not all(points):
                raise PortError(f"line {number}: cannot parse the LAYER shape of pin {pin['name']}")
            pin["shapes"].append((layer, [int(value) for point in points for value in point.groups()]))
            position += 2
        elif keyword in ("PLACED", "FIXED", "COVER"):
            point = re.fullmatch(POINT, tokens[position]) if position < len(tokens) else None
            orient = tokens[position + 1] if position + 1 < len(tokens) else ""
            if not point or orient not in ORIENTS:
                raise PortError(f"line {number}: cannot parse the placement of pin {pin['name']}")
            if pin["location"] is not None:
                raise PortError(f"line {number}: pin {pin['name']} is placed twice")
            pin["location"] = [int(value) for value in point.groups()]
            pin["orient"] = orient
            position += 2
        else:
            raise PortError(f"line {number}: pin {pin['name']} has '+ {keyword}', which the table does not hold")
    return pin


def read_ports(path):
    """Return the die area, the units and the pins of a DEF, in the order of its PINS section."""
    file = Path(path)
    if not file.is_file():
        raise PortError(f"DEF {path} is missing")
    lines = file.read_text().splitlines()

    units = die = pins_line = None
    for number, line in enumerate(lines):
        if units is None:
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if die is None:
            die = re.match(rf"\s*DIEAREA\s+{POINT}\s+{POINT}\s*;", line)
            if not die and re.match(r"\s*DIEAREA\b", line):
                raise PortError(f"{path} line {number + 1}: cannot parse DIEAREA (only a rectangle is held)")
        if re.match(r"\s*PINS\s+\d+\s*;", line):
            pins_line = number
            break
    if units is None:
        raise PortError(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None:
        raise PortError(f"{path} has no DIEAREA")
    if pins_line is None:
        raise PortError(f"{path} has no PINS section")

    declared = int(re.search(r"\d+", lines[pins_line]).group())
    pins = []
    try:
        for number, text in pin_statements(lines, pins_line + 1):
            pins.append(parse_pin(number, text))
    except PortError as error:
        raise PortError(f"{path} {error}") from None
    if len(pins) != declared:
        raise PortError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise PortError(f"{path}: a pin name appears twice in PINS")
    return [int(value) for value in die.groups()], int(units.group(1)), pins


# TABLE
def rows(die, units, pins):
    yield ["DIEAREA", *map(str, die), str(units)]
    for order, pin in enumerate(pins):
        layers = [layer for layer, _ in pin["shapes"]]
        if len(set(layers)) == 1:
            layers = layers[:1]
        yield [pin["name"], pin["direction"], ";".join(layers) or "-",
               ";".join(" ".join(map(str, box)) for _, box in pin["shapes"]) or "-",
               " ".join(map(str, pin["location"])) if pin["location"] else "-",
               pin["orient"] or "-", str(order)]


def read_table(path):
    """Read a port table back: the die area, the units and one record per port by name."""
    file = Path(path)
    if not file.is_file():
        raise PortError(f"port table {path} is missing")
    die, units, ports = None, None, {}
    for number, line in enumerate(file.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if die is None:
            if fields[0] != "DIEAREA" or len(fields) != 6 or not all(re.fullmatch(r"-?\d+", f) for f in fields[1:]):
                raise PortError(f"{path} line {number}: the first line must be the DIEAREA")
            die, units = [int(value) for value in fields[1:5]], int(fields[5])
            continue
        if len(fields) != len(COLUMNS) or not fields[-1].isdigit():
            raise PortError(f"{path} line {number}: cannot parse port line: {line[:80]}")
        record = dict(zip(COLUMNS, fields))
        record["order"] = int(record["order"])
        if record["name"] in ports:
            raise PortError(f"{path} line {number}: port {record['name']} appears twice")
        ports[record["name"]] = record
    if die is None:
        raise PortError(f"{path} has no DIEAREA line")
    if not ports:
        raise PortError(f"{path} holds no port")
    return die, units, ports


def table_of(path):
    die, units, pins = read_ports(path)
    ports = {}
    for fields in list(rows(die, units, pins))[1:]:
        record = dict(zip(COLUMNS, fields))
        record["order"] = int(record["order"])
        ports[record["name"]] = record
    return die, units, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--comment", help="first line of the table, written after '# '")
    parser.add_argument("-o", "--output", help="table file (default: standard output)")
    arguments = parser.parse_args()

    try:
        die, units, pins = read_ports(arguments.def_file)
    except PortError as error:
        print(f"port_table: {error}", file=sys.stderr)
        return 1
    lines = [f"# {arguments.comment}"] if arguments.comment else []
    lines += ["\t".join(fields) for fields in rows(die, units, pins)]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
