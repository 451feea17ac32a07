#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_cells.py DEF MASTER OUTPUT")
    path, master, output = sys.argv[1:]
    lines = open(path).read().split("\n")

    # COMPONENTS
    # Each component runs from its "- name master" line to the line ending in ";".
    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        sys.exit(f"{path}: no COMPONENTS section")
    kept, removed, dropping = [], 0, False
    for line in lines[start + 1:end]:
        fields = line.split()
        if line.lstrip().startswith("- "):
            dropping = len(fields) > 2 and fields[2] == master
            removed += dropping
        if not dropping:
            kept.append(line)
        if dropping and line.rstrip().endswith(";"):
            dropping = False
    if removed == 0:
        sys.exit(f"{path}: no component of {master}")
    count = int(re.match(r"COMPONENTS (\d+) ;", lines[start]).group(1))
    header = f"COMPONENTS {count - removed} ;"

    with open(output, "w") as stream:
        stream.write("\n".join(lines[:start] + [header] + kept + lines[end:]))
    print(f"removed {removed} components of {master}")


if __name__ == "__main__":
    main()
