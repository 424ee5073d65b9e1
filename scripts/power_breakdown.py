#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.01
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(REPO, "signoff", "cymbal_rcb.limits.toml")

# report.json figure of each group, and the kinds of power
GROUP_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
    "pad": "pad_power_mw",
}
KIND_FIGURES = {
    "internal": "internal_power_mw",
    "switching": "switching_power_mw",
    "leakage": "leakage_power_mw",
}
FIGURES = ["power_mw", *KIND_FIGURES.values(), *GROUP_FIGURES.values(), "workload_ns"]
GROUP_NAMES = {
    "clock": "clock network",
    "sequential": "registers",
    "combinational": "combinational",
}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)")
REGISTER_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
REPEATER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY_LINE = "foreach {objects setter}"


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def open_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_report(path):
    try:
        report = json.loads(open_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    found = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Failure(f"{path}: no figure {name}")
        found[name] = float(value)
    found["name"] = report.get("name") or os.path.basename(os.path.dirname(path))
    return found


def read_clocks(path):
    text = open_text(path).replace("\\\n", " ")
    if "create_generated_clock" in text:
        raise Failure(f"{path}: generated clocks are not handled")
    clocks = []
    for index, line in enumerate(text.splitlines(), 1):
        if line.startswith("create_clock"):
            match = re.search(r"\[get_ports \{?([\w\[\]]+)\}?\]\s*$", line)
            if not match:
                raise Failure(f"{path}:{index}: unparsed clock")
            clocks.append(match[1])
    if not clocks:
        raise Failure(f"{path}: no clock")
    return clocks


def read_allowance(path):
    try:
        limits = tomllib.loads(open_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        raise Failure(f"{path}: no [power.macro_mw] table")
    for master, milliwatts in allowance.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise Failure(f"{path}: power.macro_mw.{master} is not a power above zero")
    return {master: float(milliwatts) for master, milliwatts in allowance.items()}


def read_instances(path):
    lines = open_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1: the header is not '{header}'")
    instances = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{index}"
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise Failure(f"{where}: unparsed line")
        if fields[0] in instances:
            raise Failure(f"{where}: {fields[0]} is listed twice")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        instances[fields[0]] = {
            "cell": fields[1],
            "internal": internal * 1e3,
            "switching": switching * 1e3,
            "leakage": leakage * 1e3,
            "total": total * 1e3,
        }
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_activity(path):
    lines = open_text(path).splitlines()
    activity = {}
    index = 0
    for index, line in enumerate(lines, 1):
        if line.startswith(APPLY_LINE):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{index}: unparsed line")
        name = plain(match[1])
        if name in activity:
            raise Failure(f"{path}:{index}: {name} is set twice")
        rate = number(match[2], f"{path}:{index}")
        duty = number(match[3], f"{path}:{index}")
        if rate < 0 or not 0 <= duty <= 1:
            raise Failure(f"{path}:{index}: activity out of range")
        activity[name] = rate
    else:
        raise Failure(f"{path}: the loop that applies the activity is missing")

    # the closing loop must be whole, or the file was cut short
    rest = "\n".join(lines[index - 1:])
    if rest.count("{") != rest.count("}") or lines[-1].strip() != "}":
        raise Failure(f"{path}:{len(lines)}: the loop that applies the activity is cut short")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([(){},.;:\[\]])|(\S)")


def tokens(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        if match[5]:
            raise Failure(f"{path}: unexpected '{match[5]}' near offset {match.start()}")
        if match[1]:
            yield ("name", match[1])
        elif match[2]:
            yield ("name", match[2])
        elif match[3]:
            yield ("constant", match[3])
        else:
            yield ("mark", match[4])


def read_netlist(path):
    stream = list(tokens(open_text(path), path))
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise Failure(f"{path}: ends inside a statement")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise Failure(f"{path}: expected {value or kind}, found '{token[1]}' (token {position})")
        position += 1
        return token[1]

    def skip_statement():
        while take() != ";":
            pass

    ports = set()
    cells = {}
    connections = {}
    modules = 0
    while position < len(stream):
        word = take()
        if word == "module":
            modules += 1
            skip_statement()
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout"):
            width = None
            if stream[position][1] == "[":
                take(value="[")
                high = int(take("constant"))
                take(value=":")
                low = int(take("constant"))
                take(value="]")
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = take("name")
                ports.update([f"{name}[{bit}]" for bit in width] if width else [name])
                if take() == ";":
                    break
        elif word == "wire":
            skip_statement()
        else:
            instance = take("name")
            if instance in cells:
                raise Failure(f"{path}: instance {instance} appears twice")
            cells[instance] = word
            pins = connections[instance] = {}
            take(value="(")
            while stream[position][1] != ")":
                take(value=".")
                pin = take("name")
                take(value="(")
                nets = []
                if stream[position][1] == "{":
                    take(value="{")
                    while True:
                        nets.append(take())
                        if take() == "}":
                            break
                elif stream[position][1] != ")":
                    nets.append(take())
                take(value=")")
                pins[pin] = [net for net in nets if not re.match(r"\d", net)]
                if stream[position][1] == ",":
                    take(value=",")
            take(value=")")
            take(value=";")
    if modules != 1:
        raise Failure(f"{path}: expected one flat module, found {modules}")
    return ports, cells, connections


def base_cell(cell):
    return STANDARD_CELL.sub("", cell)


def kind_of(cell):
    if not STANDARD_CELL.search(cell):
        return "macro"
    name = base_cell(cell)
    if PHYSICAL_CELL.match(name):
        return "physical"
    if REGISTER_CELL.match(name):
        return "register"
    if GATE_CELL.match(name):
        return "gate"
    return "logic"


def clock_network(clock_ports, cells, connections):
    loads = {}
    for instance, pins in connections.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS or kind_of(cells[instance]) == "macro":
                for net in nets:
                    loads.setdefault(net, []).append((instance, pin))

    # clocks pass through logic and clock gates and stop at registers and macros
    network = set()
    pending = list(clock_ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            kind = kind_of(cells[instance])
            if kind in ("register", "macro", "physical") or (kind == "gate" and pin != "CLK"):
                continue
            network.add(instance)
            for output, nets in connections[instance].items():
                if output in OUTPUT_PINS:
                    for driven in nets:
                        if driven not in seen:
                            seen.add(driven)
                            pending.append(driven)
    return network


def clock_sources(registers, ports, cells, connections):
    drivers = {port: None for port in ports}
    for instance, pins in connections.items():
        if kind_of(cells[instance]) == "macro":
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (instance, pin)

    # walk back through repeaters and clock gates to a port or a root cell
    sources = {}
    for register in registers:
        nets = connections[register].get("CLK", [])
        if len(nets) != 1:
            raise Failure(f"the register {register} has no clock net")
        net = nets[0]
        for _ in range(len(cells)):
            if net not in drivers:
                raise Failure(f"the clock net {net} of {register} has no driver")
            driver = drivers[net]
            if driver is None:
                sources[register] = ("port", net)
                break
            instance, pin = driver
            name = base_cell(cells[instance])
            if REPEATER_CELL.match(name):
                net = connections[instance]["A"][0]
            elif GATE_CELL.match(name):
                net = connections[instance]["CLK"][0]
            else:
                sources[register] = ("cell", f"{instance}/{pin}")
                break
        else:
            raise Failure(f"the clock of {register} runs in a loop")
    return sources


def root_clock(root, clock_ports, ports, cells, connections):
    drivers = {}
    for instance, pins in connections.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and kind_of(cells[instance]) != "macro":
                for net in nets:
                    drivers[net] = instance

    # the clock ports that reach a mux root through repeaters
    reached = set()
    for pin, nets in connections[root].items():
        if pin in OUTPUT_PINS:
            continue
        for net in nets:
            while net in drivers and REPEATER_CELL.match(base_cell(cells[drivers[net]])):
                net = connections[drivers[net]]["A"][0]
            if net in clock_ports:
                reached.add(net)
    if not reached:
        raise Failure(f"no clock port reaches the clock root {root}")

    # the root that selects between clock ports drives the core
    return reached.pop() if len(reached) == 1 else "core"


def dotted(name):
    return name.replace("/", ".")


def pin_rate(activity, pin, what):
    if pin not in activity:
        raise Failure(f"no activity for {what} ({pin})")
    return activity[pin]


def bank_of(register):
    name = re.sub(r"\$_\w+$", "", dotted(register))
    return re.sub(r"\[\d+\]$", "", name)


def table(header, rows, align=None):
    text = [[str(cell) for cell in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        lines.append("  ".join(f"{cell:{align[column]}{widths[column]}}" for column, cell in enumerate(row)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def milliwatts(value):
    return f"{round(value, 6) + 0.0:.4f}"


def share(value):
    return f"{round(value, 6) + 0.0:.4f}"


def rare(value):
    return f"{value:.3g}"


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a sign-off folder")
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy depth of a unit")
    parser.add_argument("--banks", type=int, default=20, help="number of banks to list by power")
    parser.add_argument("--below", type=float, help="list the core banks whose value-change share is below this")
    parser.add_argument("--limits", default=LIMITS, help="limits file with [power.macro_mw]")
    parser.add_argument("--spares", help="pattern of spare cell names, kept out of the units and register banks")
    options = parser.parse_args()
    if options.depth < 1 or options.banks < 0:
        parser.error("--depth must be at least 1 and --banks at least 0")

    folder = options.signoff
    report = read_report(os.path.join(folder, "report.json"))
    allowance = read_allowance(options.limits)
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    ports, cells, connections = read_netlist(os.path.join(folder, "layout", "final.v"))
    clock_ports = read_clocks(os.path.join(folder, "power", "mode.sdc"))

    # the netlist and the power table must name the same cells
    for name, row in instances.items():
        kind = kind_of(row["cell"])
        if name not in cells and kind != "physical":
            raise Failure(f"{name} ({row['cell']}) of instances.tsv is not in final.v")
        if name in cells and cells[name] != row["cell"]:
            raise Failure(f"{name} is a {row['cell']} in instances.tsv and a {cells[name]} in final.v")
        if kind == "physical" and row["total"] != 0:
            raise Failure(f"the physical cell {name} draws power")
    if missing := sorted(set(cells) - set(instances)):
        raise Failure(f"{len(missing)} instances of final.v are not in instances.tsv, e.g. {missing[0]}")

    for port in clock_ports:
        if port not in ports:
            raise Failure(f"the clock port {port} is not a port of final.v")
    network = clock_network(clock_ports, cells, connections)

    # groups as the sign-off forms them
    group_of = {}
    for name, row in instances.items():
        kind = kind_of(row["cell"])
        if kind == "macro":
            group_of[name] = "macro"
        elif name in network:
            group_of[name] = "clock"
        elif kind == "register":
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"

    macros = {}
    for name, row in instances.items():
        if group_of[name] == "macro":
            macros.setdefault(row["cell"], []).append(name)
    for master in allowance:
        if master not in macros:
            raise Failure(f"power.macro_mw names {master}, which is not a macro of the layout")
    extra = {name: allowance.get(row["cell"], 0.0) for name, row in instances.items() if group_of[name] == "macro"}

    sums = {group: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
            for group in ("clock", "sequential", "combinational", "macro")}
    for name, row in instances.items():
        entry = sums[group_of[name]]
        if kind_of(row["cell"]) != "physical":
            entry["cells"] += 1
        for kind in ("internal", "switching", "leakage", "total"):
            entry[kind] += row[kind]
    allowance_mw = sum(extra.values())

    # comparison with report.json
    found = {
        "clock_power_mw": sums["clock"]["total"],
        "sequential_power_mw": sums["sequential"]["total"],
        "combinational_power_mw": sums["combinational"]["total"],
        "macro_power_mw": sums["macro"]["total"] + allowance_mw,
        "pad_power_mw": 0.0,
        "power_mw": sum(row["total"] for row in instances.values()) + allowance_mw,
    }
    for kind, figure in KIND_FIGURES.items():
        found[figure] = sum(row[kind] for row in instances.values())
    mismatched = [figure for figure in found if abs(found[figure] - report[figure]) > TOLERANCE_MW]

    output = [title(f"Power of {report['name']}", "="), ""]
    output.append(f"The workload lasts {report['workload_ns']:.6g} ns. Every group includes its own leakage, "
                  "which is also given on its own. Powers are in mW.")
    output.append("")

    rows = []
    for group in ("clock", "sequential", "combinational"):
        entry = sums[group]
        rows.append([GROUP_NAMES[group], entry["cells"], milliwatts(entry["internal"]), milliwatts(entry["switching"]),
                     milliwatts(entry["leakage"]), milliwatts(entry["total"])])
    entry = sums["macro"]
    rows.append(["macros, views", entry["cells"], milliwatts(entry["internal"]), milliwatts(entry["switching"]),
                 milliwatts(entry["leakage"]), milliwatts(entry["total"])])
    rows.append(["macros, allowance", entry["cells"], "", "", "", milliwatts(allowance_mw)])
    rows.append(["total", sum(entry["cells"] for entry in sums.values()),
                 milliwatts(found["internal_power_mw"]), milliwatts(found["switching_power_mw"]),
                 milliwatts(found["leakage_power_mw"]), milliwatts(found["power_mw"])])
    output += [title("By group", "-"), "",
               table(["group", "cells", "internal", "switching", "leakage", "total"], rows), ""]

    rows = []
    for master in sorted(macros):
        names = macros[master]
        views = sum(instances[name]["total"] for name in names)
        each = allowance.get(master)
        rows.append([master, len(names), milliwatts(views), "none" if each is None else f"{each:.2f}",
                     milliwatts(len(names) * (each or 0.0)), milliwatts(views + len(names) * (each or 0.0))])
    output += ["The macro figure of the sign-off is the power of the macro views plus the allowance of "
               "[power.macro_mw] for each instance.", "",
               table(["macro", "instances", "views", "allowance each", "allowance", "total"], rows), ""]

    rows = [[figure, milliwatts(report[figure]), milliwatts(found[figure]), f"{round(found[figure] - report[figure], 6) + 0.0:+.4f}"]
            for figure in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                           "pad_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
    output += [f"The sums must match report.json within {TOLERANCE_MW} mW.", "",
               table(["figure", "report.json", "breakdown", "difference"], rows), ""]

    # spare cells, which have no clock and take no part in the function
    spare_names = re.compile(options.spares) if options.spares else None
    spares = {name for name in instances if spare_names and spare_names.match(name)}
    if spares:
        output += [f"The {len(spares)} spare cells draw {milliwatts(sum(instances[name]['total'] for name in spares))} "
                   "mW, counted in their groups above.", ""]

    # units
    units = {}
    for name, row in instances.items():
        parts = name.split("/")[:-1][:options.depth]
        unit = "/".join(parts) if parts else "(top level)"
        if name in spares:
            unit = "(spare cells)"
        entry = units.setdefault(unit, {"cells": 0, "registers": 0, "clock": 0.0, "sequential": 0.0,
                                        "combinational": 0.0, "macro": 0.0})
        if kind_of(row["cell"]) != "physical":
            entry["cells"] += 1
        if kind_of(row["cell"]) == "register":
            entry["registers"] += 1
        entry[group_of[name]] += row["total"] + extra.get(name, 0.0)
    rows = []
    for unit, entry in units.items():
        total = entry["clock"] + entry["sequential"] + entry["combinational"] + entry["macro"]
        rows.append((total, unit, entry))
    rows.sort(key=lambda row: (-row[0], row[1]))
    output += [title("By unit", "-"), "",
               f"Units are the instance paths cut to a depth of {options.depth}. Macros include their allowance. "
               "Synthesis and the layout tool place most logic and clock tree cells at the top level of the "
               "flat netlist, so their power is found under the top level.", "",
               table(["unit", "cells", "registers", "clock", "registers", "combinational", "macros", "total", "share"],
                     [[unit, entry["cells"], entry["registers"], milliwatts(entry["clock"]),
                       milliwatts(entry["sequential"]), milliwatts(entry["combinational"]),
                       milliwatts(entry["macro"]), milliwatts(total), f"{100 * total / found['power_mw']:.1f} %"]
                      for total, unit, entry in rows]), ""]

    # registers and their clocks
    registers = sorted(name for name, row in instances.items()
                       if kind_of(row["cell"]) == "register" and name not in spares)
    sources = clock_sources(registers, ports, cells, connections)
    clocks = {}
    for kind, source in sorted(set(sources.values())):
        if kind == "port":
            label, pin = source, source
        else:
            root, output_pin = source.rsplit("/", 1)
            pin = f"{dotted(root)}.{output_pin}"
            label = root_clock(root, clock_ports, ports, cells, connections)
        if label in [known[0] for known in clocks.values()]:
            raise Failure(f"two clock sources count as the clock {label}, one of them {source}")
        rate = pin_rate(activity, pin, f"the clock {label}")
        if rate <= 0:
            raise Failure(f"the clock {label} ({pin}) does not toggle in the workload")
        clocks[(kind, source)] = (label, pin, rate)

    seconds = report["workload_ns"] * 1e-9
    banks = {}
    for register in registers:
        pins = connections[register]
        output_pin = "QN" if "QN" in pins else "Q"
        label, _, source_rate = clocks[sources[register]]
        clock_rate = pin_rate(activity, f"{dotted(register)}.CLK", f"the clock pin of {register}")
        value_rate = pin_rate(activity, f"{dotted(register)}.{output_pin}", f"the output of {register}")
        bank = banks.setdefault(bank_of(register), {"flops": 0, "power": 0.0, "clocks": set(), "edges": 0.0,
                                                    "possible": 0.0, "changes": 0.0})
        bank["flops"] += 1
        bank["power"] += instances[register]["total"]
        bank["clocks"].add(label)
        bank["edges"] += clock_rate / 2 * seconds
        bank["possible"] += source_rate / 2 * seconds
        bank["changes"] += value_rate * seconds

    def bank_row(name, bank):
        return [name, bank["flops"], milliwatts(bank["power"]), "+".join(sorted(bank["clocks"])),
                share(bank["edges"] / bank["possible"]), rare(bank["changes"] / bank["possible"])]

    header = ["bank", "flops", "power", "clock", "clocked share", "value-change share"]
    output += [title("Register banks", "-"), "",
               "A bank is a register name without its bit index. The clocked share is the rising edges at the clock "
               "pins over the edges of the bank's clock, and the value-change share the output toggles per edge.", "",
               table(["clock", "source", "toggles/s", "edges in the workload", "registers"],
                     [[label, pin, f"{rate:.6g}", f"{rate / 2 * seconds:.0f}",
                       sum(1 for register in registers if clocks[sources[register]][0] == label)]
                      for label, pin, rate in sorted(clocks.values())]), ""]
    ranked = sorted(banks.items(), key=lambda item: (-item[1]["power"], item[0]))[:options.banks]
    output += [f"The {len(ranked)} banks that draw the most power:", "",
               table(header, [bank_row(name, bank) for name, bank in ranked]), ""]
    if options.below is not None:
        quiet = sorted(((bank["changes"] / bank["possible"], name, bank) for name, bank in banks.items()
                        if bank["clocks"] == {"core"} and bank["changes"] / bank["possible"] < options.below),
                       key=lambda item: (item[0], item[1]))
        output += [f"The {len(quiet)} core banks whose value-change share is below {options.below:g}, "
                   "from the least active:", ""]
        output += [table(header, [bank_row(name, bank) for _, name, bank in quiet]) if quiet else "None.", ""]

    # totals of the core registers
    core = [register for register in registers if clocks[sources[register]][0] == "core"]
    if not core:
        raise Failure("no register runs on the core clock")
    core_rate = next(rate for label, _, rate in clocks.values() if label == "core")
    core_edges = core_rate / 2 * seconds
    delivered = sum(pin_rate(activity, f"{dotted(register)}.CLK", register) / 2 * seconds for register in core)
    output += [title("Totals", "-"), "",
               table(["figure", "value"], [
                   ["core registers", len(core)],
                   ["core clock edges in the workload", f"{core_edges:.0f}"],
                   ["core register clock edges, ungated", f"{len(core) * core_edges:.6g}"],
                   ["core register clock edges, delivered", f"{delivered:.6g}"],
                   ["gated share of register clock edges", share(1 - delivered / (len(core) * core_edges))],
               ]), ""]

    print("\n".join(output).rstrip())
    if mismatched:
        raise Failure("the breakdown differs from report.json by more than "
                      f"{TOLERANCE_MW} mW in {', '.join(mismatched)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        sys.stdout.flush()
        print(f"FAIL  power breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
