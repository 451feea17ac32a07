#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# ORIGINS
# The first rule that matches decides. Spares and the flow's copies and
# buffers come before synthesis, because some of them keep a unit's u_ prefix
# (u_part3_clock_delay, u_xbar.u_first_gate.u_icg_copy2). The spine's OR
# chains are synthesized four-input ORs that the floorplan split into three
# two-input gates each, so they are counted apart from synthesis.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
TIE = re.compile(r"^TIE(HI|LO)")
NAME_RULES = [
    ("spares", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts|ctsbuf|delay)|_clock_delay$")),
    ("clock gate copies", re.compile(r"_copy\d*$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("scan enable tree and repeaters", re.compile(r"^scan_en")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^\w+_buffer$")),
    ("spine OR chains", re.compile(r"_chain\d+$")),
    ("repeaters and repairs", re.compile(
        r"^(rebuffer|max_length|max_cap|load_slew|remap|split|wire|clone|gate_clone|fanout|sizeup|buffer|repeater)\d+$")),
]
SYNTHESIS = re.compile(r"^u_|^_\d+_$|\$")
ORDER = ["synthesis", "spine OR chains", "macros", "port buffers", "repeaters and repairs", "hold buffers", "clock tree",
         "clock gate copies", "scan enable tree and repeaters", "spares", "ties", "other"]


class OriginError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# READERS
def read_components(path):
    file = Path(path)
    if not file.is_file():
        raise OriginError(f"DEF {path} is missing")
    text = file.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise OriginError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise OriginError(f"{path}: cannot parse component: {statement.strip()[:80]}")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s", statement) is not None
        components.append((unescape(match.group(1)), match.group(2), placed))
    if len(components) != int(section.group(1)):
        raise OriginError(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(components)}")
    return components


def read_netlist(path):
    """Instance names of the cells in a structural netlist, one module or several."""
    file = Path(path)
    if not file.is_file():
        raise OriginError(f"netlist {path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M)
    if not modules:
        raise OriginError(f"{path} holds no module")
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
    names = [unescape(name) for cell, name in instances if cell not in keywords]
    sub_modules = [name for cell, name in instances if cell in modules]
    if sub_modules:
        raise OriginError(f"{path} is hierarchical ({len(sub_modules)} module instances), which is not counted")
    return names


# CLASSIFICATION
def origin(name, master, synthesized):
    if PHYSICAL.match(master):
        return "physical"
    if not STANDARD_CELL.search(master):
        return "macros"
    for label, rule in NAME_RULES[:1]:
        if rule.search(name):
            return label
    if TIE.match(master):
        return "ties"
    for label, rule in NAME_RULES[1:]:
        if rule.search(name):
            return label
    if SYNTHESIS.search(name) or name in synthesized:
        return "synthesis"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist of the same level, for its cell count")
    arguments = parser.parse_args()

    try:
        components = read_components(arguments.def_file)
        netlist = read_netlist(arguments.netlist) if arguments.netlist else None
    except OriginError as error:
        print(f"cells_by_origin: {error}", file=sys.stderr)
        return 1

    unplaced = [name for name, _, placed in components if not placed]
    if unplaced:
        print(f"cells_by_origin: {arguments.def_file}: {len(unplaced)} components are not placed, "
              f"such as {unplaced[0]}", file=sys.stderr)
        return 1

    counts = {label: 0 for label in ORDER + ["physical"]}
    others = []
    kept = 0
    synthesized = set(netlist or [])
    for name, master, _ in components:
        label = origin(name, master, synthesized)
        counts[label] += 1
        if label == "other":
            others.append(name)
        kept += name in synthesized

    total = sum(counts[label] for label in ORDER)
    print(f"cells by origin in {arguments.def_file}")
    print(f"{'origin':<32}{'cells':>9}{'share':>9}")
    for label in ORDER:
        print(f"{label:<32}{counts[label]:>9}{100 * counts[label] / max(total, 1):>8.1f}%")
    print(f"{'total':<32}{total:>9}")
    print(f"{'taps, fill and decap (apart)':<32}{counts['physical']:>9}")
    if others:
        print(f"other names ({len(others)}, first 20): {' '.join(others[:20])}")
    if netlist is not None:
        print(f"synthesized netlist {arguments.netlist}: {len(netlist)} cells, "
              f"{kept} of them placed under their own names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
