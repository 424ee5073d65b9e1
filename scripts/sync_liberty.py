import bisect
import gzip
import os
import re

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
TOKEN = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(?=\{)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*);?'
                   r'|([A-Za-z_][\w.]*)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;)', re.S)


class LibertyError(Exception):
    pass


def library_file(library_dir, cell):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", cell)
    if not match:
        raise LibertyError(f"{cell}: not a cell of the kit")
    flavour = FLAVOURS[match.group(2)]
    if cell.startswith("DFF"):
        name = f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib"
    elif cell.startswith(("BUF", "INV")):
        name = f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz"
    else:
        raise LibertyError(f"{cell}: no slow Liberty is known for this cell")
    return os.path.join(library_dir, name)


def read_text(path):
    if not os.path.isfile(path):
        raise LibertyError(f"no Liberty file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        raise LibertyError(f"{cell} not in the Liberty file")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise LibertyError(f"{cell}: unbalanced braces")


def parse_groups(text):
    # groups as (kind, argument, attributes, children)
    text = re.sub(r"\\\n", " ", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unparsed Liberty text near: {text[position:position + 60]!r}")
        position = match.end()
        opening, closing, group_kind, group_argument, simple_name, simple_value, complex_name, complex_value = \
            match.groups()
        if group_kind:
            group = (group_kind, group_argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            position = text.index("{", position) + 1
        elif closing:
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces")
        elif simple_name:
            stack[-1][2][simple_name] = simple_value.strip().strip('"')
        elif complex_name:
            stack[-1][2][complex_name] = complex_value
        elif opening:
            raise LibertyError("a brace without a group")
    return root


def numbers(value):
    return [float(item) for item in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", value)]


class Table:
    def __init__(self, group, templates):
        kind, template, attributes, _ = group
        variables, indices = templates.get(template, ({}, {}))
        self.variables = [variables.get("variable_1"), variables.get("variable_2")]
        self.index_1 = numbers(attributes.get("index_1", indices.get("index_1", "")))
        self.index_2 = numbers(attributes.get("index_2", indices.get("index_2", "")))
        values = numbers(attributes.get("values", ""))
        if not self.index_1 or not self.index_2 or len(values) != len(self.index_1) * len(self.index_2):
            raise LibertyError(f"{kind} ({template}): not a two-dimensional table")
        width = len(self.index_2)
        self.values = [values[row * width:(row + 1) * width] for row in range(len(self.index_1))]

    def lookup(self, **arguments):
        first = arguments[self.variables[0]]
        second = arguments[self.variables[1]]
        row, row_weight = bracket(self.index_1, first)
        column, column_weight = bracket(self.index_2, second)
        low = self.values[row][column] * (1 - column_weight) + self.values[row][column + 1] * column_weight
        high = self.values[row + 1][column] * (1 - column_weight) + self.values[row + 1][column + 1] * column_weight
        return low * (1 - row_weight) + high * row_weight


def bracket(index, value):
    # a value outside the index is read at the nearest index; no extrapolation
    value = min(max(value, index[0]), index[-1])
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    weight = (value - index[position]) / (index[position + 1] - index[position])
    return position, weight


class Library:
    def __init__(self, library_dir):
        self.library_dir = library_dir
        self.texts = {}
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            path = library_file(self.library_dir, name)
            if path not in self.texts:
                self.texts[path] = read_text(path)
            text = self.texts[path]
            templates = {}
            for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
                body = parse_groups(match.group(2))[2]
                templates[match.group(1)] = (
                    {key: body[key] for key in ("variable_1", "variable_2") if key in body},
                    {key: body[key] for key in ("index_1", "index_2") if key in body})
            self.cells[name] = (parse_groups(cell_block(text, name)), templates, os.path.basename(path))
        return self.cells[name]

    def file_of(self, name):
        return self.cell(name)[2]

    def arc(self, cell, pin, related, timing_type, table):
        root, templates, _ = self.cell(cell)
        found = []
        for group in root[3]:
            if group[0] != "pin" or group[1] != pin:
                continue
            for timing in group[3]:
                attributes = timing[2]
                if timing[0] != "timing" or attributes.get("related_pin") != related:
                    continue
                if attributes.get("timing_type", "combinational") != timing_type:
                    continue
                for child in timing[3]:
                    if child[0] == table:
                        found.append(Table(child, templates))
        if not found:
            raise LibertyError(f"{cell}: no {table} table for {related} -> {pin} ({timing_type})")
        return found

    def largest(self, cell, pin, related, timing_type, lookups):
        # conditional and default tables of one arc are all read, and the largest value is kept
        return max(table.lookup(**arguments) for name, arguments in lookups
                   for table in self.arc(cell, pin, related, timing_type, name))

    def clock_to_output(self, cell, clock_slew, load):
        arguments = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
        return self.largest(cell, "QN", "CLK", "rising_edge", [(table, arguments) for table in ("cell_rise", "cell_fall")])

    def setup(self, cell, clock_slew, data_rise, data_fall):
        return self.largest(cell, "D", "CLK", "setup_rising", [
            (table, {"constrained_pin_transition": slew, "related_pin_transition": clock_slew})
            for table, slew in (("rise_constraint", data_rise), ("fall_constraint", data_fall))])

    def buffer_delay(self, cell, input_rise, input_fall, load):
        return self.largest(cell, "Y", "A", "combinational", [
            (table, {"input_net_transition": slew, "total_output_net_capacitance": load})
            for table, slew in (("cell_rise", input_rise), ("cell_fall", input_fall))])
