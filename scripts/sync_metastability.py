#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys

SUPPLY = 0.63
TEMPERATURE = 100
FIRST_EDGE = 100e-12
SECOND_EDGE = 700e-12
HIGH_PHASE = 250e-12
SETTLE = 1200e-12
SIMULATION_LIMIT = 300


class CharacterisationError(Exception):
    pass


def subcircuits(netlist):
    bodies = {}
    name = None
    with open(netlist) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(".subckt"):
                name = line.split()[1]
                bodies[name] = [line]
            elif name:
                if line.startswith("+") and bodies[name]:
                    bodies[name][-1] += " " + line[1:]
                else:
                    bodies[name].append(line)
                if line.startswith(".ends"):
                    name = None
    return bodies


def cell_deck(bodies, cell):
    # ngspice takes the compiled BSIM-CMG only on N instances and refuses W on them, so the cell's M lines are
    # rewritten. Its parasitic subcircuits are kept as they are
    if cell not in bodies:
        raise CharacterisationError(f"{cell} not in the kit netlist")
    lines = []
    for name, body in bodies.items():
        if name.startswith(f"PM_{cell}%"):
            lines += body
    ports = bodies[cell][0].split()[2:]
    for line in bodies[cell]:
        if re.match(r"M\w*\s", line):
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        elif line.startswith(".subckt"):
            line = line.replace(cell, f"{cell}_osdi", 1)
        lines.append(line)
    return "\n".join(lines) + "\n", ports


def ramp(level_from, level_to, middle, slew):
    # the kit's slews are 10 to 90%, so the whole ramp lasts slew / 0.8
    half = slew / 0.8 / 2
    return [(middle - half, level_from), (middle + half, level_to)]


def pwl(points):
    # full precision, since the offsets of interest are far below a femtosecond
    return "pwl(" + " ".join(f"{time!r} {value:g}" for time, value in [(0, points[0][1])] + points) + ")"


class Cell:
    def __init__(self, name, text, ports, workdir, osdi, models, options):
        self.name = name
        self.ports = ports
        self.workdir = os.path.abspath(workdir)
        self.osdi = os.path.abspath(osdi)
        self.models = os.path.abspath(models)
        self.options = options
        self.subckt = os.path.join(self.workdir, f"{name}.sp")
        with open(self.subckt, "w") as handle:
            handle.write(text)
        self.runs = 0

    def simulate(self, tag, data_rises, offset, clock_slew, data_slew, load):
        # none when the second edge misses the data
        start, final = (0, SUPPLY) if data_rises else (SUPPLY, 0)
        clock = ramp(0, SUPPLY, FIRST_EDGE, clock_slew) + ramp(SUPPLY, 0, FIRST_EDGE + HIGH_PHASE, clock_slew) \
            + ramp(0, SUPPLY, SECOND_EDGE, clock_slew)
        data = ramp(start, final, SECOND_EDGE - offset, data_slew)
        stop = SECOND_EDGE + SETTLE
        nets = {"VSS": "vss", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn", "RESETN": "vdd", "SETN": "vdd"}
        if any(port not in nets for port in self.ports):
            raise CharacterisationError(f"{self.name}: unexpected ports {self.ports}")
        edge = "fall" if data_rises else "rise"
        deck = os.path.join(self.workdir, f"{tag}.sp")
        # the operating point does not converge under a relative tolerance of 1e-4, so each run starts from zero
        # (uic) and the first clock edge sets the flop. ngspice runs two threads unless told otherwise
        with open(deck, "w") as handle:
            handle.write(f"""* {self.name} clock-to-output at a data offset of {offset:.6e} s
.include {self.models}
.include {self.subckt}
.temp {TEMPERATURE}
.options {self.options}
vdd vdd 0 {SUPPLY}
vss vss 0 0
vclk clk 0 {pwl(clock)}
vd d 0 {pwl(data)}
x1 {' '.join(nets[port] for port in self.ports)} {self.name}_osdi
cload qn 0 {load:.6e}
.control
pre_osdi {self.osdi}
set num_threads=1
tran 1p {stop:.6e} uic
meas tran crossing when v(qn)={SUPPLY / 2} {edge}=1 td={SECOND_EDGE:.6e}
meas tran ending find v(qn) at={stop:.6e}
meas tran before find v(qn) at={SECOND_EDGE:.6e}
.endc
.end
""")
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        try:
            result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True, timeout=SIMULATION_LIMIT,
                                    env=environment)
        except subprocess.TimeoutExpired as error:
            raise CharacterisationError(f"{deck}: no result in {SIMULATION_LIMIT} s") from error
        self.runs += 1
        output = result.stdout + result.stderr
        with open(deck[:-3] + ".log", "w") as handle:
            handle.write(output)
        values = dict(re.findall(r"^(crossing|ending|before)\s*=\s*(\S+)", output, re.M))
        if result.returncode != 0 or "ending" not in values or "before" not in values:
            errors = [line for line in output.splitlines() if re.search(r"rror|not supported|unknown", line)]
            raise CharacterisationError(f"{deck}: ngspice exit {result.returncode}: " + " | ".join(errors[:5]))
        before = float(values["before"])
        if abs(before - (SUPPLY if data_rises else 0)) > 0.05 * SUPPLY:
            raise CharacterisationError(f"{deck}: QN at {before:.3f} V before the edge, not set by the first edge")
        ending = float(values["ending"])
        captured = abs(ending - (0 if data_rises else SUPPLY)) < 0.5 * SUPPLY
        if not captured:
            return None
        if "crossing" not in values:
            raise CharacterisationError(f"{deck}: QN changed with no crossing measured")
        return float(values["crossing"]) - SECOND_EDGE


def characterise(cell, data_rises, clock_slew, data_slew, load, resolution, smallest):
    direction = "rise" if data_rises else "fall"
    tag = f"{cell.name}_{direction}"

    def delay(offset, label):
        return cell.simulate(f"{tag}_{label}", data_rises, offset, clock_slew, data_slew, load)

    nominal = delay(200e-12, "nominal")
    if nominal is None:
        raise CharacterisationError(f"{tag}: data 200 ps ahead of the clock was not captured")
    if delay(-100e-12, "late") is not None:
        raise CharacterisationError(f"{tag}: data 100 ps after the clock was captured")

    # the boundary between capture and miss, by bisection on the offset
    captured, missed = 200e-12, -100e-12
    step = 0
    while captured - missed > resolution:
        middle = (captured + missed) / 2
        if delay(middle, f"bisect{step:02d}") is None:
            missed = middle
        else:
            captured = middle
        step += 1
    boundary = missed

    # clock-to-output on the capture side, from 10 ps down to the smallest offset. Within about 1e-14 s of the
    # boundary the simulator's own error decides capture, so the sweep ends at the first miss
    samples = []
    exponent = -11.0
    floor = None
    while 10 ** exponent >= smallest * 0.999:
        result = delay(boundary + 10 ** exponent, f"sweep{len(samples):02d}")
        if result is None:
            floor = 10 ** exponent
            break
        samples.append((10 ** exponent, result))
        exponent -= 0.25
    return dict(cell=cell.name, direction=direction, nominal=nominal, boundary=boundary,
                bracket=captured - missed, samples=samples, floor=floor, runs=step + len(samples) + 2)


def fit(samples, smallest, largest):
    # least squares of delay against ln(offset); tau is minus the slope
    points = [(math.log(offset), delay) for offset, delay in samples if smallest * 0.999 <= offset <= largest * 1.001]
    if len(points) < 4:
        raise CharacterisationError(f"{len(points)} points in the metastable region")
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in points)
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residual = max(abs(y - (intercept + slope * x)) for x, y in points)
    return -slope, intercept, residual, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--models")
    parser.add_argument("--verilog-a")
    parser.add_argument("--cells", nargs="+")
    parser.add_argument("--clock-slew", type=float, help="ps, 10 to 90%%")
    parser.add_argument("--data-slew", type=float, help="ps, 10 to 90%%")
    parser.add_argument("--load", type=float, help="fF")
    parser.add_argument("--resolution", type=float, default=1e-17, help="s, the bisection's last bracket")
    parser.add_argument("--fit", nargs=2, type=float, default=[1e-14, 1e-13], help="s, the offsets of the fit")
    parser.add_argument("--options", default="reltol=1e-6 method=gear")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--refit", help="metastability.json of an earlier run: fit its samples again")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    smallest, largest = arguments.fit

    os.makedirs(arguments.out, exist_ok=True)
    try:
        if arguments.refit:
            with open(arguments.refit) as handle:
                earlier = json.load(handle)
            conditions, results = earlier["conditions"], earlier["results"]
            names = sorted({result["cell"] for result in results})
        else:
            for path in (arguments.netlist, arguments.models, arguments.verilog_a):
                if not path or not os.path.isfile(path):
                    raise CharacterisationError(f"no file {path}")
            if None in (arguments.cells, arguments.clock_slew, arguments.data_slew, arguments.load):
                raise CharacterisationError("cells, slews and load are needed for a run")
            conditions = {"clock_slew_ps": arguments.clock_slew, "data_slew_ps": arguments.data_slew,
                          "load_ff": arguments.load, "supply_v": SUPPLY, "temperature_c": TEMPERATURE,
                          "options": arguments.options}
            workdir = os.path.join(arguments.out, "decks")
            os.makedirs(workdir, exist_ok=True)
            osdi = os.path.join(arguments.out, "bsimcmg.osdi")
            compiled = subprocess.run(["openvaf", arguments.verilog_a, "-o", osdi], capture_output=True, text=True)
            if compiled.returncode != 0 or not os.path.isfile(osdi):
                raise CharacterisationError("openvaf: " + (compiled.stdout + compiled.stderr).strip()[-400:])
            bodies = subcircuits(arguments.netlist)
            cells = []
            for name in arguments.cells:
                text, ports = cell_deck(bodies, name)
                cells.append(Cell(name, text, ports, workdir, osdi, arguments.models, arguments.options))
            names = list(arguments.cells)
            jobs = [(cell, rises) for cell in cells for rises in (True, False)]
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                results = list(pool.map(lambda job: characterise(
                    job[0], job[1], arguments.clock_slew * 1e-12, arguments.data_slew * 1e-12,
                    arguments.load * 1e-15, arguments.resolution, smallest), jobs))
    except (CharacterisationError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1

    lines = [f"SS models at {conditions['supply_v']} V and {conditions['temperature_c']} C, clock slew "
             f"{conditions['clock_slew_ps']} ps, data slew {conditions['data_slew_ps']} ps, load "
             f"{conditions['load_ff']} fF, ngspice options {conditions['options']}", ""]
    summary = {}
    failures = []
    for result in results:
        lines.append(f"{result['cell']} data {result['direction']}: nominal clock-to-output "
                     f"{result['nominal'] * 1e12:.2f} ps, capture boundary {result['boundary'] * 1e12:.6f} ps "
                     f"ahead of the clock (bracket {result['bracket']:.1e} s), {result['runs']} runs")
        lines.append(f"  {'offset past the boundary (s)':>30} {'clock-to-output (ps)':>22} {'ps a decade':>12}")
        previous = None
        for offset, delay in result["samples"]:
            step = "" if previous is None else f"{(delay - previous) / (math.log10(previous_offset / offset)) * 1e12:12.1f}"
            lines.append(f"  {offset:30.2e} {delay * 1e12:22.3f} {step}")
            previous, previous_offset = delay, offset
        if result["floor"] is not None:
            lines.append(f"  {result['floor']:30.2e} {'missed':>22}")
        try:
            tau, intercept, residual, count = fit(result["samples"], smallest, largest)
        except CharacterisationError as error:
            failures.append(f"FAIL  {result['cell']} data {result['direction']}: {error}")
            continue
        # both sides of the boundary are taken as alike, so the window is twice the capture side's
        window = 2 * math.exp((intercept - result["nominal"]) / tau)
        lines.append(f"  fit over {count} offsets from {smallest:.0e} to {largest:.0e} s: tau {tau * 1e12:.2f} ps, "
                     f"largest residual {residual * 1e12:.2f} ps, window Tw {window * 1e12:.3g} ps")
        lines.append("")
        if residual > 0.1 * tau:
            failures.append(f"FAIL  {result['cell']} data {result['direction']}: the delay is not linear in "
                            f"ln(offset), residual {residual * 1e12:.2f} ps against tau {tau * 1e12:.2f} ps")
            continue
        entry = summary.setdefault(result["cell"], {"tau_ps": 0.0, "window_ps": 0.0})
        entry["tau_ps"] = max(entry["tau_ps"], tau * 1e12)
        entry["window_ps"] = max(entry["window_ps"], window * 1e12)
    for cell, entry in summary.items():
        lines.append(f"FIGURE tau_ps {cell} {entry['tau_ps']:.2f}")
        lines.append(f"FIGURE window_ps {cell} {entry['window_ps']:.3g}")
    missing = [name for name in names if name not in summary]
    if missing:
        failures.append("FAIL  no tau for " + ", ".join(missing))
    lines += failures
    if not failures:
        lines.append("PASS  tau and window of every cell, each the larger of data rise and fall")
    with open(os.path.join(arguments.out, "metastability.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "metastability.json"), "w") as handle:
        json.dump({"conditions": conditions, "cells": summary, "results": results}, handle, indent=1)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
