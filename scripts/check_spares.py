#!/usr/bin/env python3
import argparse
import math
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_")
NUMBER = re.compile(r"^-?\d+$")

# Kinds of spare that every placed cell must have within the limit, by master.
KINDS = {
    "NAND2": re.compile(r"^NAND2x"),
    "NOR2": re.compile(r"^NOR2x"),
    "inverter": re.compile(r"^INVx"),
    "flop": re.compile(r"^(SDFH|DFFHQN)x"),
}

# Cells that are not judged: taps, fill, decaps and other physical cells.
PHYSICAL = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")


def read_lefs(paths):
    """Size, class and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    """Units, components and the pin connections of every net."""
    units = None
    components = {}
    connections = {}
    section = None
    net = None
    collecting = False
    component_line = re.compile(
        r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("-"):
                match = component_line.match(text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, status, int(x), int(y), orient)
                elif "UNPLACED" in text or "+" not in text:
                    fields = text.split()
                    components[fields[1]] = (fields[2], "UNPLACED", 0, 0, "N")
                else:
                    sys.exit(f"SPARES FAIL: cannot read component line: {text[:120]}")
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    connections[net] = []
                    collecting = True
                    text = text[2 + len(net):]
                if net is None or not collecting:
                    continue
                if "+" in text:
                    text = text.split("+", 1)[0]
                    collecting = False
                for first, second in pair.findall(text):
                    if first == "*" or NUMBER.match(first):
                        continue
                    connections[net].append((first, second))
                if text.rstrip().endswith(";"):
                    collecting = False
    if units is None:
        sys.exit(f"SPARES FAIL: no UNITS line in {path}")
    if not components:
        sys.exit(f"SPARES FAIL: no components in {path}")
    return units, components, connections


def centre(component, macros, units):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description="Holds a level's layout to its spare cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True, help="master and count, in turn, as one string")
    parser.add_argument("--ties", nargs=2, required=True, metavar=("HIGH", "LOW"))
    parser.add_argument("--limit", type=float, required=True,
                        help="largest distance from a placed cell to a free spare of each kind, um")
    parser.add_argument("--share", nargs=2, type=float, metavar=("MIN", "MAX"),
                        help="spares as a percentage of the standard cells, taps and fill aside; "
                        "without it the share is printed and not judged")
    parser.add_argument("--placed", help="the placed layout whose spares this one must keep")
    parser.add_argument("--power", help="the sign-off run's power by instance (TSV), for the spares' cost")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    units, components, connections = read_def(args.def_file)
    failures = []

    def report(check, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {check}: {text}")
        if not passed:
            failures.append(check)

    for name, component in components.items():
        if component[0] not in macros or macros[component[0]]["size"] is None:
            sys.exit(f"SPARES FAIL: no LEF size for {component[0]} ({name})")

    # MIX
    words = args.mix.split()
    if len(words) % 2:
        sys.exit("SPARES FAIL: the mix is not master and count in turn")
    mix = {}
    for master, count in zip(words[0::2], words[1::2]):
        mix[master] = mix.get(master, 0) + int(count)
    high, low = args.ties
    expected = dict(mix)
    expected[high] = expected.get(high, 0) + 1
    expected[low] = expected.get(low, 0) + 1
    for kind, pattern in KINDS.items():
        if not any(pattern.match(master) for master in mix):
            sys.exit(f"SPARES FAIL: the mix holds no {kind}")

    clusters = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    if not clusters:
        report("mix", False, "no spare cells")
        print(f"SPARES FAIL {args.level}")
        return 1
    wrong = []
    for number, names in sorted(clusters.items()):
        found = {}
        for name in names:
            found[components[name][0]] = found.get(components[name][0], 0) + 1
        if found != expected:
            wrong.append(f"c{number:02d} holds {sorted(found.items())}")
        for name in names:
            if components[name][1] != "FIXED":
                wrong.append(f"{name} is {components[name][1]}")
    spares = sum(len(names) for names in clusters.values())
    report("mix", not wrong, f"{len(clusters)} clusters of {sum(expected.values())} cells, all fixed"
           if not wrong else "; ".join(wrong[:5]))

    # TIES
    # A spare is free while every input is on its own cluster's ties and its
    # output is open; only free spares count for the spread below.
    pin_net = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    wrong = []
    free = []
    for number, names in sorted(clusters.items()):
        prefix = f"spare_c{number:02d}_"
        tie_nets = set()
        for name in names:
            master = components[name][0]
            if master in (high, low):
                for pin, data in macros[master]["pins"].items():
                    if data["direction"] == "OUTPUT" and (name, pin) in pin_net:
                        tie_nets.add(pin_net[(name, pin)])
        for net in sorted(tie_nets):
            strangers = [inst for inst, _ in connections[net] if not inst.startswith(prefix)]
            if strangers:
                wrong.append(f"{net} also drives {strangers[:3]}")
        for name in names:
            master = components[name][0]
            if master in (high, low):
                continue
            pins = [(pin, data["direction"], pin_net.get((name, pin))) for pin, data in macros[master]["pins"].items()
                    if data["use"] not in ("POWER", "GROUND")]
            driving = any(direction == "OUTPUT" and net is not None and len(connections[net]) > 1
                          for _, direction, net in pins)
            inputs = [pin for pin, direction, _ in pins if direction == "INPUT"]
            untied = [pin for pin, direction, net in pins if direction == "INPUT" and net not in tie_nets]
            if driving:
                wrong.append(f"{name} drives a net")
            elif untied:
                wrong.append(f"{name} has {'/'.join(untied)} off its cluster's ties")
            elif inputs:
                free.append(name)
    report("ties", not wrong, ("every input of a spare tied in its cluster, every output of one open"
                               if not wrong else "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more"
                                                                         if len(wrong) > 5 else "")))

    # SPREAD
    # Every placed cell but the spares, taps, fill and physical cells must
    # have a free spare of each kind within the limit, centre to centre.
    spares_of = {kind: [] for kind in KINDS}
    for name in free:
        for kind, pattern in KINDS.items():
            if pattern.match(components[name][0]):
                spares_of[kind].append((name, *centre(components[name], macros, units)))
    worst = {kind: (0.0, None, None) for kind in KINDS}
    cells = 0
    judged = 0
    for name, component in components.items():
        kind_class = macros[component[0]]["class"]
        if not kind_class.startswith("CORE") or "SPACER" in kind_class:
            continue
        if component[1] == "UNPLACED":
            sys.exit(f"SPARES FAIL: {name} is not placed")
        if "WELLTAP" not in kind_class:
            cells += 1
        if SPARE.match(name) or any(word in kind_class for word in PHYSICAL):
            continue
        judged += 1
        x, y = centre(component, macros, units)
        for kind, places in spares_of.items():
            distance, spare = min(((math.hypot(x - px, y - py), spare) for spare, px, py in places),
                                  default=(math.inf, None))
            if distance > worst[kind][0]:
                worst[kind] = (distance, name, spare)
    if not judged:
        sys.exit(f"SPARES FAIL: no placed standard cell in {args.def_file}")
    for kind in KINDS:
        distance, name, spare = worst[kind]
        if spare is None:
            report(f"spread {kind}", False, f"no free {kind} spare for {judged} placed cells")
            continue
        report(f"spread {kind}", distance <= args.limit,
               f"{len(spares_of[kind])} free; farthest cell {name} lies {distance:.1f} um from {spare} "
               f"(limit {args.limit:g} um, {judged} cells)")

    # SHARE
    share = 100.0 * spares / cells
    text = f"{spares} spares of {cells} standard cells, taps and fill aside: {share:.2f}%"
    if args.share:
        report("share", args.share[0] <= share <= args.share[1],
               f"{text} (range {args.share[0]:g} to {args.share[1]:g}%)")
    else:
        print(f"INFO share: {text}, not judged here")

    # COST
    # Area from the LEF sizes; power from the sign-off run's figures by
    # instance at the workload, where the spares switch nothing.
    area = {"spare": 0.0, "all": 0.0}
    for name, component in components.items():
        master = component[0]
        kind_class = macros[master]["class"]
        if not kind_class.startswith("CORE") or "SPACER" in kind_class or "WELLTAP" in kind_class:
            continue
        width, height = macros[master]["size"]
        area["all"] += width * height
        if SPARE.match(name):
            area["spare"] += width * height
    text = (f"{spares} cells of {area['spare']:.1f} um2, {100.0 * area['spare'] / area['all']:.2f}% of the "
            f"standard cell area ({area['all']:.0f} um2, taps and fill aside)")
    if args.power:
        try:
            with open(args.power) as table:
                header = table.readline().rstrip("\n").split("\t")
                rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
            columns = {key: header.index(key) for key in ("instance", "leakage_w", "total_w")}
            power = {"spare": 0.0, "leak": 0.0, "all": 0.0, "count": 0}
            for row in rows:
                total = float(row[columns["total_w"]])
                power["all"] += total
                if SPARE.match(row[columns["instance"]]):
                    power["spare"] += total
                    power["leak"] += float(row[columns["leakage_w"]])
                    power["count"] += 1
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"SPARES FAIL: cannot read the power table {args.power}: {error}")
        if power["count"] != spares:
            sys.exit(f"SPARES FAIL: the power table has {power['count']} spares, the layout {spares}")
        text += (f"; power at the workload {power['spare'] * 1e6:.3f} uW, of which leakage "
                 f"{power['leak'] * 1e6:.3f} uW, against {power['all'] * 1e3:.2f} mW over all the table's instances")
    print(f"INFO cost: {text}")

    # KEPT
    if args.placed:
        _, placed, _ = read_def(args.placed)
        before = {n: c for n, c in placed.items() if SPARE.match(n)}
        after = {n: c for n, c in components.items() if SPARE.match(n)}
        changed = [n for n in before if after.get(n) != before[n]]
        extra = [n for n in after if n not in before]
        report("kept", not changed and not extra,
               f"all {len(before)} spares of the placed layout in place, unchanged" if not changed and not extra
               else f"changed or gone: {changed[:5]}; new: {extra[:5]}")

    print(f"SPARES {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
