#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# release 2.1's fastest toggle of each input, used when no --intervals table is given, as a clock and the least
# number of its cycles between two changes. A level from pclk is a handshake request or answer, the drain or restart
# of the rate switch, or a mux request, and each change waits for an answer through a synchronizer into pclk, so it
# changes at most once in two pclk cycles. A data input into pclk is taken to change on every clk_hs cycle, and
# presetn on every pclk cycle
SOURCES = {
    ("data", "clk_hs"): ("pclk", 2),
    ("data", "clk_ls"): ("pclk", 2),
    ("data", "pclk"): ("clk_hs", 1),
    ("reset", "clk_hs"): ("pclk", 2),
    ("reset", "clk_ls"): ("pclk", 2),
    ("reset", "pclk"): ("pclk", 1),
    ("enable", "clk_hs"): ("pclk", 2),
    ("enable", "clk_ls"): ("pclk", 2),
}


def read_intervals(path, failures):
    intervals = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[0].split("\t")[:4] != ["group", "clock", "interval", "unit"]:
        raise ValueError(f"{path}: no header of group, clock, interval, unit and source")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 5 or not fields[4].strip():
                raise ValueError
            value = float(fields[2])
            if not (math.isfinite(value) and value > 0):
                raise ValueError
        except ValueError:
            failures.append(f"FAIL  {path}:{number}: unparsed line")
            continue
        key = (fields[0], fields[1])
        if key in intervals:
            failures.append(f"FAIL  {path}:{number}: a second interval for {fields[0]} on {fields[1]}")
            continue
        intervals[key] = (value, fields[3])
    return intervals


def years(log_years):
    return f"{10 ** log_years:,.3g}" if log_years < 9 else f"1e{log_years:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--resolution", required=True, help="resolution.tsv")
    parser.add_argument("--metastability", required=True, help="metastability.json")
    parser.add_argument("--years", type=float, required=True, help="least MTBF of one synchronizer")
    parser.add_argument("--intervals", help="least interval between two changes of each group and clock, in place "
                        "of the built-in rates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    intervals = None

    try:
        with open(arguments.metastability) as handle:
            cells = json.load(handle)["cells"]
        with open(arguments.resolution) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if arguments.intervals:
            intervals = read_intervals(arguments.intervals, failures)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    if not rows:
        print(f"FAIL  {arguments.resolution} lists no synchronizer")
        return 1

    results = {}
    used = set()
    missing = set()
    for row in rows:
        key = (row["group"], row["clock"])
        if row["first"] not in cells:
            failures.append(f"FAIL  {row['stem']}: no characterisation of {row['first']}")
            continue
        if intervals is None and key not in SOURCES:
            failures.append(f"FAIL  {row['stem']}: no data rate for {row['group']} on {row['clock']}")
            continue
        if intervals is not None and key not in intervals:
            if key not in missing:
                failures.append(f"FAIL  {row['stem']}: no interval for {row['group']} on {row['clock']}")
                missing.add(key)
            continue
        tau = float(cells[row["first"]]["tau_ps"])
        window = float(cells[row["first"]]["window_ps"])
        periods = {clock: float(period) for clock, period in
                   (item.split("=") for item in row["clocks"].split(","))}
        periods["ns"] = 1000.0
        if intervals is None:
            source, cycles = SOURCES[key]
        else:
            cycles, source = intervals[key]
        if source not in periods:
            failures.append(f"FAIL  {row['stem']}: no period of {source} at {row['grade']}")
            continue
        used.add(key)
        clock_rate = 1e12 / float(row["period"])
        data_rate = 1e12 / periods[source] / cycles
        resolution = float(row["resolution"])
        if not (tau > 0 and window > 0 and resolution > 0):
            failures.append(f"FAIL  {row['stem']}: tau {tau}, window {window}, resolution {resolution}")
            continue
        exponent = resolution / tau
        # log10 of the MTBF in years, since exp of the exponent can overflow a float
        log_years = exponent / math.log(10) - math.log10(window * 1e-12 * clock_rate * data_rate * SECONDS_PER_YEAR)
        entry = dict(row, tau=tau, window=window, clock_rate=clock_rate, data_rate=data_rate, exponent=exponent,
                     log_years=log_years)
        group_key = (row["group"], row["clock"], row["grade"])
        if group_key not in results or log_years < results[group_key]["log_years"]:
            results[group_key] = entry

    if intervals is not None:
        for group, clock in sorted(set(intervals) - used):
            failures.append(f"FAIL  {arguments.intervals}: {group} on {clock} matches no synchronizer")

    lines = [f"{'group':8} {'clock':6} {'grade':8} {'worst pair':44} {'first stage':24} {'t_r':>8} {'tau':>6} "
             f"{'Tw':>8} {'f_clock':>9} {'f_data':>9} {'t_r/tau':>8} {'log10 MTBF (years)':>19} {'MTBF (years)':>14}"]
    for key in sorted(results, key=lambda key: (key[0], key[1], key[2])):
        entry = results[key]
        lines.append(f"{entry['group']:8} {entry['clock']:6} {entry['grade']:8} {entry['stem']:44} {entry['first']:24} "
                     f"{float(entry['resolution']):8.1f} {entry['tau']:6.2f} {entry['window']:8.3g} "
                     f"{entry['clock_rate'] / 1e6:7.1f}M {entry['data_rate'] / 1e6:7.1f}M {entry['exponent']:8.1f} "
                     f"{entry['log_years']:19.2f} {years(entry['log_years']):>14}")
        if entry["log_years"] < math.log10(arguments.years):
            figure = f"10^{entry['log_years']:.1f}" if intervals is None else years(entry["log_years"])
            failures.append(f"FAIL  {entry['group']} on {entry['clock']} at {entry['grade']}: MTBF {figure} years "
                            f"at {entry['stem']}, under {arguments.years:g} years")
    lines.append("")
    for key in sorted(results):
        entry = results[key]
        lines.append(f"FIGURE log10_mtbf_years {entry['group']} {entry['clock']} {entry['grade']} "
                     f"{entry['log_years']:.1f}")
    lines += failures
    if not failures:
        lines.append(f"PASS  every synchronizer has an MTBF over {arguments.years:g} years")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "mtbf.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
