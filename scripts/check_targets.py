#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

UTILISATION_RANGE = (46.0, 50.0)   # partition, percent
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 35.0
MONITOR_DROP_LIMIT_PCT = 1.5
LEVELS_DROP_LIMIT_PCT = 2.5
PARTITION_COPIES = 8
MONITOR_HALO_UM = 4.0

# Physical-only cells carry no logic and are left out of the Vt count.
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R|SRAM))\s+(\\\S+|\S+)\s*\(")


class Unreadable(Exception):
    pass


def report(status, name, figure, source):
    print(f"{status} {name}: {figure} [{source}]")
    return status == "PASS"


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF REPORTS
# A figure counts only when the report was made from the layout that is in
# the build now, so every build input that the report names must be unchanged.
# The names count from the project's root, where make runs.
def report_figures(path):
    try:
        data = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON ({error})")
    figures = data.get("figures")
    inputs = data.get("inputs")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise Unreadable(f"{path} has no figures or inputs")
    for name, digest in inputs.items():
        if not name.startswith("build/"):
            continue
        if not os.path.isfile(name):
            raise Unreadable(f"{path} was made from {name}, which is missing now")
        if sha256(name) != digest:
            raise Unreadable(f"{path} is stale: {name} changed since")
    return figures


def figure(figures, key, path):
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no figure {key}")
    return float(value)


# LEF AND DEF
def macro_sizes(lef_paths):
    sizes = {}
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} has an unparsed line {line.strip()}")
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and macro and pin:
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise Unreadable(f"{path} has an unparsed line {line.strip()}")
                pins.setdefault((macro, pin), []).append(box)
    return sizes, pins


def placed_components(def_path):
    text = read_text(def_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{def_path} has no UNITS line")
    scale = float(units.group(1))
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         re.MULTILINE)
    for name, master, x, y, orientation in pattern.findall(text):
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)
    return components


def transform(box, origin, size, orientation):
    x0, y0, x1, y1 = box
    width, height = size
    if orientation in ("FN", "S", "FW", "E"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S", "FE", "W"):
        y0, y1 = height - y1, height - y0
    if orientation in ("W", "E", "FW", "FE"):
        raise Unreadable(f"orientation {orientation} is not expected for a block")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


# UTILISATION
def check_utilisation(partition_report):
    try:
        value = figure(report_figures(partition_report), "utilisation_pct", partition_report)
    except Unreadable as error:
        return report("FAIL", "partition utilisation", error, partition_report)
    low, high = UTILISATION_RANGE
    status = "PASS" if low <= value <= high else "FAIL"
    return report(status, "partition utilisation", f"{value:.1f}% (target 48%, {low:.0f} to {high:.0f})",
                  partition_report)


# CHANNELS
# The top must be laid out after the partition's final DEF, whose abstract the
# LEF is. Partitions in one row are ordered west to east. A channel that the monitor's
# keep-out reaches into is not a plain channel and is listed without a limit.
def check_channels(top_def, lef_paths, partition_def):
    try:
        if partition_def and os.path.isfile(top_def) and os.path.getmtime(top_def) < os.path.getmtime(partition_def):
            raise Unreadable(f"{top_def} is older than {partition_def}, so it was placed with another abstract")
        sizes, _ = macro_sizes(lef_paths)
        components = placed_components(top_def)
        if "scu_partition" not in sizes or "tv_monitor" not in sizes:
            raise Unreadable("the LEF files lack scu_partition or tv_monitor")
        partitions = {name: entry for name, entry in components.items() if entry[0] == "scu_partition"}
        if len(partitions) != PARTITION_COPIES:
            raise Unreadable(f"{len(partitions)} partitions placed in {top_def}, not {PARTITION_COPIES}")
        if "u_tvmon" not in components:
            raise Unreadable(f"u_tvmon is not placed in {top_def}")
    except Unreadable as error:
        return report("FAIL", "channels", error, top_def)

    width, height = sizes["scu_partition"]
    rows = {}
    for name, (_, x, y, _) in partitions.items():
        rows.setdefault(y, []).append((x, name))
    monitor = components["u_tvmon"]
    monitor_width, monitor_height = sizes["tv_monitor"]
    keep_out = (monitor[1] - MONITOR_HALO_UM, monitor[2] - MONITOR_HALO_UM,
                monitor[1] + monitor_width + MONITOR_HALO_UM, monitor[2] + monitor_height + MONITOR_HALO_UM)

    widest = None
    lines = []
    for y in sorted(rows):
        row = sorted(rows[y])
        for (x_west, west), (x_east, east) in zip(row, row[1:]):
            gap = x_east - (x_west + width)
            channel = (x_west + width, y, x_east, y + height)
            plain = not (keep_out[0] < channel[2] and channel[0] < keep_out[2] and
                         keep_out[1] < channel[3] and channel[1] < keep_out[3])
            lines.append(f"{west}-{east} {gap:.2f}" + ("" if plain else " (monitor)"))
            if plain and (widest is None or gap > widest):
                widest = gap
    if len(rows) != 2 or any(len(row) != PARTITION_COPIES // 2 for row in rows.values()):
        return report("FAIL", "channels", f"partitions not in two rows of four ({', '.join(lines)})", top_def)
    if widest is None:
        return report("FAIL", "channels", "no plain channel found", top_def)
    if any(float(line.split()[1]) < 0 for line in lines):
        return report("FAIL", "plain channels", f"partitions overlap, so the DEF and the LEF disagree ({', '.join(lines)})",
                      top_def)
    status = "PASS" if widest <= CHANNEL_LIMIT_UM else "FAIL"
    return report(status, "plain channels", f"widest {widest:.2f} um (limit {CHANNEL_LIMIT_UM:.0f}; {', '.join(lines)})",
                  top_def)


# THRESHOLD VOLTAGE
def count_cells(netlist):
    counts = {}
    for line in read_text(netlist).splitlines():
        match = CELL_PATTERN.match(line)
        if not match or PHYSICAL_CELLS.match(match.group(1)):
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    if not counts:
        raise Unreadable(f"{netlist} has no cells of the kit")
    return counts


def check_slvt(partition_netlist, top_netlist):
    results = []
    totals = {}
    for name, netlist, copies in (("partition", partition_netlist, PARTITION_COPIES), ("top", top_netlist, 1)):
        try:
            counts = count_cells(netlist)
        except Unreadable as error:
            results.append(report("FAIL", f"SLVT share, {name}", error, netlist))
            totals = None
            continue
        cells = sum(counts.values())
        share = 100.0 * counts.get("SL", 0) / cells
        status = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
        results.append(report(status, f"SLVT share, {name}",
                              f"{share:.1f}% ({counts.get('SL', 0)} of {cells} cells, limit {SLVT_LIMIT_PCT:.0f}%)", netlist))
        if totals is not None:
            for vt, count in counts.items():
                totals[vt] = totals.get(vt, 0) + copies * count
    sources = f"{partition_netlist} x{PARTITION_COPIES}, {top_netlist}"
    if totals is None:
        results.append(report("FAIL", "SLVT share, flat", "a level's netlist is missing or unreadable", sources))
    else:
        cells = sum(totals.values())
        share = 100.0 * totals.get("SL", 0) / cells
        status = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
        results.append(report(status, "SLVT share, flat",
                              f"{share:.1f}% ({totals.get('SL', 0)} of {cells} cells, limit {SLVT_LIMIT_PCT:.0f}%)", sources))
    return all(results)


# SUPPLY DROP AT THE MONITOR
# The solver writes one voltage for each instance terminal. The monitor's
# points are its own rows, or any row that lies on one of its supply pins as
# placed, and each must lie inside its outline.
def monitor_points(voltage_csv, terminal, outline, pin_boxes):
    tolerance = 0.001
    points = []
    with open(voltage_csv, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [field.strip() for field in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{voltage_csv} has an unexpected header {header}")
        for row in rows:
            if len(row) < 6:
                raise Unreadable(f"{voltage_csv} has a short line {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{voltage_csv} has an unparsed line {row}")
            on_pin = row[1] == terminal and any(box[0] - tolerance <= x <= box[2] + tolerance and
                                                box[1] - tolerance <= y <= box[3] + tolerance for box in pin_boxes)
            if row[0] == "u_tvmon" and row[1] == terminal:
                inside = outline[0] - tolerance <= x <= outline[2] + tolerance and \
                    outline[1] - tolerance <= y <= outline[3] + tolerance
                if not inside:
                    raise Unreadable(f"{voltage_csv} puts u_tvmon {terminal} at ({x}, {y}), outside its outline")
                points.append((volts, x, y))
            elif on_pin:
                points.append((volts, x, y))
    return points


def check_monitor_drop(top_report, voltage_files, top_def, monitor_lef):
    sources = ", ".join(voltage_files.values())
    try:
        figures = report_figures(top_report)
        drop_pct = figure(figures, "ir_drop_pct", top_report)
        drop_mv = figure(figures, "ir_drop_mv", top_report)
        if drop_pct <= 0:
            raise Unreadable(f"{top_report} gives no drop, so the supply can't be derived")
        supply = drop_mv / drop_pct * 100.0 / 1000.0
        sizes, pins = macro_sizes([monitor_lef])
        placed = placed_components(top_def)
        if "u_tvmon" not in placed or "tv_monitor" not in sizes:
            raise Unreadable(f"u_tvmon is not placed in {top_def}")
        _, x, y, orientation = placed["u_tvmon"]
        size = sizes["tv_monitor"]
        outline = transform((0.0, 0.0) + size, (x, y), size, orientation)
        worst = {}
        for terminal in ("VDD", "VSS"):
            voltage_csv = voltage_files[terminal]
            read_text(voltage_csv)
            boxes = [transform(box, (x, y), size, orientation) for box in pins.get(("tv_monitor", terminal), [])]
            if not boxes:
                raise Unreadable(f"{monitor_lef} has no {terminal} pin")
            points = monitor_points(voltage_csv, terminal, outline, boxes)
            if not points:
                raise Unreadable(f"{voltage_csv} has no point on u_tvmon {terminal}")
            drops = [(supply - volts) if terminal == "VDD" else volts for volts, _, _ in points]
            worst[terminal] = (100.0 * max(drops) / supply, len(points))
    except Unreadable as error:
        return report("FAIL", "supply drop at the monitor", error, sources)
    value = max(drop for drop, _ in worst.values())
    status = "PASS" if value <= MONITOR_DROP_LIMIT_PCT else "FAIL"
    detail = ", ".join(f"{terminal} {drop:.2f}% at {count} points" for terminal, (drop, count) in worst.items())
    return report(status, "supply drop at the monitor",
                  f"{value:.2f}% of {supply:.3f} V ({detail}; limit {MONITOR_DROP_LIMIT_PCT}%)", sources)


# SUPPLY DROP OF BOTH LEVELS
def check_levels_drop(partition_report, top_report):
    sources = f"{partition_report}, {top_report}"
    try:
        partition = figure(report_figures(partition_report), "ir_drop_pct", partition_report)
        top = figure(report_figures(top_report), "ir_drop_pct", top_report)
    except Unreadable as error:
        return report("FAIL", "supply drop, partition and top", error, sources)
    total = partition + top
    status = "PASS" if total <= LEVELS_DROP_LIMIT_PCT else "FAIL"
    return report(status, "supply drop, partition and top",
                  f"{total:.2f}% ({partition:.2f}% + {top:.2f}%, limit {LEVELS_DROP_LIMIT_PCT}%)", sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--vdd-voltage", required=True, help="the top's voltage file of VDD")
    parser.add_argument("--vss-voltage", required=True, help="the top's voltage file of VSS")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with scu_partition and tv_monitor")
    parser.add_argument("--partition-def", help="the partition's final DEF, which the top must be newer than")
    parser.add_argument("--monitor-lef", required=True)
    options = parser.parse_args()

    checks = [
        ("partition utilisation", lambda: check_utilisation(options.partition_report)),
        ("channels", lambda: check_channels(options.top_def, options.lef, options.partition_def)),
        ("SLVT share", lambda: check_slvt(options.partition_netlist, options.top_netlist)),
        ("supply drop at the monitor", lambda: check_monitor_drop(
            options.top_report, {"VDD": options.vdd_voltage, "VSS": options.vss_voltage}, options.top_def,
            options.monitor_lef)),
        ("supply drop, partition and top", lambda: check_levels_drop(options.partition_report, options.top_report)),
    ]

    # A check that stops on an input that it can't handle fails, and the others still run.
    results = []
    for name, check in checks:
        try:
            results.append(check())
        except Exception as error:
            results.append(report("FAIL", name, f"stopped: {error!r}", "-"))
    passed = all(results)
    print("TARGETS PASS" if passed else "TARGETS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
