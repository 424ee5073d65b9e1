#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# macro models: words, bits, contents array, output register
MEMORY_MODELS = {
    "fakeram_256x128": (256, 128, "mem", "rd_out"),
    "fakeram_256x64": (256, 64, "mem", "rd_out"),
    "fakeregfile_64x64": (64, 64, "mem", "rdata_out"),
}

REGISTER_CELLS = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN)x\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|SRAM)")
LOCKUP_CELLS = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
PATH_CELLS = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
SYNTHESIS_SUFFIX = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ADFF|ADFFE|DFFSR|DFFSRE)_[A-Z0-9]+_$")
SIGNAL = re.compile(r"^([A-Za-z_]\w*)((?:\[\d+\])*)$")
# a register declared in a generate block, such as g_coef[3].tap_coef_q[5]
GENERATE_BLOCK = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

# registers of the handshake case, by RTL name
NAMED = {
    "REQUEST": "u_regs.u_command_src.req",
    "REQUEST_SEEN": "u_core.u_command_dst.u_req_sync.g_bit[0].u_stage2",
    "ARMED": "u_core.u_command_dst.armed",
    "ACKNOWLEDGE": "u_core.u_command_dst.ack",
    "BUSY": "u_core.u_command_dst.busy",
    "ISSUE": "u_core.engine_issue",
    "WAIT_LOW": "u_core.engine_wait[0]",
    "WAIT_HIGH": "u_core.engine_wait[1]",
}


class MapError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    sinks = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    starts = len(re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    matches = 0
    for match in statement.finditer(text):
        matches += 1
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {}
        for pin_match in pin.finditer(body):
            pins[pin_match.group(1)] = plain(pin_match.group(2))
        instances[name] = (master, pins)
        for pin_name, net in pins.items():
            if pin_name in ("A", "SI", "D"):
                sinks.setdefault(net, []).append((name, master, pin_name))
    if not instances or matches != starts:
        raise MapError(f"{path}: {matches} of {starts} statements read")
    return instances, sinks


# next chain element behind a net, through buffers and inverters
def next_element(net, chain, instances, sinks):
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        current, inversions = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for name, master, pin_name in sinks.get(current, []):
            if master.startswith("SDF") and pin_name == "SI":
                found.append(("flop", name, inversions))
            elif LOCKUP_CELLS.match(master) and pin_name == "D":
                found.append(("lockup", name, inversions))
            elif PATH_CELLS.match(master) and pin_name == "A":
                output = instances[name][1].get("Y")
                if output:
                    queue.append((output, inversions + master.startswith("INV")))
    if len(found) != 1:
        raise MapError(f"chain {chain}: net {net} leads to {len(found)} chain elements: "
                       + " ".join(item[1] for item in found))
    return found[0]


def read_chain_files(chain_dir):
    chains = {}
    lines = (Path(chain_dir) / "chains.txt").read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            raise MapError(f"chains.txt line {number} is not 'chain flops parity': {line!r}")
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    order = {}
    lines = (Path(chain_dir) / "order.txt").read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("flop", "lockup"):
            raise MapError(f"order.txt line {number} is not 'chain kind name': {line!r}")
        order.setdefault(int(fields[0]), []).append((fields[1], plain(fields[2])))
    if not chains or sorted(chains) != list(range(len(chains))) or sorted(order) != sorted(chains):
        raise MapError(f"chains.txt names chains {sorted(chains)}, order.txt {sorted(order)}")
    return chains, order


# position of every scan flop and the inversions from scan_in to its SI pin and from its state to scan_out
def trace_chains(chains, order, instances, sinks):
    placed = {}
    for chain in sorted(chains):
        length, parity = chains[chain]
        net = f"scan_in[{chain}]"
        inversions = 0
        elements = []
        while True:
            kind, element, path_inversions = next_element(net, chain, instances, sinks)
            inversions += path_inversions
            if kind == "port":
                break
            if len(elements) > 100000:
                raise MapError(f"chain {chain} does not end")
            if kind == "flop":
                elements.append((kind, element, inversions))
                inversions += 1
                net = instances[element][1].get("QN")
            else:
                elements.append((kind, element, None))
                net = instances[element][1].get("Q")
            if not net:
                raise MapError(f"chain {chain} ends open at {element}")
        if element != f"scan_out[{chain}]":
            raise MapError(f"chain {chain} from scan_in[{chain}] ends at {element}")
        traced = [(kind, name) for kind, name, _ in elements]
        if traced != order[chain]:
            for index, (got, listed) in enumerate(zip(traced, order[chain])):
                if got != listed:
                    raise MapError(f"chain {chain} element {index}: {got[1]} in the netlist, {listed[1]} in order.txt")
            raise MapError(f"chain {chain}: {len(traced)} elements in the netlist, {len(order[chain])} in order.txt")
        flops = [(name, inverted_in) for kind, name, inverted_in in elements if kind == "flop"]
        if len(flops) != length or inversions % 2 != parity:
            raise MapError(f"chain {chain}: {len(flops)} flops and parity {inversions % 2} in the netlist, "
                           f"{length} and {parity} in chains.txt")
        for position, (name, inverted_in) in enumerate(flops):
            placed[name] = (chain, position, inverted_in % 2, (inversions - inverted_in) % 2)
    return placed


class Rtl:
    CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")

    def __init__(self, rtl_list, top):
        files = []
        for line in Path(rtl_list).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith(("//", "+", "-")):
                files.append(line)
        if not files:
            raise MapError(f"{rtl_list} lists no file")
        text = ""
        for file in files:
            if not Path(file).is_file():
                raise MapError(f"{rtl_list} lists {file}, which does not exist")
            text += Path(file).read_text() + "\n"
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.modules = {match.group(1): match.group(2)
                        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)}
        if top not in self.modules:
            raise MapError(f"{rtl_list} has no module {top}")
        self.top = top
        self.enums = set(re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text))
        parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?"
        self.instances = {}
        for module, body in self.modules.items():
            found = {}
            for match in re.finditer(rf"\b(\w+)\s*{parameters}\s*(\w+)\s*\(", body):
                if match.group(1) in self.modules or self.CELL.match(match.group(1)):
                    found[match.group(2)] = match.group(1)
            self.instances[module] = found

    # generate blocks stay in the module that holds them
    def scope(self, parts, name):
        module = self.top
        for part in parts:
            for piece in part.split("."):
                instance = re.sub(r"\[\d+\]$", "", piece)
                if instance in self.instances[module]:
                    module = self.instances[module][instance]
                    if module not in self.modules:
                        raise MapError(f"{name}: {piece} is a cell, not a module")
        return module

    # unpacked dimensions, and whether the type is an enum, which needs a cast when forced
    def declaration(self, module, signal, name):
        pattern = re.compile(rf"^\s*(?:(?:input|output|inout)\s+)?(?:var\s+)?(logic|reg|bit|\w+_t)\b[^;=]*?"
                             rf"\b{signal}\s*((?:\[[^\]]*\]\s*)*)[;,=)]", re.M)
        match = pattern.search(self.modules[module])
        if not match:
            raise MapError(f"{name}: no declaration of {signal} in module {module}")
        return match.group(2).count("["), match.group(1) in self.enums

    def cell(self, parts, name):
        module = self.scope(parts[:-1], name)
        last = parts[-1].split(".")[-1]
        master = self.instances[module].get(last)
        if not master or not self.CELL.match(master):
            raise MapError(f"{name}: no register cell {last} in module {module}")
        return master


# element, bit and RTL name of a netlist register; a kit cell that the RTL instantiates has no element
def rtl_reference(name, rtl):
    suffix = SYNTHESIS_SUFFIX.search(name)
    if suffix:
        parts = name[:suffix.start()].split("/")
        *blocks, last = parts[-1].split(".")
        signal = SIGNAL.match(last)
        if not signal or any(not part for part in parts) or not all(GENERATE_BLOCK.match(block) for block in blocks):
            raise MapError(f"{name}: no RTL signal in the name")
        indices = re.findall(r"\[(\d+)\]", signal.group(2))
        module = rtl.scope(parts[:-1], name)
        unpacked, enum = rtl.declaration(module, signal.group(1), name)
        if len(indices) not in (unpacked, unpacked + 1):
            raise MapError(f"{name}: {len(indices)} indices on {signal.group(1)}, which has {unpacked} unpacked "
                           "dimensions")
        element = ".".join(parts[:-1] + blocks + [signal.group(1)]) + "".join(f"[{index}]" for index in indices[:unpacked])
        bit = int(indices[unpacked]) if len(indices) > unpacked else None
        return element, bit, element if bit is None else f"{element}[{bit}]", enum
    if "$" in name:
        raise MapError(f"{name}: unknown synthesis suffix")
    parts = name.split("/")
    rtl.cell(parts, name)
    return None, None, ".".join(parts), False


def escaped(name):
    return "\\" + name + " "


def memory_writer(memories, instance):
    lines = ["task automatic write_memories(input int file);"]
    for memory in memories:
        words, _, contents, output = MEMORY_MODELS[memory["model"]]
        lines.append(f"  $fdisplay(file, \"memory {memory['rtl']} {words}\");")
        lines.append(f"  $fdisplay(file, \"%b\", {instance(memory)}.{output});")
        lines.append(f"  for (int word = 0; word < {words}; word++) $fdisplay(file, \"%b\", "
                     f"{instance(memory)}.{contents}[word]);")
    return lines + ["endtask"]


def write_outputs(out, registers, memories, chains, named):
    out.mkdir(parents=True, exist_ok=True)
    count = len(registers)
    longest = max(length for length, _ in chains.values())

    with open(out / "registers.txt", "w") as file:
        for index, register in enumerate(registers):
            chain, position, inverted_in, inverted_out = register["scan"] or (-1, -1, 0, 0)
            file.write(f"{index} {chain} {position} {inverted_in} {inverted_out} {register['rtl']} "
                       f"{register['netlist']}\n")

    lines = [f"localparam int REGISTERS = {count};",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {longest};"]
    for label, index in named.items():
        if not registers[index]["scan"]:
            continue
        chain, position, inverted_in, _ = registers[index]["scan"]
        lines.append(f"localparam int {label} = {index};")
        lines.append(f"localparam int {label}_CHAIN = {chain};")
        lines.append(f"localparam int {label}_POSITION = {position};")
        lines.append(f"localparam bit {label}_INVERTED = 1'b{inverted_in};")
    lines += ["", "task automatic peek_registers(output logic [REGISTERS-1:0] state);"]
    for index, register in enumerate(registers):
        lines.append(f"  state[{index}] = ~dut.{escaped(register['netlist'])}.QN;")
    lines += ["endtask", ""] + memory_writer(memories, lambda memory: "dut." + escaped(memory["netlist"]))
    (out / "netlist_access.svh").write_text("\n".join(lines) + "\n")

    elements = {}
    cells = []
    enum_elements = {register["element"] for register in registers if register["enum"]}
    for index, register in enumerate(registers):
        if register["element"] is None:
            cells.append((index, register["rtl"]))
        else:
            elements.setdefault(register["element"], {})[register["bit"]] = index
    lines = [f"localparam int REGISTERS = {count};",
             f"localparam int MEMORIES = {len(memories)};",
             "localparam int WORDS [MEMORIES] = '{" + ", ".join(
                 str(MEMORY_MODELS[m["model"]][0]) for m in memories) + "};",
             "localparam string MEMORY_NAMES [MEMORIES] = '{" + ", ".join(
                 f"\"{m['rtl']}\"" for m in memories) + "};",
             "", "function automatic int check_widths();", "  int errors = 0;"]
    for element, bits in elements.items():
        width = 1 if None in bits else max(bits) + 1
        lines.append(f"  if ($bits(dut.{element}) != {width}) begin")
        lines.append(f"    $display(\"ERROR: dut.{element} has %0d bits in the RTL, {width} in the netlist\", "
                     f"$bits(dut.{element}));")
        lines.append("    errors++;")
        lines.append("  end")
    lines += ["  return errors;", "endfunction", "",
              "// a forced value must be static, so the state is copied first",
              "logic [REGISTERS-1:0] deposit_state;", "",
              "task automatic deposit_registers(input logic [REGISTERS-1:0] state);",
              "  deposit_state = state;"]
    for element, bits in elements.items():
        if None in bits:
            value = f"deposit_state[{bits[None]}]"
        else:
            value = "{" + ", ".join(f"deposit_state[{bits[bit]}]" if bit in bits else "1'bx"
                                    for bit in range(max(bits), -1, -1)) + "}"
        if element in enum_elements:
            value = f"type(dut.{element})'({value})"
        lines.append(f"  force dut.{element} = {value};")
        lines.append(f"  release dut.{element};")
    for index, path in cells:
        lines.append(f"  force dut.{path}.QN = ~deposit_state[{index}];")
        lines.append(f"  release dut.{path}.QN;")
    lines += ["endtask", "", "task automatic sample_registers(output logic [REGISTERS-1:0] state);"]
    for element, bits in elements.items():
        for bit, index in sorted(bits.items(), key=lambda item: -1 if item[0] is None else item[0]):
            select = "" if bit is None else f"[{bit}]"
            lines.append(f"  state[{index}] = dut.{element}{select};")
    for index, path in cells:
        lines.append(f"  state[{index}] = ~dut.{path}.QN;")
    lines += ["endtask", "",
              "task automatic deposit_word(input int memory, input int word, input logic [127:0] value);",
              "  case (memory)"]
    for number, memory in enumerate(memories):
        words, bits, contents, output = MEMORY_MODELS[memory["model"]]
        lines.append(f"    {number}: if (word < 0) dut.{memory['rtl']}.{output} = value[{bits - 1}:0];")
        lines.append(f"       else dut.{memory['rtl']}.{contents}[word] = value[{bits - 1}:0];")
    lines += ["  endcase", "endtask", ""] + memory_writer(memories, lambda memory: "dut." + memory["rtl"])
    (out / "rtl_access.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="folder with chains.txt and order.txt")
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--unscanned", type=int, required=True, help="expected count of unscanned flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="pattern of spare cell names, counted apart from the registers")
    args = parser.parse_args()
    spare_names = re.compile(args.spares) if args.spares else None

    try:
        chains, order = read_chain_files(args.chains)
        instances, sinks = read_netlist(args.netlist)
        placed = trace_chains(chains, order, instances, sinks)
        rtl = Rtl(args.rtl_list, "cymbal_rcb")

        registers = []
        memories = []
        spares = 0
        for name in sorted(instances):
            master = instances[name][0]
            if spare_names and spare_names.match(name):
                if name in placed:
                    raise MapError(f"{name}: a spare cell in a chain")
                spares += REGISTER_CELLS.match(master) is not None
            elif master in MEMORY_MODELS:
                memories.append({"netlist": name, "rtl": name.replace("/", "."), "model": master})
            elif LOCKUP_CELLS.match(master):
                if name not in {element for chain in order.values() for kind, element in chain if kind == "lockup"}:
                    raise MapError(f"{name}: a latch outside the chains")
            elif REGISTER_CELLS.match(master):
                element, bit, rtl_name, enum = rtl_reference(name, rtl)
                registers.append({"netlist": name, "element": element, "bit": bit, "rtl": rtl_name,
                                  "enum": enum, "scan": placed.get(name)})
            elif SEQUENTIAL_CELLS.match(master) and not master.startswith("ICG"):
                raise MapError(f"{name}: register cell {master} is not supported")
        unplaced = set(placed) - {register["netlist"] for register in registers}
        if unplaced:
            raise MapError(f"scan flops not found as registers: {sorted(unplaced)[:5]}")
        unscanned = [register for register in registers if not register["scan"]]
        if len(unscanned) != args.unscanned:
            raise MapError(f"{len(unscanned)} unscanned flops, {args.unscanned} expected: "
                           + " ".join(register["rtl"] for register in unscanned))
        rtl_names = {register["rtl"]: index for index, register in enumerate(registers)}
        if len(rtl_names) != len(registers):
            raise MapError("two netlist registers map to one RTL bit")
        named = {}
        for label, rtl_name in NAMED.items():
            if rtl_name not in rtl_names:
                raise MapError(f"no register {rtl_name} in the netlist")
            named[label] = rtl_names[rtl_name]
        write_outputs(Path(args.out), registers, memories, chains, named)
    except (MapError, OSError) as error:
        print(f"register map: {error}")
        return 1

    print(f"register map: {len(registers)} registers, {len(placed)} scanned in {len(chains)} chains, "
          f"{len(unscanned)} unscanned, {len(memories)} memories"
          + (f", {spares} spare flops apart" if spare_names else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
