#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OUTPUTS = 72
OUTPUT_NAMES = ([f"m_axis_tdata[{bit}]" for bit in range(31, -1, -1)] + ["m_axis_tuser[1]", "m_axis_tuser[0]",
                "m_axis_tvalid", "lo_hop", "lo_phase"] + [f"prdata[{bit}]" for bit in range(31, -1, -1)]
                + ["pready", "pslverr", "irq"])
FILLED = ("zero", "one", "random_1", "random_2")
BUSY = {
    "request": "u_regs.u_command_src.req",
    "request_seen": "u_core.u_command_dst.u_req_sync.g_bit[0].u_stage2",
    "armed": "u_core.u_command_dst.armed",
    "acknowledge": "u_core.u_command_dst.ack",
    "busy": "u_core.u_command_dst.busy",
}


class CompareError(Exception):
    pass


# %b vector, indexed by bit
def vector(text, width, where):
    if len(text) != width or not re.fullmatch(r"[01xz]+", text):
        raise CompareError(f"{where}: {len(text)} characters, {width} bits expected")
    return list(reversed(text))


def lines_of(path):
    if not path.is_file():
        raise CompareError(f"no {path}")
    lines = [line.split() for line in path.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise CompareError(f"{path} does not end with its end line")
    return lines


def read_registers(path):
    registers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or int(fields[0]) != number - 1:
            raise CompareError(f"{path} line {number} unparsed: {line!r}")
        registers.append({"chain": int(fields[1]), "position": int(fields[2]), "inverted_in": int(fields[3]),
                          "inverted_out": int(fields[4]), "rtl": fields[5]})
    if not registers:
        raise CompareError(f"{path} lists no register")
    return registers


def read_shift(path, count, chains):
    lines = lines_of(path)
    shift = {"scan_in": {}, "scan_out": {}}
    for fields in lines[:-1]:
        key = fields[0]
        if key == "pattern" and len(fields) == 4:
            shift["seed"], shift["kind"] = int(fields[2]), fields[3]
        elif key in ("scan_in", "scan_out") and len(fields) == 3:
            shift[key][int(fields[1])] = fields[2]
        elif key in ("loaded", "captured") and len(fields) == 2:
            shift[key] = vector(fields[1], count, f"{path} {key}")
        elif key == "outputs" and len(fields) == 2:
            shift[key] = vector(fields[1], OUTPUTS, f"{path} outputs")
        else:
            raise CompareError(f"{path}: unparsed line {' '.join(fields)[:80]!r}")
    for key in ("seed", "loaded", "captured", "outputs"):
        if key not in shift:
            raise CompareError(f"{path} has no {key} line")
    edges = {len(bits) for key in ("scan_in", "scan_out") for bits in shift[key].values()}
    if sorted(shift["scan_in"]) != list(range(chains)) or sorted(shift["scan_out"]) != list(range(chains)) \
            or len(edges) != 1:
        raise CompareError(f"{path}: scan_in and scan_out of {chains} chains with one count of edges expected")
    shift["edges"] = edges.pop()
    return shift


# memory blocks of a run's file
def read_memories(lines, index, path):
    memories = {}
    while index < len(lines) and lines[index][0] == "memory":
        fields = lines[index]
        if len(fields) != 3 or not fields[2].isdigit():
            raise CompareError(f"{path}: unparsed line {' '.join(fields)[:80]!r}")
        words = int(fields[2])
        block = [word[0] for word in lines[index + 1:index + 2 + words] if len(word) == 1]
        if len(block) != words + 1 or len({len(word) for word in block}) != 1 \
                or not all(re.fullmatch(r"[01xz]+", word) for word in block):
            raise CompareError(f"{path}: memory {fields[1]} has not its {words} words and output")
        memories[fields[1]] = block
        index += words + 2
    return memories, index


# state file of the RTL run
def check_state(path, count, loaded):
    lines = lines_of(path)
    if lines[0][0] != "inputs" or len(lines[0]) != 12 or lines[1][0] != "registers":
        raise CompareError(f"{path}: no inputs and registers lines")
    if vector(lines[1][1], count, f"{path} registers") != loaded:
        raise CompareError(f"{path}: registers differ from the loaded state")
    inputs = dict(zip(("rst_n", "presetn"), lines[0][1:3]))
    memories, index = read_memories(lines, 2, path)
    if not memories or index != len(lines) - 1:
        raise CompareError(f"{path}: unparsed line after the memories")
    unknown_words = sum("x" in word or "z" in word for block in memories.values() for word in block)
    return inputs, memories, unknown_words


def read_next(path, count):
    lines = lines_of(path)
    groups = {}
    variants = {}
    current = None
    index = 0
    while index < len(lines) - 1:
        fields = lines[index]
        index += 1
        if fields[0] == "group" and len(fields) >= 3:
            groups[f"group_{fields[1]}"] = " ".join(fields[2:])
        elif fields[0] == "variant" and len(fields) == 2:
            current = variants.setdefault(fields[1], {})
        elif fields[0] in ("held", "next") and len(fields) == 2 and current is not None:
            current[fields[0]] = vector(fields[1], count, f"{path} {fields[0]}")
        elif fields[0] == "outputs" and len(fields) == 2 and current is not None:
            current["outputs"] = vector(fields[1], OUTPUTS, f"{path} outputs")
        elif fields[0] == "memory" and current is not None:
            current["memories"], index = read_memories(lines, index - 1, path)
        else:
            raise CompareError(f"{path}: unparsed line {' '.join(fields)[:80]!r}")
    for name in ("loaded",) + FILLED + tuple(groups):
        if name not in variants or not {"held", "next", "outputs"} <= set(variants[name]):
            raise CompareError(f"{path}: variant {name} incomplete")
    if "memories" not in variants["loaded"]:
        raise CompareError(f"{path}: no memories after the deposit")
    return groups, variants


# the groups of unknown bits that an X in the RTL's next state depends on, or None where it is known
def unknown_reasons(key, groups, variants, index):
    if variants["loaded"][key][index] in "01":
        return None
    reasons = [groups[name] for name in groups if variants[name][key][index] != variants["zero"][key][index]]
    return reasons or ["unknown bits of the loaded state together"]


# X-optimism: a known RTL value that changes once the unknown bits take values
def depends_on_unknown(key, groups, variants, index):
    values = {variants[name][key][index] for name in FILLED + tuple(groups)}
    return values != {variants["loaded"][key][index]}


def group_name(rtl):
    return re.sub(r"\[\d+\]", "[*]", rtl)


# captured value, from the unload
def unloaded(shift, register, lengths):
    chain = register["chain"]
    observed = shift["scan_out"][chain][lengths[chain] - 1 - register["position"]]
    return str(int(observed) ^ register["inverted_out"]) if observed in "01" else observed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True, help="folder of the netlist run")
    parser.add_argument("--rtl", required=True, help="folder of the RTL run")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--unknown-list", required=True)
    parser.add_argument("--netlist-seconds", type=float, required=True)
    parser.add_argument("--rtl-seconds", type=float, required=True)
    args = parser.parse_args()

    errors = []
    unknown_lines = []
    totals = {"compared": 0, "unknown": 0, "outputs": 0, "optimistic": 0}
    rows = []
    try:
        registers = read_registers(Path(args.map) / "registers.txt")
        count = len(registers)
        chains = max(register["chain"] for register in registers) + 1
        lengths = {chain: sum(register["chain"] == chain for register in registers) for chain in range(chains)}
        index_of = {register["rtl"]: index for index, register in enumerate(registers)}
        busy_results = {}
        kinds = []

        for pattern in range(args.patterns):
            shift = read_shift(Path(args.netlist) / f"shift_{pattern}.txt", count, chains)
            inputs, memories, unknown_words = check_state(Path(args.netlist) / f"state_{pattern}.txt", count,
                                                          shift["loaded"])
            groups, variants = read_next(Path(args.rtl) / f"next_{pattern}.txt", count)
            loaded = shift["loaded"]
            kinds.append(shift["kind"])
            mismatches = 0
            compared = 0

            def report(text):
                errors.append(f"pattern {pattern}: {text}")

            rtl_memories = variants["loaded"]["memories"]
            if sorted(rtl_memories) != sorted(memories):
                report(f"the RTL has memories {sorted(rtl_memories)}, the netlist {sorted(memories)}")
            for name in sorted(set(rtl_memories) & set(memories)):
                differing = sum(rtl_word != netlist_word
                                for rtl_word, netlist_word in zip(rtl_memories[name], memories[name]))
                if differing or len(rtl_memories[name]) != len(memories[name]):
                    report(f"the RTL holds {differing} words of {name} otherwise than deposited")

            for index, register in enumerate(registers):
                rtl = register["rtl"]
                held = variants["loaded"]["held"][index]
                if held != loaded[index]:
                    report(f"the RTL holds {held} in {rtl} after the deposit of {loaded[index]}")
                unknown_variants = [name for name in FILLED + tuple(groups) if variants[name]["next"][index] not in "01"]
                if unknown_variants:
                    report(f"{rtl} is unknown in the RTL's next state of {len(unknown_variants)} variants whose loaded "
                           f"state is fully known, {unknown_variants[0]} the first")
                if register["chain"] < 0:
                    continue

                chain, position = register["chain"], register["position"]
                shifted = shift["scan_in"][chain][shift["edges"] - 1 - position]
                expected_load = str(int(shifted) ^ register["inverted_in"])
                if loaded[index] != expected_load:
                    report(f"load: {rtl} holds {loaded[index]}, {expected_load} was shifted in")
                captured = unloaded(shift, register, lengths)
                if captured != shift["captured"][index]:
                    report(f"unload: {rtl} shifts out {captured}, it captured {shift['captured'][index]}")

                reasons = unknown_reasons("next", groups, variants, index)
                if reasons is not None:
                    totals["unknown"] += 1
                    unknown_lines.append((pattern, rtl, "; ".join(reasons)))
                    continue
                compared += 1
                if depends_on_unknown("next", groups, variants, index):
                    totals["optimistic"] += 1
                if captured != variants["loaded"]["next"][index]:
                    mismatches += 1
                    report(f"{rtl} captured {captured}, the RTL's next state is {variants['loaded']['next'][index]}")

            for index in range(OUTPUTS):
                reasons = unknown_reasons("outputs", groups, variants, index)
                if reasons is not None:
                    continue
                totals["outputs"] += 1
                if depends_on_unknown("outputs", groups, variants, index):
                    totals["optimistic"] += 1
                if shift["outputs"][index] != variants["loaded"]["outputs"][index]:
                    mismatches += 1
                    report(f"output {OUTPUT_NAMES[index]} is {shift['outputs'][index]} in capture, "
                           f"{variants['loaded']['outputs'][index]} in the RTL")

            # the handshake case: the loaded request and the destination's busy after capture
            if shift["kind"] in ("busy_seen", "busy_unseen"):
                seen = shift["kind"] == "busy_seen"
                # the second synchronizer stage stores the request inverted, since its QN is the output
                wanted = {"request": "1", "request_seen": "0" if seen else "1", "armed": "1", "acknowledge": "0",
                          "busy": "0"}
                for label, value in wanted.items():
                    if loaded[index_of[BUSY[label]]] != value:
                        report(f"busy case: {BUSY[label]} loaded {loaded[index_of[BUSY[label]]]}, {value} wanted")
                busy = index_of[BUSY["busy"]]
                if unknown_reasons("next", groups, variants, busy) is not None:
                    report(f"busy case: {BUSY['busy']} is unknown after capture")
                expected = "1" if seen else "0"
                if variants["loaded"]["next"][busy] != expected:
                    report(f"busy case: the RTL's next {BUSY['busy']} is {variants['loaded']['next'][busy]}, "
                           f"{expected} with the request {'seen' if seen else 'not yet seen'}")
                synchronized = loaded[index_of[BUSY["request_seen"]]]
                synchronized = str(1 - int(synchronized)) if synchronized in "01" else synchronized
                busy_results[shift["kind"]] = (synchronized, unloaded(shift, registers[busy], lengths),
                                               variants["loaded"]["next"][busy])

            totals["compared"] += compared
            rows.append((pattern, shift["seed"], shift["kind"], inputs["rst_n"], inputs["presetn"], unknown_words,
                         compared, sum(1 for line in unknown_lines if line[0] == pattern), mismatches))

        if kinds.count("busy_seen") != 1 or kinds.count("busy_unseen") != 1:
            raise CompareError("the busy case is missing")
        if sum(kind == "random" for kind in kinds) < 8:
            raise CompareError(f"{sum(kind == 'random' for kind in kinds)} random patterns, at least 8 expected")
    except (CompareError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR: {error}")
        print("CAPTURE FAIL the results could not be read")
        return 1

    print(f"{'pattern':>7} {'seed':>5} {'kind':<12} {'rst_n':>5} {'presetn':>7} {'x words':>7} {'compared':>8} "
          f"{'unknown':>7} {'wrong':>5}")
    for row in rows:
        print(f"{row[0]:>7} {row[1]:>5} {row[2]:<12} {row[3]:>5} {row[4]:>7} {row[5]:>7} {row[6]:>8} {row[7]:>7} "
              f"{row[8]:>5}")

    for kind, (seen, captured, expected) in sorted(busy_results.items()):
        print(f"{kind}: u_regs.u_command_src.req 1, synchronized to the core {seen}, u_core.u_command_dst.busy "
              f"captured {captured}, RTL {expected}")

    with open(args.unknown_list, "w") as file:
        for pattern, rtl, reason in unknown_lines:
            file.write(f"{pattern} {rtl} {reason}\n")
    grouped = {}
    for pattern, rtl, reason in unknown_lines:
        key = (pattern, group_name(rtl), reason)
        grouped[key] = grouped.get(key, 0) + 1
    print(f"unknown after capture, excluded from the comparison ({args.unknown_list} lists each bit):")
    for (pattern, name, reason), bits in sorted(grouped.items()):
        print(f"  pattern {pattern}: {name}, {bits} bits: {reason}")

    error_list = Path(args.unknown_list).with_name("errors.txt")
    error_list.write_text("".join(f"{error}\n" for error in errors))
    for error in errors[:40]:
        print(f"ERROR: {error}")
    if len(errors) > 40:
        print(f"ERROR: {len(errors) - 40} more in {error_list}")

    patterns = args.patterns
    print(f"FIGURE capture_patterns {patterns}")
    print(f"FIGURE capture_registers_compared {totals['compared']}")
    print(f"FIGURE capture_unknown_registers {totals['unknown']}")
    print(f"FIGURE capture_outputs_compared {totals['outputs']}")
    print(f"FIGURE capture_x_optimistic {totals['optimistic']}")
    print(f"FIGURE capture_errors {len(errors)}")
    print(f"FIGURE capture_netlist_seconds_per_pattern {args.netlist_seconds / patterns:.2f}")
    print(f"FIGURE capture_rtl_seconds_per_pattern {args.rtl_seconds / patterns:.2f}")
    if errors or totals["compared"] == 0:
        print(f"CAPTURE FAIL {len(errors)} errors")
        return 1
    print("CAPTURE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
