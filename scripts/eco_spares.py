#!/usr/bin/env python3
"""Map a synthesized netlist of changed cones onto the spare cells of a routed layout.

Reads the cones' netlist (spare masters only), the hookup table that ties its
ports to pins of the routed design, and the routed DEF for places. Writes a
Tcl list of connections for the layout's ECO stage and a report of the spares
taken.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

# Masters that stand in for each other: same function, another drive.
SWAPS = {
    "INVx2_ASAP7_75t_L": "INV", "INVx4_ASAP7_75t_L": "INV",
    "BUFx2_ASAP7_75t_L": "BUF", "BUFx4_ASAP7_75t_L": "BUF",
}
TIES = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}
OUTPUT_PINS = {"Y", "QN", "H", "L"}
SPARE_NAME = re.compile(r"^spare_c(\d+)_(\d+)_\w+$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def function_class(master):
    return SWAPS.get(master, master)


def read_cones(path):
    text = open(path).read()
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        if master == "module":
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append({"name": name.lstrip("\\"), "master": master, "pins": pins})
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        fail(f"cones netlist joins {left} to {right} by assign; only cells are mapped")
    if not cells:
        fail(f"no cells in {path}")
    return ports, cells


def read_hookup(path):
    hookup = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("clock", "input", "output"):
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        hookup[fields[0]] = {"kind": fields[1], "ref": fields[2], "about": fields[3]}
    return hookup


def read_places(path, wanted):
    """Places of the spares, the clock tree's leaf buffers and the named instances."""
    places = {}
    masters = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = component.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name.startswith("spare_c") or name.startswith("clkbuf_leaf_") or name in wanted:
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                masters[name] = match.group(2)
    if units is None:
        fail(f"no UNITS line in {path}")
    return places, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cones", required=True, help="synthesized netlist of the changed cones")
    parser.add_argument("--hookup", required=True, help="table of the cones' ports against pins of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base layout")
    parser.add_argument("--prefix", required=True, help="prefix of new net names")
    parser.add_argument("--tcl", required=True, help="connections for the ECO stage")
    parser.add_argument("--report", required=True, help="spares taken, in reStructuredText")
    arguments = parser.parse_args()

    ports, cells = read_cones(arguments.cones)
    hookup = read_hookup(arguments.hookup)
    for port, direction in ports.items():
        if port not in hookup:
            fail(f"cones port {port} has no row in {arguments.hookup}")
        expected = "output" if direction == "output" else ("input", "clock")
        if hookup[port]["kind"] not in expected:
            fail(f"cones port {port} is an {direction}, the hookup says {hookup[port]['kind']}")
    for port in hookup:
        if port not in ports:
            fail(f"hookup row {port} is no port of the cones")

    wanted = set(row["ref"].split("/")[0] for row in hookup.values() if row["kind"] != "clock")
    places, masters = read_places(arguments.def_file, wanted)
    for name in wanted:
        if name not in places:
            fail(f"{name} of the hookup is not in {arguments.def_file}")

    # CONSTANTS
    # Tie cells and buffers of a constant fold away; such a port takes a cluster's tie net.
    constant = {}
    for cell in cells:
        if cell["master"] in TIES:
            constant[next(iter(cell["pins"].values()))] = TIES[cell["master"]]
    changed = True
    while changed:
        changed = False
        for cell in cells:
            cls = function_class(cell["master"])
            if cls in ("BUF", "INV") and cell["pins"].get("A") in constant and cell["pins"]["Y"] not in constant:
                value = constant[cell["pins"]["A"]]
                constant[cell["pins"]["Y"]] = value if cls == "BUF" else 1 - value
                changed = True
    logic = [cell for cell in cells if cell["master"] not in TIES
             and not (function_class(cell["master"]) in ("BUF", "INV") and cell["pins"].get("A") in constant)]

    # ANCHORS
    # A cell's anchor is the mean place of the layout pins on its nets, or of its neighbours' anchors.
    def port_place(net):
        row = hookup.get(net)
        if row is None or row["kind"] == "clock":
            return None
        return places[row["ref"].split("/")[0]]

    anchors = {}
    for cell in logic:
        points = [port_place(net) for net in cell["pins"].values() if port_place(net)]
        if points:
            anchors[cell["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    net_cells = defaultdict(list)
    for cell in logic:
        for net in cell["pins"].values():
            net_cells[net].append(cell["name"])
    for _ in range(len(logic)):
        missing = [cell for cell in logic if cell["name"] not in anchors]
        if not missing:
            break
        for cell in missing:
            points = [anchors[other] for net in cell["pins"].values() for other in net_cells[net]
                      if other in anchors and not (net in hookup and hookup[net]["kind"] == "clock")]
            if points:
                anchors[cell["name"]] = (sum(p[0] for p in points) / len(points),
                                         sum(p[1] for p in points) / len(points))
    for cell in logic:
        if cell["name"] not in anchors:
            fail(f"cone cell {cell['name']} reaches no pin of the layout")

    # ASSIGNMENT
    # Nearest free spare of the same function, cells with the most layout pins first.
    free = defaultdict(list)
    for name, master in masters.items():
        if SPARE_NAME.match(name):
            free[function_class(master)].append(name)
    taken = {}
    order = sorted(logic, key=lambda cell: (-sum(1 for net in cell["pins"].values() if port_place(net)),
                                            cell["name"]))
    for cell in order:
        cls = function_class(cell["master"])
        if not free[cls]:
            fail(f"no spare {cell['master']} left for cone cell {cell['name']}")
        anchor = anchors[cell["name"]]
        spare = min(free[cls], key=lambda name: (math.dist(places[name], anchor), name))
        free[cls].remove(spare)
        taken[cell["name"]] = spare

    # CONNECTIONS
    def clock_leaf(clock, place):
        leaves = [name for name in places if name.startswith("clkbuf_leaf_") and name.endswith("_" + clock)]
        if not leaves:
            fail(f"no leaf buffer of clock {clock} in the layout")
        return min(leaves, key=lambda name: (math.dist(places[name], place), name))

    def tie_net(value, place):
        cluster = min(set(SPARE_NAME.match(name).group(1) for name in masters if SPARE_NAME.match(name)),
                      key=lambda number: math.dist(places[f"spare_c{number}_tiehi"], place))
        return f"spare_c{cluster}_tie_{'high' if value else 'low'}"

    connections = []
    rows = []
    for cell in sorted(logic, key=lambda cell: taken[cell["name"]]):
        spare = taken[cell["name"]]
        place = places[spare]
        for pin, net in sorted(cell["pins"].items()):
            if net in constant:
                connections.append((spare, pin, "net", tie_net(constant[net], place)))
            elif net in hookup and hookup[net]["kind"] == "clock":
                leaf = clock_leaf(hookup[net]["ref"], place)
                connections.append((spare, pin, "pin", f"{leaf}/Y"))
            elif net in hookup and hookup[net]["kind"] == "input":
                connections.append((spare, pin, "pin", hookup[net]["ref"]))
            else:
                connections.append((spare, pin, "new", arguments.prefix + net.strip("_")))
        rows.append((spare, cell["name"], cell["master"], anchors[cell["name"]], place))
    for port, row in sorted(hookup.items()):
        if row["kind"] != "output":
            continue
        instance, pin = row["ref"].rsplit("/", 1)
        if port in constant:
            connections.append((instance, pin, "net", tie_net(constant[port], places[instance])))
        else:
            connections.append((instance, pin, "new", arguments.prefix + port))

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_spares.py from %s and %s. Do not edit.\n" %
                  (arguments.cones, arguments.hookup))
        tcl.write("set eco_spares {\n")
        for spare, name, master, _, _ in rows:
            tcl.write(f"  {{{spare} {masters[spare]} {{{name}}}}}\n")
        tcl.write("}\nset eco_connections {\n")
        for instance, pin, kind, target in connections:
            tcl.write(f"  {{{{{instance}}} {pin} {kind} {{{target}}}}}\n")
        tcl.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(".. Generated by scripts/eco_spares.py. Do not edit.\n\n")
        report.write(".. list-table::\n   :header-rows: 1\n\n")
        report.write("   * - spare\n     - cone cell\n     - cone master\n     - distance from anchor (um)\n")
        for spare, name, master, anchor, place in rows:
            report.write(f"   * - ``{spare}``\n     - ``{name}``\n     - {master.replace('_ASAP7_75t_L', '')}\n"
                         f"     - {math.dist(anchor, place):.1f}\n")
    clusters = sorted(set(SPARE_NAME.match(spare).group(1) for spare in taken.values()))
    print(f"eco_spares: {len(taken)} spares from clusters {' '.join('c' + c for c in clusters)}, "
          f"{len(connections)} connections")


if __name__ == "__main__":
    main()
