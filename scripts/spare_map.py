#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path


class SpareError(Exception):
    pass


def read_table(path):
    table = {"cells": [], "ties": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        try:
            if key == "pitch" and len(fields) == 3:
                table["pitch"] = (float(fields[1]), float(fields[2]))
            elif key == "groups" and len(fields) == 2:
                table["groups"] = int(fields[1])
            elif key == "cell" and len(fields) == 4:
                table["cells"].append((fields[1], fields[2], int(fields[3])))
            elif key == "tie" and len(fields) == 3:
                table["ties"].append((fields[1], fields[2]))
            elif key == "revision" and len(fields) == 3:
                table["revision"] = (fields[1], int(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise SpareError(f"{path}:{number}: unparsed line: {line!r}")
    for key in ("pitch", "groups", "revision"):
        if key not in table:
            raise SpareError(f"{path} has no {key} line")
    if not table["cells"] or not table["ties"]:
        raise SpareError(f"{path} lists no spare cells or no ties")
    return table


# every spare the table asks for: name, type and cell
def expected_spares(table):
    spares = []
    for group in range(table["groups"]):
        for tie_type, cell in table["ties"]:
            spares.append((f"spare_{group}_{tie_type}_0", tie_type, cell, group))
        for spare_type, cell, count in table["cells"]:
            for index in range(count):
                spares.append((f"spare_{group}_{spare_type}_{index}", spare_type, cell, group))
    return spares


def expected_ties(table):
    prefix, bits = table["revision"]
    ties = []
    for bit in range(bits):
        name = prefix.replace("BIT", str(bit))
        ties.append((f"{name}/u_tie_high", "TIEHI", bit))
        ties.append((f"{name}/u_tie_low", "TIELO", bit))
    return ties


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
                macro = None
    if not sizes:
        raise SpareError("no cell sizes in the LEF files given")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise SpareError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SpareError(f"{path}: no ROW lines")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SpareError(f"{path}: no COMPONENTS section")
    components = {}
    statement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);\s*$", re.M | re.S)
    place = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in statement.finditer(section.group(2)):
        name = match.group(1).replace("\\", "")
        found = place.search(match.group(3))
        if not found:
            raise SpareError(f"{path}: component {name} is not placed")
        components[name] = (match.group(2), int(found.group(2)) / scale, int(found.group(3)) / scale)
    if len(components) != int(section.group(1)):
        raise SpareError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    x0 = min(int(row[0]) for row in rows) / scale
    y0 = min(int(row[1]) for row in rows) / scale
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale
    y1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / scale
    row_height = min(int(row[5]) for row in rows if int(row[5]) > 0) / scale if any(int(row[5]) for row in rows) else 0.27
    return components, (x0, y0, x1, y1 + row_height)


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    nets = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(text):
        name = match.group(2).replace("\\", "").strip()
        pins = {pin_match.group(1): pin_match.group(2).replace("\\", "").strip()
                for pin_match in pin.finditer(match.group(3))}
        instances[name] = (match.group(1), pins)
        for net in pins.values():
            nets[net] = nets.get(net, 0) + 1
    if not instances:
        raise SpareError(f"{path}: no instances read")
    return instances, nets


def tie_type(cell):
    match = re.match(r"^(TIEHI|TIELO)x\d+_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def check_netlist(table, path):
    instances, nets = read_netlist(path)
    failures = 0
    loaded = 0
    for name, kind, bit in expected_ties(table):
        if name not in instances:
            print(f"FAIL  revision bit {bit}: no {kind} {name} in {path}")
            failures += 1
            continue
        cell, pins = instances[name]
        if tie_type(cell) != kind:
            print(f"FAIL  revision bit {bit}: {name} is {cell}, not a {kind}")
            failures += 1
            continue
        net = pins.get("H" if kind == "TIEHI" else "L")
        if net and nets.get(net, 0) > 1:
            loaded += 1
    bits = table["revision"][1]
    if loaded != bits:
        print(f"FAIL  {loaded} revision ties drive logic, {bits} expected, one for each bit")
        failures += 1
    print(f"FIGURE revision_ties {2 * bits - failures}")
    if failures:
        return 1
    print(f"PASS  both ties of all {bits} revision bits in {path}, one of each driving the read logic")
    return 0


def check_def(table, path, sizes, out, radius):
    components, core = read_def(path)
    failures = []
    spares = expected_spares(table)
    expected_names = {name for name, _, _, _ in spares}
    rows = []
    groups = {}
    counts = {}
    area = 0.0
    for name, kind, cell, group in spares:
        if name not in components:
            failures.append(f"no spare {name}")
            continue
        placed_cell, x, y = components[name]
        if placed_cell != cell:
            failures.append(f"spare {name} is {placed_cell}, not {cell}")
            continue
        if cell not in sizes:
            raise SpareError(f"no size for {cell} in the LEF files")
        width, height = sizes[cell]
        area += width * height
        counts[kind] = counts.get(kind, 0) + 1
        groups.setdefault(group, []).append((x + width / 2, y + height / 2))
        rows.append((name, kind, cell, group, x, y))
    extra = sorted(name for name in components if name.startswith("spare_") and name not in expected_names)
    for name in extra:
        failures.append(f"{name} is not in the spare table")
    for name, kind, bit in expected_ties(table):
        if name not in components:
            failures.append(f"revision bit {bit}: no {kind} {name}")
        elif tie_type(components[name][0]) != kind:
            failures.append(f"revision bit {bit}: {name} is {components[name][0]}, not a {kind}")

    # distance of each logic cell from the centre of the nearest group
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in groups.values()]
    distances = []
    for name, (cell, x, y) in components.items():
        if name.startswith("spare_") or re.match(r"^(TAPCELL|FILLER|DECAP)", cell) or cell not in sizes:
            continue
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            continue
        width, height = sizes[cell]
        centre = (x + width / 2, y + height / 2)
        distances.append(min(math.dist(centre, group) for group in centres) if centres else math.inf)
    if not distances:
        raise SpareError(f"{path}: no logic cells found")
    distances.sort()
    within = sum(1 for distance in distances if distance <= radius)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if out:
        with open(out, "w") as file:
            file.write("# written by scripts/spare_map.py from " + str(path) + "\n")
            file.write("name\ttype\tcell\tgroup\tx_um\ty_um\tuse\n")
            for name, kind, cell, group, x, y in sorted(rows, key=lambda row: (row[3], row[0])):
                file.write(f"{name}\t{kind}\t{cell}\t{group}\t{x:.3f}\t{y:.3f}\tfree\n")

    for kind in [tie for tie, _ in table["ties"]] + [cell[0] for cell in table["cells"]]:
        print(f"spares {kind:8s} {counts.get(kind, 0)}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {len(rows)}")
    print(f"FIGURE spare_area_um2 {area:.2f}")
    print(f"FIGURE spare_utilization_points {100.0 * area / core_area:.3f}")
    print(f"FIGURE spare_distance_max_um {distances[-1]:.2f}")
    print(f"FIGURE spare_distance_p99_um {distances[int(0.99 * (len(distances) - 1))]:.2f}")
    print(f"FIGURE spare_within_{radius:g}um_pct {100.0 * within / len(distances):.2f}")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  {len(failures) - 20} more")
    if failures:
        return 1
    bits = table["revision"][1]
    print(f"PASS  {len(rows)} spares in {len(groups)} groups and both ties of all {bits} revision bits in {path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", help="spare map to write from the DEF")
    parser.add_argument("--radius", type=float, default=10.0, help="distance in um counted as near a group")
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.netlist):
        print("FAIL  give either --def or --netlist")
        return 2
    try:
        table = read_table(args.table)
        if args.netlist:
            return check_netlist(table, args.netlist)
        return check_def(table, args.def_file, read_lef_sizes(args.lef), args.map, args.radius)
    except (SpareError, OSError) as error:
        print(f"FAIL  spares: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
