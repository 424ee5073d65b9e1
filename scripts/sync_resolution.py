#!/usr/bin/env python3
import argparse
import os
import re
import sys

from sync_liberty import Library, LibertyError

GRADE_NAMES = {"1100mhz": "1.1 GHz", "1000mhz": "1.0 GHz"}
EXPECTED_PAIRS = {"data": 16, "reset": 2, "enable": 2}
GROUP_NAMES = {"data": "data (rcb_sync)", "reset": "reset (rcb_reset_sync)", "enable": "mux enable"}
CLOCK_ORDER = ["clk_hs", "clk_ls", "pclk"]


class ReportError(Exception):
    pass


def number(text):
    # plain decimals only, so that nan or inf in a report is an unparsed line
    if not re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", text):
        raise ValueError(text)
    return float(text)


def setup_uncertainties(path):
    uncertainty = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+\{([^}]*)\}", line)
            if match:
                for clock in match.group(2).split():
                    uncertainty[clock] = float(match.group(1))
    if not uncertainty:
        raise ReportError(f"{path}: no setup uncertainty")
    return uncertainty


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}")
    pairs = {}
    periods = {}
    failures = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{line_number}"
            if not fields or fields[0] == "pair" or fields[0] == "FIGURE":
                continue
            if fields[0] == "FAIL":
                failures.append(line.strip())
                continue
            try:
                if fields[0] == "SYNC" and len(fields) == 13:
                    _, mode, stem, first, second = fields[:5]
                    clock_first, clock_second, data_rise, data_fall, load = map(number, fields[5:10])
                    clock, group, count = fields[10], fields[11], int(fields[12])
                    if group not in EXPECTED_PAIRS:
                        raise ValueError(group)
                    pairs[stem] = dict(mode=mode, stem=stem, first=first, second=second, clock_first=clock_first,
                                       clock_second=clock_second, data_rise=data_rise, data_fall=data_fall,
                                       load=load, clock=clock, group=group, count=count, hops=[])
                elif fields[0] == "HOP" and len(fields) == 8:
                    stem, cell = fields[2], fields[3]
                    rise, fall, driven = map(number, fields[4:7])
                    pairs[stem]["hops"].append(dict(cell=cell, rise=rise, fall=fall, load=driven, name=fields[7]))
                elif fields[0] == "CLOCK" and len(fields) == 5 and fields[3] == "period":
                    periods[fields[2]] = number(fields[4])
                else:
                    raise ValueError(fields[0])
            except (ValueError, KeyError) as error:
                raise ReportError(f"{where}: unparsed line: {line.strip()}") from error
    if failures:
        raise ReportError(f"{path}: the layout run failed: " + "; ".join(failures))
    for pair in pairs.values():
        if len(pair["hops"]) != pair["count"]:
            raise ReportError(f"{path}: {pair['stem']} has {len(pair['hops'])} buffers listed, {pair['count']} counted")
        if pair["clock"] not in periods:
            raise ReportError(f"{path}: no period of {pair['clock']}")
    for group, expected in EXPECTED_PAIRS.items():
        found = sum(1 for pair in pairs.values() if pair["group"] == group)
        if found != expected:
            raise ReportError(f"{path}: {found} {group} synchronizers, {expected} expected")
    return pairs, periods


def evaluate(library, pair, period, uncertainty):
    clock_to_output = library.clock_to_output(pair["first"], pair["clock_first"], pair["load"])
    buffers = sum(library.buffer_delay(hop["cell"], hop["rise"], hop["fall"], hop["load"]) for hop in pair["hops"])
    setup = library.setup(pair["second"], pair["clock_second"], pair["data_rise"], pair["data_fall"])
    return dict(pair, period=period, uncertainty=uncertainty, clock_to_output=clock_to_output, buffers=buffers,
                setup=setup, resolution=period - clock_to_output - buffers - setup - uncertainty)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of GRADE_MODE.rpt")
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--library-dir", required=True)
    parser.add_argument("--clocks-sdc", required=True)
    parser.add_argument("--bound", type=float, required=True, help="least resolution, as a share of the period")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        uncertainty = setup_uncertainties(arguments.clocks_sdc)
        library = Library(arguments.library_dir)
        rows = []
        for grade in arguments.grades:
            for mode in arguments.modes:
                pairs, periods = read_report(os.path.join(arguments.reports, f"{grade}_{mode}.rpt"))
                for pair in pairs.values():
                    if pair["clock"] not in uncertainty:
                        raise ReportError(f"no setup uncertainty for {pair['clock']}")
                    rows.append(dict(evaluate(library, pair, periods[pair["clock"]], uncertainty[pair["clock"]]),
                                     grade=grade, clocks=",".join(f"{clock}={period:g}"
                                                                  for clock, period in sorted(periods.items()))))
    except (ReportError, LibertyError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    # the worst pair of each group, receiving clock and grade; a pclk pair is read in both modes
    worst = {}
    for row in rows:
        key = (row["group"], row["clock"], row["grade"])
        if key not in worst or row["resolution"] < worst[key]["resolution"]:
            worst[key] = row

    lines = ["synchronizer pairs, slow corner, from the routed reads (ps, fF)", ""]
    lines.append(f"{'grade':8} {'mode':8} {'pair':44} {'first stage':24} {'second stage':24} {'clock':6} "
                 f"{'clk1':>6} {'clk2':>6} {'d_r':>6} {'d_f':>6} {'load':>6} {'c2q':>6} {'buf':>5} {'setup':>6} "
                 f"{'t_r':>8}")
    for row in sorted(rows, key=lambda row: (row["grade"], row["mode"], row["stem"])):
        lines.append(f"{row['grade']:8} {row['mode']:8} {row['stem']:44} {row['first']:24} {row['second']:24} "
                     f"{row['clock']:6} {row['clock_first']:6.1f} {row['clock_second']:6.1f} {row['data_rise']:6.1f} "
                     f"{row['data_fall']:6.1f} {row['load']:6.3f} {row['clock_to_output']:6.1f} "
                     f"{row['buffers']:5.1f} {row['setup']:6.1f} {row['resolution']:8.1f}")
    for row in rows:
        for hop in row["hops"]:
            lines.append(f"between the stages of {row['stem']} ({row['grade']}, {row['mode']}): {hop['cell']} "
                         f"{hop['name']}, input {hop['rise']:.1f} / {hop['fall']:.1f} ps, load {hop['load']:.3f} fF")

    files = sorted({library.file_of(cell) for row in rows for cell in [row["first"], row["second"]] +
                    [hop["cell"] for hop in row["hops"]]})
    lines += ["", "Liberty: " + ", ".join(files), ""]
    lines.append(f"{'group':24} {'clock':6} {'grade':8} {'worst pair':44} {'c2q':>6} {'buf':>5} {'setup':>6} "
                 f"{'period':>8} {'unc':>5} {'t_r':>8} {'bound':>8}")
    failures = []
    table = []
    keys = sorted(worst, key=lambda key: (list(EXPECTED_PAIRS).index(key[0]), CLOCK_ORDER.index(key[1])
                                          if key[1] in CLOCK_ORDER else 9, arguments.grades.index(key[2])))
    for key in keys:
        row = worst[key]
        bound = arguments.bound * row["period"]
        lines.append(f"{GROUP_NAMES[row['group']]:24} {row['clock']:6} {row['grade']:8} {row['stem']:44} "
                     f"{row['clock_to_output']:6.1f} {row['buffers']:5.1f} {row['setup']:6.1f} {row['period']:8.1f} "
                     f"{row['uncertainty']:5.1f} {row['resolution']:8.1f} {bound:8.1f}")
        table.append(row)
        if row["resolution"] < bound:
            failures.append(f"FAIL  {row['group']} on {row['clock']} at {row['grade']}: resolution "
                            f"{row['resolution']:.1f} ps at {row['stem']}, under {bound:.1f} ps "
                            f"({arguments.bound:g} of {row['period']:.1f} ps)")
    lines.append("")
    for row in table:
        lines.append(f"FIGURE resolution_ps {row['group']} {row['clock']} {row['grade']} {row['resolution']:.1f}")
    lines += failures
    if not failures:
        lines.append(f"PASS  every synchronizer resolves in at least {arguments.bound:g} of its receiving period")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "resolution.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "resolution.tsv"), "w") as handle:
        columns = ["grade", "mode", "group", "stem", "clock", "first", "second", "clock_first", "load",
                   "clock_to_output", "buffers", "setup", "period", "uncertainty", "resolution", "clocks"]
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(f"{row[column]:.3f}" if isinstance(row[column], float) else str(row[column])
                                   for column in columns) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
