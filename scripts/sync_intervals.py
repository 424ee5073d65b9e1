#!/usr/bin/env python3
import argparse
import os
import re
import sys

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
from sync_mtbf import read_intervals  # noqa: E402

PCLK_NS = 10.0
UNIT_NS = {"pclk": PCLK_NS, "ns": 1.0}

# input of the bench and the table row that holds it
ROWS = {
    "enable_hs": ("enable", "clk_hs"),
    "enable_ls": ("enable", "clk_ls"),
    "reset": ("reset", "clk_hs"),
}

NUMBER = r"(\d+(?:\.\d+)?)"
FIGURES = {
    "hs_period_ps": re.compile(rf"^FIGURE hs_period_ps {NUMBER}$"),
    "seed": re.compile(r"^FIGURE seed (\d+)$"),
    "parity": re.compile(r"^FIGURE parity ([01])$"),
    "switches": re.compile(r"^FIGURE switches (\d+)$"),
    "changes": re.compile(r"^FIGURE changes enable_hs (\d+) enable_ls (\d+) reset (\d+)$"),
    "min_interval": re.compile(rf"^FIGURE min_interval (\w+) {NUMBER} pclk {NUMBER} ns$"),
}


def read_log(path, failures):
    run = {"log": path, "minimum": {}}
    verdict = None
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        failures.append(f"FAIL  {error}")
        return None
    for number, line in enumerate(lines, 1):
        if line.startswith("SYNC INTERVALS"):
            if line == "SYNC INTERVALS PASS" or re.match(r"^SYNC INTERVALS FAIL \d+$", line):
                verdict = line
            else:
                failures.append(f"FAIL  {path}:{number}: unparsed verdict")
            continue
        if not line.startswith("FIGURE"):
            continue
        for name, pattern in FIGURES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            failures.append(f"FAIL  {path}:{number}: unparsed figure")
            continue
        if name == "min_interval":
            if match.group(1) not in ROWS:
                failures.append(f"FAIL  {path}:{number}: no table row for {match.group(1)}")
            else:
                run["minimum"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
        else:
            run[name] = match.groups()
    if verdict is None:
        failures.append(f"FAIL  {path}: no verdict")
        return None
    if verdict != "SYNC INTERVALS PASS":
        failures.append(f"FAIL  {path}: {verdict}")
        return None
    for name in ("hs_period_ps", "seed", "parity", "switches"):
        if name not in run:
            failures.append(f"FAIL  {path}: no {name} figure")
            return None
    for name in ROWS:
        if name not in run["minimum"]:
            failures.append(f"FAIL  {path}: no min_interval figure for {name}")
            return None
    period = float(run["hs_period_ps"][0])
    run["grade"] = f"{round(1e6 / period)}mhz"
    run["name"] = f"{run['grade']} seed {run['seed'][0]} parity {run['parity'][0]}"
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--intervals", required=True, help="least interval between two changes of each group and clock")
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+", help="logs of the bench")
    arguments = parser.parse_args()

    failures = []
    try:
        intervals = read_intervals(arguments.intervals, failures)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    runs = [run for run in (read_log(path, failures) for path in arguments.logs) if run]

    lines = [f"{'run':28} {'switches':>8} " + " ".join(f"{name:>10}" for name in ROWS) + "   (pclk cycles)"]
    for run in runs:
        lines.append(f"{run['name']:28} {run['switches'][0]:>8} " +
                     " ".join(f"{run['minimum'][name][0]:10.2f}" for name in ROWS))
    lines.append("")

    # least interval of each input at each grade
    least = {}
    for run in runs:
        for name in ROWS:
            key = (name, run["grade"])
            if key not in least or run["minimum"][name][1] < least[key][0]:
                least[key] = (run["minimum"][name][1], run)

    results = []
    order = list(ROWS)
    for (name, grade), (measured, run) in sorted(least.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        group, clock = ROWS[name]
        label = f"{group} on {clock} at {grade}"
        lines.append(f"FIGURE min_interval {group} {clock} {grade} {measured / PCLK_NS:.2f} pclk {measured:.3f} ns")
        if (group, clock) not in intervals:
            failures.append(f"FAIL  {arguments.intervals}: no interval for {group} on {clock}")
            continue
        value, unit = intervals[(group, clock)]
        if unit not in UNIT_NS:
            failures.append(f"FAIL  {arguments.intervals}: {group} on {clock} in {unit}, not in pclk or ns")
            continue
        # the bench times changes in ps, so equal intervals come out equal
        if measured < value * UNIT_NS[unit] - 1e-6:
            failures.append(f"FAIL  {label}: {measured / PCLK_NS:.2f} pclk ({measured:.1f} ns) with {run['name']}, "
                            f"shorter than the table's {value:g} {unit}")
        else:
            results.append(f"PASS  {label}: {measured / PCLK_NS:.2f} pclk ({measured:.1f} ns) at least, "
                           f"the table's {value:g} {unit}")

    if not runs:
        failures.append("FAIL  no run of the bench to compare")
    lines += [""] + results + sorted(set(failures), key=failures.index)
    if not failures:
        lines.append("PASS  no input changes more often than the table allows")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "intervals.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
