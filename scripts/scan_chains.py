#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


# NETLIST READING
def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        body = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if body is None:
            sys.exit(f"FAIL {path}: no module")
        self.top = body.group(1)
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in body.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for item in split_top(names):
                    item = name(item)
                    self.widths[item] = (int(high), int(low)) if high else None
                    if kind != "wire":
                        self.ports[item] = kind
                continue
            assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
            if assignment:
                self.aliases[name(assignment.group(1))] = name(assignment.group(2))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
            if instance is None:
                sys.exit(f"FAIL {path}: unparsed statement: {statement[:120]}")
            cell, instance_name, connections = instance.groups()
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"^\s*\.(\S+?)\s*\((.*)\)\s*$", connection)
                if pin is None:
                    sys.exit(f"FAIL {path}: unparsed connection in {name(instance_name)}: {connection[:80]}")
                pins[pin.group(1)] = self.bits(pin.group(2))
            self.instances[name(instance_name)] = (cell, pins)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        net = name(expression)
        width = self.widths.get(net)
        if width is not None and not net.endswith("]"):
            high, low = width
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        return [net]


# CHAIN TRACING
class Tracer:
    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.loads = {}
        for instance, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or (cell in blocks and pin.startswith("scan_out")):
                    continue
                for offset, net in enumerate(nets):
                    index = len(nets) - 1 - offset
                    self.loads.setdefault(net, []).append((instance, pin, index))
        for target, source in netlist.aliases.items():
            self.loads.setdefault(source, []).append((None, target, 0))

    def next_elements(self, net, inversions, depth=0):
        found = []
        if depth > 64:
            return found
        if self.netlist.ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
            found.append(("port", net, inversions))
        for instance, pin, index in self.loads.get(net, []):
            if instance is None:
                found += self.next_elements(pin, inversions, depth + 1)
                continue
            cell, pins = self.netlist.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in self.blocks and pin == "scan_in":
                found.append(("block", (instance, index), inversions))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = pins.get("Y", [None])[0]
                if output is not None:
                    found += self.next_elements(output, inversions + bool(INVERTER.match(cell)), depth + 1)
        return found

    def trace(self, start, end):
        net, length, inversions, visited = start, 0, 0, []
        while True:
            # Functional outputs that a flop also drives are not part of the chain.
            found = [entry for entry in self.next_elements(net, inversions) if entry[0] != "port" or entry[1] == end]
            if len(found) != 1:
                where = visited[-1] if visited else start
                kinds = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
                raise ValueError(f"after {where} the chain reaches {kinds}")
            kind, item, inversions = found[0]
            if kind == "port":
                if item != end:
                    raise ValueError(f"ends at {item}, not {end}")
                return length, inversions % 2, visited
            if kind == "flop":
                cell, pins = self.netlist.instances[item]
                visited.append(item)
                length += 1
                inversions += 1
                net = pins["QN"][0]
            else:
                instance, index = item
                cell, pins = self.netlist.instances[instance]
                block_length, block_inversion = self.blocks[cell][index]
                visited.append(f"{instance}/scan_in[{index}]")
                length += block_length
                inversions += block_inversion
                outputs = pins["scan_out"]
                net = outputs[len(outputs) - 1 - index]


def trace_design(path, chains, blocks, ring, allowed=()):
    netlist = Netlist(path)
    tracer = Tracer(netlist, {cell: result["chains"] for cell, result in blocks.items()})
    results = {}
    on_chain = {}
    failures = []
    names = [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(chains)]
    if ring:
        names.append(("ring_scan_in", "ring_scan_out"))
    for number, (start, end) in enumerate(names):
        try:
            length, inversion, visited = tracer.trace(start, end)
        except ValueError as error:
            failures.append(f"chain {start}: {error}")
            continue
        results[number] = (length, inversion)
        for item in visited:
            on_chain[item] = on_chain.get(item, 0) + 1

    # Flops whose clock a tie cell drives are idle spares, scan flops among
    # them, and stand off every chain until a revision uses them.
    drivers = {}
    for instance, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = cell
    idle = []
    for instance, (cell, pins) in sorted(netlist.instances.items()):
        if not (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)):
            continue
        clock = pins.get("CLK", [None])[0]
        if TIE.match(drivers.get(netlist.aliases.get(clock, clock), "")):
            idle.append(instance)

    # Every other scan flop and every block's chain lies on exactly one chain.
    flops = [instance for instance, (cell, _) in netlist.instances.items()
             if SCAN_FLOP.match(cell) and instance not in idle]
    off_chain = [flop for flop in flops if on_chain.get(flop, 0) != 1]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain or several, such as {off_chain[0]}")
    block_flops = 0
    for instance, (cell, _) in netlist.instances.items():
        if cell in blocks:
            block_flops += blocks[cell]["flops"]
            for index in range(chains):
                if on_chain.get(f"{instance}/scan_in[{index}]", 0) != 1:
                    failures.append(f"{instance} chain {index} is on no chain or several")

    # A flop without scan that is not idle is a register off every chain, and
    # must be one of those allowed.
    off_scan = [instance for instance, (cell, _) in sorted(netlist.instances.items())
                if PLAIN_FLOP.match(cell) and instance not in idle]
    unlisted = [instance for instance in off_scan if instance not in allowed]
    if unlisted:
        failures.append(f"{len(unlisted)} registers without scan that are not allowed, such as {unlisted[0]}")
    return {"chains": results, "flops": len(flops) + block_flops, "failures": failures, "idle": idle,
            "off_scan": off_scan}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--ring", action="store_true", help="the design has the chain ring_scan_in to ring_scan_out")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=NETLIST")
    parser.add_argument("--allow-off-scan", nargs="*", default=[], metavar="INSTANCE",
                        help="registers on flops without scan that may stand off every chain")
    parser.add_argument("--off-scan-reason", default="", help="why those registers have no scan")
    parser.add_argument("--measured", help="simulation log with lines CHAIN k LENGTH n INVERTED p")
    parser.add_argument("--plusargs", help="file for the simulation's +max_length")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        cell, path = entry.split("=", 1)
        blocks[cell] = trace_design(path, arguments.chains, {}, False)
        for failure in blocks[cell]["failures"]:
            print(f"FAIL {cell}: {failure}")
        if blocks[cell]["failures"]:
            sys.exit(1)

    design = trace_design(arguments.netlist, arguments.chains, blocks, arguments.ring, arguments.allow_off_scan)
    failures = list(design["failures"])
    total = 0
    for number, (length, inversion) in sorted(design["chains"].items()):
        total += length
        print(f"chain {number}: {length} flops, {'inverting' if inversion else 'not inverting'}")
    if len(design["chains"]) == arguments.chains + arguments.ring and total != design["flops"]:
        failures.append(f"the chains hold {total} flops of {design['flops']}")
    print(f"{design['flops']} scan flops on {len(design['chains'])} chains")
    if design["idle"]:
        print(f"{len(design['idle'])} spare flops with tied clocks, on no chain")
    if design["off_scan"]:
        registers = design["flops"] + len(design["off_scan"])
        print(f"{len(design['off_scan'])} registers off every chain ({arguments.off_scan_reason or 'no reason given'}): "
              + ", ".join(design["off_scan"]))
        print(f"scan coverage: {design['flops']} of {registers} registers on chains, "
              f"{100.0 * design['flops'] / registers:.3f}%; {len(design['off_scan'])} registers "
              f"({100.0 * len(design['off_scan']) / registers:.3f}%) are not")

    if arguments.plusargs:
        longest = max((length for length, _ in design["chains"].values()), default=0)
        with open(arguments.plusargs, "w") as stream:
            stream.write(f"+max_length={longest}\n")

    # SIMULATION
    if arguments.measured:
        measured = {}
        passed = False
        for line in open(arguments.measured):
            match = re.match(r"^CHAIN (\d+) LENGTH (-?\d+) INVERTED (\d)$", line.strip())
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            passed |= line.strip().startswith("SCAN-SHIFT PASS")
        if not passed:
            failures.append(f"{arguments.measured} has no SCAN-SHIFT PASS")
        for number, expected in sorted(design["chains"].items()):
            if measured.get(number) != expected:
                failures.append(f"chain {number} shifts as {measured.get(number)} (length, inversion), "
                                f"the netlist gives {expected}")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
