#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST PORT OUTPUT")
    netlist, port, output = sys.argv[1:]
    text = open(netlist).read()

    # PORT LIST
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{netlist}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # DECLARATION
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{netlist}: {port} is not declared as an output")

    with open(output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
