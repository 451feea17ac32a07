#!/usr/bin/env python3
"""Hold the placed partition and top, and the flow's settings, to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

from port_table import PortError, read_table, table_of

# TARGETS
# Crewel-SCU requirements (Targets and Floorplan) and Crewel-SCU architecture (Floorplan; Power, clock and scan).
PARTITION_UTILIZATION_PCT = 48.0
PLACED_GROWTH_PCT = 6.0   # the tree, hold repair and routing add about four points after placement
CHANNEL_MAX_UM = 12.0
MONITOR_HALO_UM = 4.0
MONITOR_POSITION_TOLERANCE_UM = 2.0
CORE_CHAINS = 8
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientations: N is R0, FS is MX, FN is MY.
UPPER_ORIENT, LOWER_ORIENT = "N", "FS"
BANK_ORIENTS = {"N", "FN"}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# READERS
def read_text(path, what):
    file = Path(path)
    if not file.is_file():
        raise Failure(f"{what} {path} is missing")
    return file.read_text()


def read_config(path):
    values = {}
    for line in read_text(path, "flow settings").splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def setting(config, name, path):
    if name not in config or not config[name]:
        raise Failure(f"{path} does not set {name}")
    return config[name]


def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise Failure(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return macros


def sections(text, path):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    for name in ("COMPONENTS", "PINS", "NETS"):
        if not found[name].strip():
            raise Failure(f"{path} has no {name} section")
    return found


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    parts = sections(text, path)
    design = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {},
              "nets": {}, "special_layers": {}, "placement_blockages": [], "layer_blockages": [], "core": None}

    # The rows span the core; each row is one site high, which is the pitch between rows.
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in re.findall(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M)]
    if rows:
        heights = sorted({y for _, y, _, _ in rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        design["core"] = [min(x for x, _, _, _ in rows) / scale, heights[0] / scale,
                          max(x + count * step for x, _, count, step in rows) / scale, (heights[-1] + pitch) / scale]

    for statement in parts["COMPONENTS"].split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match or not place:
            raise Failure(f"{path}: unparsed or unplaced component: {statement.strip()[:80]}")
        design["components"][unescape(match.group(1))] = (
            match.group(2), int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))

    for statement in parts["PINS"].split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise Failure(f"{path}: unparsed pin: {statement.strip()[:80]}")
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        if not special and (not layers or not place):
            raise Failure(f"{path}: pin {match.group(1)} is not placed")
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)), "layers": set(layers), "special": special,
            "x": int(place.group(1)) / scale if place else None, "y": int(place.group(2)) / scale if place else None}

    for statement in parts["NETS"].split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            raise Failure(f"{path}: unparsed net: {statement.strip()[:80]}")
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                       if not re.fullmatch(r"-?\d+|\*", inst)]
        wires = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", statement))
        design["nets"][unescape(match.group(1))] = {"connections": connections, "layers": wires}

    for statement in parts["SPECIALNETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", statement))
            design["special_layers"].setdefault(unescape(match.group(1)), set()).update(layers)

    for statement in parts["BLOCKAGES"].split(";"):
        if not statement.strip():
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rect:
            raise Failure(f"{path}: unparsed blockage: {statement.strip()[:80]}")
        box = [int(v) / scale for v in rect.groups()]
        if re.match(r"\s*-\s+PLACEMENT", statement):
            if "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                design["placement_blockages"].append(box)
        else:
            design["layer_blockages"].append(box)
    return design


# GEOMETRY
def outline(design, macros, name):
    master, x, y, orient = design["components"][name]
    if master not in macros:
        raise Failure(f"no LEF for {master}, the master of {name}")
    width, height, _ = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(name):
    if name not in LAYER_ORDER:
        raise Failure(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


# SCAN CHAINS
def pin_nets(design):
    nets = {}
    for net, record in design["nets"].items():
        for inst, pin in record["connections"]:
            nets[(inst, pin)] = net
    return nets


def trace_chain(design, nets, start_port, end_port, partitions):
    """Follow a chain from a scan input port to a scan output port; return its flops and partitions, or None."""
    def next_hop(net):
        # Breadth first through buffers and inverters, which repair may have put on the chain.
        frontier, seen = [net], {net}
        for _ in range(200):
            buffered = []
            for current in frontier:
                connections = design["nets"].get(current, {"connections": []})["connections"]
                if ("PIN", end_port) in connections:
                    return "end", None
                for inst, pin in connections:
                    master = design["components"].get(inst, ("",))[0]
                    if master.startswith("SDF") and pin == "SI":
                        return inst, nets.get((inst, "QN")) or nets.get((inst, "Q"))
                    if inst in partitions and pin.startswith("scan_in"):
                        return inst, nets.get((inst, pin.replace("scan_in", "scan_out")))
                    if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                        output = nets.get((inst, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            buffered.append(output)
            frontier = buffered
        return None, None

    net = design["pins"][start_port]["net"] if start_port in design["pins"] else None
    flops, visited = [], []
    while net is not None and len(flops) < 1_000_000:
        inst, net = next_hop(net)
        if inst == "end":
            return flops, visited
        if inst in partitions:
            visited.append(inst)
        elif inst is not None:
            flops.append(inst)
    print(f"NOTE chain from {start_port} does not reach {end_port} (broken after {len(flops)} flops)")
    return None


def scan_flops(design, nets):
    """Scan flops but the spares, whose clock a tie cell drives."""
    flops = set()
    for name, record in design["components"].items():
        if not record[0].startswith("SDF"):
            continue
        clock = design["nets"].get(nets.get((name, "CLK")), {"connections": []})["connections"]
        if not any(design["components"].get(inst, ("",))[0].startswith("TIE") for inst, _ in clock):
            flops.add(name)
    return flops


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        self.failed += 0 if passed else 1


def check_partition(report, design, macros, config, config_path):
    core = design["core"] or [float(v) for v in setting(config, "CORE_AREA", config_path).split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    banks = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in macros:
            raise Failure(f"no LEF for {master}, the master of {name}")
        width, height, kind = macros[master]
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += width * height
        if kind == "BLOCK":
            banks.append((x, name, orient))
    utilization = 100 * used / core_area
    low = PARTITION_UTILIZATION_PCT - PLACED_GROWTH_PCT
    report.check(low <= utilization <= PARTITION_UTILIZATION_PCT,
                 f"placed partition utilization {utilization:.1f}% (from {low:g} to "
                 f"{PARTITION_UTILIZATION_PCT:g}, which the final layout must reach)")

    banks.sort()
    orients = [orient for _, _, orient in banks]
    pairs = [set(orients[i:i + 2]) for i in range(0, len(orients), 2)]
    report.check(len(banks) == 8 and all(pair == BANK_ORIENTS for pair in pairs),
                 f"partition banks in facing R0/MY pairs: {' '.join(f'{n}:{o}' for _, n, o in banks)}")

    top = setting(config, "MAX_ROUTING_LAYER", config_path)
    report.check(top == PARTITION_TOP_LAYER and setting(config, "MIN_ROUTING_LAYER", config_path) == "M2",
                 f"partition routes on M2 to {top} (limit M1 to {PARTITION_TOP_LAYER})")
    high = {layer for pin in design["pins"].values() for layer in pin["layers"]
            if layer_index(layer) > layer_index(PARTITION_TOP_LAYER)}
    high |= {layer for net in design["nets"].values() for layer in net["layers"]
             if layer_index(layer) > layer_index(PARTITION_TOP_LAYER)}
    high |= {layer for layers in design["special_layers"].values() for layer in layers
             if layer_index(layer) > layer_index(PARTITION_TOP_LAYER)}
    report.check(not high, f"partition wires and pins within M1 to {PARTITION_TOP_LAYER}"
                 + (f": found {' '.join(sorted(high))}" if high else ""))

    chains = int(setting(config, "SCAN_CHAINS", config_path))
    nets = pin_nets(design)
    on_chain, complete = [], True
    for chain in range(chains):
        traced = trace_chain(design, nets, f"scan_in[{chain}]", f"scan_out[{chain}]", set())
        complete &= traced is not None
        on_chain += traced[0] if traced else []
    flops = scan_flops(design, nets)
    report.check(complete and chains == CORE_CHAINS and set(on_chain) == flops
                 and len(on_chain) == len(flops),
                 f"partition scan: {chains} chains hold {len(on_chain)} of {len(flops)} scan flops, each once")


def check_top(report, design, macros, config, config_path):
    components = design["components"]
    partitions = [f"u_part{index}" for index in range(8)]
    missing = [name for name in partitions + ["u_tvmon"] if name not in components]
    if missing:
        raise Failure(f"top has no {' '.join(missing)}")
    boxes = {name: outline(design, macros, name) for name in partitions + ["u_tvmon"]}
    die = design["die"]

    # Partitions
    orients = {name: components[name][3] for name in partitions}
    report.check(all(orients[f"u_part{i}"] == UPPER_ORIENT for i in range(4))
                 and all(orients[f"u_part{i}"] == LOWER_ORIENT for i in range(4, 8)),
                 "partitions 0-3 R0 and 4-7 MX: " + " ".join(f"{n}:{o}" for n, o in orients.items()))
    upper, lower = [boxes[f"u_part{i}"] for i in range(4)], [boxes[f"u_part{i}"] for i in range(4, 8)]
    rows = (len({round(b[1], 3) for b in upper}) == 1 and len({round(b[1], 3) for b in lower}) == 1
            and lower[0][3] < upper[0][1]
            and all(abs(u[0] - l[0]) < 0.001 for u, l in zip(upper, lower))
            and all(a[2] <= b[0] for a, b in zip(upper, upper[1:])))
    report.check(rows, "partitions in two rows of four, 0-3 above 4-7, west to east, columns aligned")
    channels = [b[0] - a[2] for a, b in zip(upper, upper[1:])]
    report.check(all(0 < width <= CHANNEL_MAX_UM for width in channels),
                 f"channels between columns {' '.join(f'{w:.2f}' for w in channels)} um "
                 f"(at most {CHANNEL_MAX_UM:g})")

    # Monitor
    monitor = boxes["u_tvmon"]
    centre = (monitor[0] + monitor[2]) / 2
    third = die[0] + (die[2] - die[0]) / 3
    report.check(abs(centre - third) <= MONITOR_POSITION_TOLERANCE_UM
                 and lower[0][3] + MONITOR_HALO_UM <= monitor[1] and monitor[3] + MONITOR_HALO_UM <= upper[0][1]
                 and components["u_tvmon"][3] == "N",
                 f"monitor centre x {centre:.2f} um, a third of the die {third:.2f} um, in the spine, pins north")
    keep_out = [monitor[0] - MONITOR_HALO_UM, monitor[1] - MONITOR_HALO_UM,
                monitor[2] + MONITOR_HALO_UM, monitor[3] + MONITOR_HALO_UM]
    intruders = []
    for name, (master, x, y, _) in components.items():
        if master not in macros:
            raise Failure(f"no LEF for {master}, the master of {name}")
        width, height, kind = macros[master]
        if kind != "BLOCK" and overlaps([x, y, x + width, y + height], keep_out):
            intruders.append(name)
    report.check(not intruders, f"monitor keep-out of {MONITOR_HALO_UM:g} um holds no cell"
                 + (f": {len(intruders)} inside, such as {intruders[0]}" if intruders else ""))
    covered = any(b[0] <= keep_out[0] and b[1] <= keep_out[1] and b[2] >= keep_out[2] and b[3] >= keep_out[3]
                  for b in design["placement_blockages"])
    routed_over = any(overlaps(b, keep_out) for b in design["layer_blockages"])
    report.check(covered and not routed_over, "monitor keep-out is a placement blockage and no routing blockage")

    # Pins
    sides = {"north": [], "south": [], "east": [], "west": []}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        x, y = pin["x"], pin["y"]
        side = min((abs(y - die[3]), "north"), (abs(y - die[1]), "south"),
                   (abs(x - die[2]), "east"), (abs(x - die[0]), "west"))[1]
        stream = re.match(r"strm([0-7])_", name)
        if stream:
            index = int(stream.group(1))
            box = boxes[f"u_part{index}"]
            expected = "north" if index < 4 else "south"
            if side != expected or not box[0] <= x <= box[2]:
                wrong.append(name)
        elif name.startswith("out_"):
            expected = "east"
        else:
            expected = "west"
        if side != expected and not stream:
            wrong.append(name)
        sides[side].append(name)
    report.check(not wrong, "pins: streams 0-3 north and 4-7 south over their partitions, out_ east, "
                 "the rest west" + (f": {len(wrong)} misplaced, such as {sorted(wrong)[0]}" if wrong else ""))

    # Layers
    top = setting(config, "MAX_ROUTING_LAYER", config_path)
    report.check(top == TOP_TOP_LAYER and setting(config, "MIN_ROUTING_LAYER", config_path) == "M2",
                 f"top routes signals on M2 to {top} (limit M1 to {TOP_TOP_LAYER})")
    high = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]
            if layer_index(layer) > layer_index(TOP_TOP_LAYER)}
    high |= {layer for net in design["nets"].values() for layer in net["layers"]
             if layer_index(layer) > layer_index(TOP_TOP_LAYER)}
    report.check(not high, f"no signal wire or pin above {TOP_TOP_LAYER}"
                 + (f": found {' '.join(sorted(high))}" if high else ""))
    supply = {net: layers for net, layers in design["special_layers"].items() if net in ("VDD", "VSS")}
    report.check(len(supply) == 2 and all(SUPPLY_ONLY_LAYERS <= layers for layers in supply.values()),
                 "VDD and VSS straps on M8 and M9: "
                 + " ".join(f"{net}:{','.join(sorted(layers))}" for net, layers in sorted(supply.items())))

    # Scan
    nets = pin_nets(design)
    ring_clock = design["pins"].get("ring_clk", {}).get("net")
    chains = int(setting(config, "SCAN_CHAINS", config_path))
    on_chain, order_ok = [], chains == CORE_CHAINS
    for chain in range(chains):
        traced = trace_chain(design, nets, f"scan_in[{chain}]", f"scan_out[{chain}]", set(partitions))
        order_ok &= traced is not None and traced[1] == partitions
        on_chain += traced[0] if traced else []
    traced = trace_chain(design, nets, "ring_scan_in", "ring_scan_out", set())
    ring_flops = traced[0] if traced else None
    flops = scan_flops(design, nets)
    ring_domain = {name for name in flops if nets.get((name, "CLK")) == ring_clock}
    report.check(order_ok and set(on_chain) == flops - ring_domain and len(on_chain) == len(set(on_chain)),
                 f"top scan: {chains} core chains through partitions 0 to 7 hold {len(on_chain)} of "
                 f"{len(flops - ring_domain)} core scan flops, each once")
    report.check(ring_flops is not None and set(ring_flops) == ring_domain,
                 f"top scan: the ring chain holds {len(ring_flops or [])} of {len(ring_domain)} "
                 "ring-domain scan flops")


# DROP-IN
# Ports are matched by name. Order is compared over the ports that both hold,
# so that one missing port is not also counted as every later port out of order.
DROPIN_FIELDS = (("direction", "direction"), ("layer", "layer"), ("rect", "shape"),
                 ("location", "location"), ("orient", "orientation"))


def first_difference(value, expected):
    # Supply pins hold a list of strap shapes, separated by ';'.
    values, expectations = value.split(";"), expected.split(";")
    if len(values) == 1 and len(expectations) == 1:
        return f"{value}, reference {expected}"
    if len(values) != len(expectations):
        return f"has {len(values)} entries, reference {len(expectations)}"
    index = next(i for i, (a, b) in enumerate(zip(values, expectations)) if a != b)
    return f"entry {index} of {len(values)} is {values[index]}, reference {expectations[index]}"


def check_dropin(report, def_path, reference_path):
    die, units, ports = table_of(def_path)
    reference_die, reference_units, reference = read_table(reference_path)
    differences = {}
    examples = []

    def differ(kind, text):
        differences[kind] = differences.get(kind, 0) + 1
        if len(examples) < 5:
            examples.append(text)

    if units != reference_units:
        differ("units", f"units {units}, reference {reference_units}")
    if die != reference_die:
        differ("die area", f"die area {' '.join(map(str, die))}, reference {' '.join(map(str, reference_die))}")

    for name, record in sorted(ports.items(), key=lambda item: item[1]["order"]):
        if name not in reference:
            differ("extra", f"{name} is not in the reference")
            continue
        for field, kind in DROPIN_FIELDS:
            if record[field] != reference[name][field]:
                differ(kind, f"{name} {kind} {first_difference(record[field], reference[name][field])}")
    for name in sorted(set(reference) - set(ports), key=lambda name: reference[name]["order"]):
        differ("missing", f"{name} is missing")

    common = set(ports) & set(reference)
    placed_order = sorted(common, key=lambda name: ports[name]["order"])
    reference_order = sorted(common, key=lambda name: reference[name]["order"])
    for index, (name, expected) in enumerate(zip(placed_order, reference_order)):
        if name != expected:
            differ("order", f"{name} is port {index} in order where the reference has {expected}")

    if differences:
        counts = ", ".join(f"{kind} {count}" for kind, count in differences.items())
        report.check(False, f"drop-in against {reference_path}: differences by kind: {counts}; first: "
                     + "; ".join(examples))
    else:
        report.check(True, f"drop-in against {reference_path}: die area {' '.join(map(str, die))} and "
                     f"{len(ports)} ports match in direction, layer, shape, location, orientation and order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def")
    parser.add_argument("--top-config")
    parser.add_argument("--partition-def")
    parser.add_argument("--partition-config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--ports-reference", help="port table of the release that the top must replace")
    arguments = parser.parse_args()
    if not (arguments.top_def or arguments.partition_def):
        parser.error("give --top-def, --partition-def or both")
    if arguments.ports_reference and not arguments.top_def:
        parser.error("--ports-reference needs --top-def")

    report = Report()
    try:
        macros = read_lef(arguments.lef)
        if arguments.partition_def:
            if not arguments.partition_config:
                raise Failure("--partition-def needs --partition-config")
            check_partition(report, read_def(arguments.partition_def), macros,
                            read_config(arguments.partition_config), arguments.partition_config)
        # A top given with a port reference alone is held to that reference only.
        if arguments.top_def and (arguments.top_config or not arguments.ports_reference):
            if not arguments.top_config:
                raise Failure("--top-def needs --top-config")
            check_top(report, read_def(arguments.top_def), macros,
                      read_config(arguments.top_config), arguments.top_config)
    except Failure as error:
        print(f"FAIL {error}")
        report.failed += 1

    if arguments.ports_reference:
        try:
            check_dropin(report, arguments.top_def, arguments.ports_reference)
        except PortError as error:
            report.check(False, f"drop-in: {error}")
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
