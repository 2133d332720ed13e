#!/usr/bin/env python3
"""Late kit update from the installed kit: banned cells, their replacements and the updated wire models.

    scripts/kit_update.py [--out build/kit_update]
    scripts/kit_update.py wire-cap FROZEN.spef UPDATED.spef
"""
import argparse
import glob
import gzip
import itertools
import os
import re
import sys

VT_FLAVORS = ["LVT", "SLVT"]
CORNERS = ["SS", "FF"]
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
VT_SUFFIX = {"LVT": "L", "SLVT": "SL"}
CAP_SCALE = 1.12
SCALED_LAYERS = range(1, 8)

NAME = re.compile(r"^(?P<base>.+?)x(?P<drive>p?\d+(?:p\d+)?)(?P<tag>[A-Za-z]*)_ASAP7_75t_(?P<lib>[A-Z]+)$")
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


# Liberty

def read_liberty(path):
    """Cells of one Liberty file: area, pins with direction and function, and whether it holds state."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")

    cells = {}
    stack = []
    cell = None
    pin = None
    lines = [(number, line) for number, line in enumerate(text.split("\n"), 1)]
    lines.reverse()
    while lines:
        number, line = lines.pop()
        stripped = line.strip()
        if not stripped:
            continue
        closing = re.match(r"^(.*;)\s*(\}.*)$", stripped)
        if closing:
            lines.append((number, closing.group(2)))
            lines.append((number, closing.group(1)))
            continue
        group = re.match(r"^(\w+)\s*\(([^{]*)\)\s*\{(.*)$", stripped)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            # A continued line can carry the group's first attribute
            if group.group(3).strip():
                lines.append((number, group.group(3)))
            stack.append(kind)
            if kind == "cell":
                if len(stack) != 2:
                    fail(f"{path}:{number}: cell group at depth {len(stack)}")
                cell = {"name": argument, "area": None, "pins": {}, "sequential": False, "state": []}
                cells[argument] = cell
            elif cell is not None and kind == "pin" and len(stack) == 3:
                pin = {"direction": None, "function": None}
                cell["pins"][argument] = pin
            elif cell is not None and kind in SEQUENTIAL_GROUPS and len(stack) == 3:
                cell["sequential"] = True
                cell["state"].append((kind, argument))
            continue
        if stripped == "}" or stripped == "};":
            if not stack:
                fail(f"{path}:{number}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin" and len(stack) == 2:
                pin = None
            continue
        attribute = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$", stripped)
        if attribute:
            key, value = attribute.group(1), attribute.group(2).strip('"')
            if cell is not None and len(stack) == 2:
                if key == "area":
                    cell["area"] = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                    cell["state"].append((key, value))
            elif cell is not None and len(stack) == 3 and stack[-1] in SEQUENTIAL_GROUPS:
                cell["state"].append((key, value))
            elif pin is not None and len(stack) == 3:
                if key in ("direction", "function"):
                    pin[key] = value
                elif key in ("state_function", "internal_node"):
                    cell["sequential"] = True
            continue
        if re.match(r"^\w+\s*\(.*\)\s*;?\s*$", stripped):
            continue
        fail(f"{path}:{number}: unparsed line: {stripped[:80]}")
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not cells:
        fail(f"{path}: no cells")
    declared = len(re.findall(r"^\s*cell\s*\(", text, flags=re.M))
    if declared != len(cells):
        fail(f"{path}: {declared} cell groups but {len(cells)} read")
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"{path}: cell {name} has no area")
        for pin_name, pin in cell["pins"].items():
            if pin["direction"] not in ("input", "output", "inout", "internal"):
                fail(f"{path}: pin {name}/{pin_name} has no direction")
    return cells


# Boolean functions as truth tables: bit r of a table is the value for input row r,
# in which input i takes bit i of r

class Expression:
    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match or match.end() == position:
                fail(f"{where}: unparsed function '{self.text}' at '{text[position:]}'")
            kind = match.lastgroup
            self.tokens.append((kind, match.group(kind)))
            position = match.end()
        if not self.tokens:
            fail(f"{where}: empty function")
        self.names = sorted({value for kind, value in self.tokens if kind == "name"})

    def table(self, inputs):
        """Truth table over the list of inputs, which must hold every name of the function."""
        missing = [name for name in self.names if name not in inputs]
        if missing:
            fail(f"{self.where}: function '{self.text}' names {missing}, not inputs")
        rows = 1 << len(inputs)
        self.full = (1 << rows) - 1
        self.variables = {name: variable_table(index, len(inputs)) for index, name in enumerate(inputs)}
        self.position = 0
        value = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"{self.where}: unparsed function '{self.text}' after token {self.position}")
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.position += 1
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == ("op", "^"):
            self.position += 1
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_unary()
        while True:
            kind, token = self.peek()
            if (kind, token) in (("op", "*"), ("op", "&")):
                self.position += 1
                value &= self.parse_unary()
            elif kind in ("name", "const") or (kind, token) in (("op", "!"), ("op", "(")):
                value &= self.parse_unary()
            else:
                return value

    def parse_unary(self):
        kind, token = self.peek()
        if (kind, token) == ("op", "!"):
            self.position += 1
            value = self.full & ~self.parse_unary()
        elif (kind, token) == ("op", "("):
            self.position += 1
            value = self.parse_or()
            if self.peek() != ("op", ")"):
                fail(f"{self.where}: unbalanced parentheses in '{self.text}'")
            self.position += 1
        elif kind == "name":
            self.position += 1
            value = self.variables[token]
        elif kind == "const":
            self.position += 1
            value = self.full if token == "1" else 0
        else:
            fail(f"{self.where}: unexpected '{token}' in '{self.text}'")
        while self.peek() == ("op", "'"):
            self.position += 1
            value = self.full & ~value
        return value


def variable_table(index, count):
    table = 0
    for row in range(1 << count):
        if row >> index & 1:
            table |= 1 << row
    return table


def popcount(value):
    return bin(value).count("1")


class Function:
    """Single-output combinational cell: inputs in a fixed order and the output's truth table."""

    def __init__(self, cell, where):
        self.name = cell["name"]
        self.area = cell["area"]
        self.inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        if len(outputs) != 1:
            fail(f"{where}: {self.name} has {len(outputs)} outputs")
        self.output = outputs[0]
        text = cell["pins"][self.output]["function"]
        if text is None:
            fail(f"{where}: {self.name}/{self.output} has no function")
        self.text = text
        self.table = Expression(text, f"{where}: {self.name}").table(self.inputs)
        self.full = (1 << (1 << len(self.inputs))) - 1


def matching(table_a, count, table_b):
    """A map of inputs j of table_b to inputs i of table_a, both over count inputs, under which they
    are equal, or None. Partial maps are pruned by the ones count of every cofactor they fix."""
    variables = [variable_table(index, count) for index in range(count)]
    full = (1 << (1 << count)) - 1

    def cofactors_agree(pairs):
        for values in itertools.product((0, 1), repeat=len(pairs)):
            mask_a = full
            mask_b = full
            for (a, b), value in zip(pairs, values):
                mask_a &= variables[a] if value else full & ~variables[a]
                mask_b &= variables[b] if value else full & ~variables[b]
            if popcount(table_a & mask_a) != popcount(table_b & mask_b):
                return False
        return True

    def extend(pairs, free):
        if len(pairs) == count:
            mapping = dict((b, a) for a, b in pairs)
            return mapping if permuted(table_b, count, mapping) == table_a else None
        b = len(pairs)
        for a in sorted(free):
            trial = pairs + [(a, b)]
            if cofactors_agree(trial):
                found = extend(trial, free - {a})
                if found is not None:
                    return found
        return None

    if popcount(table_a) != popcount(table_b):
        return None
    return extend([], set(range(count)))


def permuted(table, count, mapping):
    """table over inputs j, read over inputs mapping[j]."""
    result = 0
    for row in range(1 << count):
        source = 0
        for j in range(count):
            if row >> mapping[j] & 1:
                source |= 1 << j
        if table >> source & 1:
            result |= 1 << row
    return result


def patterns_of(table, count, positions):
    """Splits the inputs into those at positions (S) and the others (R). Returns R and, for each
    assignment of S, the bit vector of the table over the assignments of R."""
    others = [index for index in range(count) if index not in positions]
    patterns = []
    for inside in range(1 << len(positions)):
        pattern = 0
        for outside in range(1 << len(others)):
            row = 0
            for bit, index in enumerate(positions):
                if inside >> bit & 1:
                    row |= 1 << index
            for bit, index in enumerate(others):
                if outside >> bit & 1:
                    row |= 1 << index
            if table >> row & 1:
                pattern |= 1 << outside
        patterns.append(pattern)
    return others, patterns


# Kit

def drive_value(drive):
    if drive.startswith("p"):
        return float("0." + drive[1:])
    whole, _, fraction = drive.partition("p")
    return float(whole + ("." + fraction if fraction else ""))


def kit_libraries(nldm):
    libraries = {}
    for vt in VT_FLAVORS:
        for corner in CORNERS:
            for group in GROUPS:
                pattern = os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")
                found = sorted(glob.glob(pattern))
                if len(found) != 1:
                    fail(f"{len(found)} libraries match {pattern}")
                libraries[(vt, corner, group)] = found[0]
    return libraries


def load_kit(nldm):
    cells = {vt: {} for vt in VT_FLAVORS}
    texts = {}
    for (vt, corner, group), path in kit_libraries(nldm).items():
        for name, cell in read_liberty(path).items():
            parsed = NAME.match(name)
            if not parsed:
                fail(f"{path}: cell name {name} has no drive suffix")
            if parsed.group("lib") != VT_SUFFIX[vt]:
                fail(f"{path}: cell {name} is not of the {vt} library")
            cell["base"] = parsed.group("base")
            cell["drive"] = parsed.group("drive")
            signature = (cell["sequential"], tuple(cell["state"]),
                         tuple(sorted((pin, data["direction"], data["function"]) for pin, data in cell["pins"].items())))
            previous = texts.setdefault(name, (corner, signature))
            if previous[1] != signature:
                fail(f"{name}: pins or functions differ between {previous[0]} and {corner}")
            cells[vt].setdefault(name, cell)
    return cells


def banned_cells(cells):
    banned = {}
    for vt, library in cells.items():
        for name, cell in library.items():
            if cell["drive"] == "p33":
                banned[name] = "xp33 drive"
            elif vt == "SLVT" and cell["sequential"]:
                banned[name] = "SLVT sequential cell"
    return banned


def build(arguments):
    platform = arguments.platform
    nldm = os.path.join(platform, "lib", "NLDM")
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    report = []

    cells = load_kit(nldm)
    banned = banned_cells(cells)
    total = sum(len(library) for library in cells.values())
    report.append(f"kit libraries: {', '.join(VT_FLAVORS)} at {', '.join(CORNERS)}, groups {', '.join(GROUPS)}; {total} cells")
    by_reason = {}
    for name, reason in banned.items():
        by_reason.setdefault(reason, []).append(name)
    for reason in sorted(by_reason):
        report.append(f"banned: {len(by_reason[reason])} cells, {reason}")
    if not by_reason.get("xp33 drive"):
        fail("no xp33 cell found in the kit")

    # Functions of the legal combinational cells, per Vt
    functions = {}
    for vt, library in cells.items():
        functions[vt] = {}
        for name, cell in library.items():
            outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            if cell["sequential"] or len(outputs) != 1 or not cell["pins"][outputs[0]]["function"]:
                continue
            if not any(data["direction"] == "input" for data in cell["pins"].values()):
                continue
            functions[vt][name] = Function(cell, vt)

    swaps = {}
    remaps = {}
    for name in sorted(banned):
        vt = next(flavor for flavor in VT_FLAVORS if name in cells[flavor])
        cell = cells[vt][name]
        if cell["sequential"]:
            swaps[name] = sequential_twin(name, cells)
            continue
        target = functions[vt][name]
        legal = {other: function for other, function in functions[vt].items() if other not in banned}
        same = [function for function in legal.values()
                if function.inputs == target.inputs and function.output == target.output and function.table == target.table]
        if same:
            best = min(same, key=lambda function: (drive_value(cells[vt][function.name]["drive"]),
                                                     cells[vt][function.name]["base"] != cell["base"], function.area, function.name))
            swaps[name] = best.name
        else:
            remaps[name] = remap(target, legal, vt)

    # Every replacement is checked again over all input values from the Liberty functions
    for name, replacement in swaps.items():
        check_swap(name, replacement, cells, functions)
    for name, plan in remaps.items():
        vt = next(flavor for flavor in VT_FLAVORS if name in cells[flavor])
        for option in plan:
            check_remap(functions[vt][name], option, functions[vt], banned)

    write_banned(out, banned)
    write_cell_tables(out, swaps, remaps)
    report.append(f"swaps: {len(swaps)} banned masters have a legal cell of the same function and pins")
    report.append(f"remaps: {len(remaps)} banned masters have no legal drive of their function")
    functions_only = sorted({cells[next(v for v in VT_FLAVORS if name in cells[v])][name]["base"] for name in remaps})
    report.append(f"xp33-only functions: {len(functions_only)} ({' '.join(functions_only)})")
    for name in sorted(swaps):
        report.append(f"  swap   {name:28s} {swaps[name]}")
    for name in sorted(remaps):
        for option in remaps[name]:
            report.append(f"  remap  {name:28s} {option['area']:.5f} um2  {describe(option)}")

    rules_in = os.path.join(platform, "rcx_patterns.rules")
    rules_out = os.path.join(out, "rcx_patterns_update.rules")
    report.append(scale_rules(rules_in, rules_out))
    rc_in = os.path.join(platform, "setRC.tcl")
    rc_out = os.path.join(out, "layer_rc_update.tcl")
    report.append(scale_layer_rc(rc_in, rc_out))

    with open(os.path.join(out, "kit_update.rpt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


def sequential_twin(name, cells):
    """The LVT cell of the same base and drive, with the same pins, directions and functions."""
    twin = name[: -len("_SL")] + "_L"
    if not name.endswith("_SL") or twin not in cells["LVT"]:
        fail(f"{name}: no LVT twin {twin}")
    return twin


def check_swap(name, replacement, cells, functions):
    vt = next(flavor for flavor in VT_FLAVORS if name in cells[flavor])
    target_vt = next(flavor for flavor in VT_FLAVORS if replacement in cells[flavor])
    old = cells[vt][name]
    new = cells[target_vt][replacement]
    pins = lambda cell: {pin: (data["direction"], data["function"]) for pin, data in cell["pins"].items()}
    if old["sequential"]:
        if pins(old) != pins(new) or old["state"] != new["state"] or not new["sequential"]:
            fail(f"swap {name} to {replacement}: pins, functions or state groups differ")
        return
    a = functions[vt][name]
    b = functions[target_vt][replacement]
    if a.inputs != b.inputs or a.output != b.output:
        fail(f"swap {name} to {replacement}: pins differ")
    for row in range(1 << len(a.inputs)):
        if (a.table >> row & 1) != (b.table >> row & 1):
            fail(f"swap {name} to {replacement}: functions differ at input row {row}")


# Remapping: one legal cell of the same function, or two legal cells

def find_cell(table, count, legal):
    """Legal cells with count inputs that equal the table under some input map, as (function, map
    of the cell's input index to the table's input index)."""
    found = []
    for function in legal.values():
        if len(function.inputs) != count:
            continue
        mapping = matching(table, count, function.table)
        if mapping is not None:
            found.append((function, mapping))
    return found


def remap(target, legal, vt):
    count = len(target.inputs)
    full = target.full
    candidates = []

    # One cell of the same function under another pin order
    for function, mapping in find_cell(target.table, count, legal):
        candidates.append((function.area, 1, {"outer": (function.name, {function.inputs[j]: target.inputs[mapping[j]] for j in range(count)})}))

    # The complementary function and an inverter
    inverters = [function for function in legal.values() if len(function.inputs) == 1 and function.table == 0b01]
    if not inverters:
        fail(f"{vt}: no legal inverter")
    inverter = min(inverters, key=lambda function: (function.area, function.name))
    for function, mapping in find_cell(full & ~target.table, count, legal):
        candidates.append((function.area + inverter.area, 2, {
            "inner": (function.name, {function.inputs[j]: target.inputs[mapping[j]] for j in range(count)}),
            "outer": (inverter.name, {inverter.inputs[0]: "inner"}),
        }))

    # A disjoint split F = H(g(S), R): the inner cell computes g or its complement over S, the
    # outer cell H over R and the inner output
    for size in range(2, count):
        for positions in itertools.combinations(range(count), size):
            others, patterns = patterns_of(target.table, count, positions)
            distinct = sorted(set(patterns))
            if len(distinct) != 2:
                continue
            low, high = distinct
            g_table = sum(1 << inside for inside, pattern in enumerate(patterns) if pattern == high)
            # H over R and z, with z the last input
            outer_count = len(others) + 1
            h_table = 0
            for row in range(1 << outer_count):
                outside = row & ((1 << len(others)) - 1)
                pattern = high if row >> len(others) & 1 else low
                if pattern >> outside & 1:
                    h_table |= 1 << row
            g_full = (1 << (1 << size)) - 1
            for inner_table, inverted in ((g_table, False), (g_full & ~g_table, True)):
                inner_cells = find_cell(inner_table, size, legal)
                if not inner_cells:
                    continue
                outer_table = invert_last_input(h_table, outer_count) if inverted else h_table
                outer_cells = find_cell(outer_table, outer_count, legal)
                for inner, inner_map in inner_cells:
                    for outer, outer_map in outer_cells:
                        outer_pins = {}
                        for j in range(outer_count):
                            index = outer_map[j]
                            outer_pins[outer.inputs[j]] = "inner" if index == outer_count - 1 else target.inputs[others[index]]
                        candidates.append((inner.area + outer.area, 2, {
                            "inner": (inner.name, {inner.inputs[j]: target.inputs[positions[inner_map[j]]] for j in range(size)}),
                            "outer": (outer.name, outer_pins),
                        }))
    if not candidates:
        fail(f"{target.name}: no legal cell or pair of cells gives its function")
    # One plan for each set of inputs that reach the outer cell directly, the smallest first. The
    # ECO picks, for each instance, one that gives its latest input the direct way.
    candidates.sort(key=lambda candidate: (candidate[1], round(candidate[0], 6), describe(candidate[2])))
    plans = {}
    for area, cells, plan in candidates:
        direct = tuple(sorted(source for source in plan["outer"][1].values() if source != "inner"))
        key = (cells, direct)
        if key not in plans:
            plan["output"] = target.output
            plan["direct"] = list(direct)
            plan["area"] = area
            plans[key] = plan
    return sorted(plans.values(), key=lambda plan: ("inner" in plan, round(plan["area"], 6), describe(plan)))


def invert_last_input(table, count):
    """Table with its last input inverted."""
    result = 0
    flip = 1 << (count - 1)
    for row in range(1 << count):
        if table >> (row ^ flip) & 1:
            result |= 1 << row
    return result


def check_remap(target, plan, functions, banned):
    """Evaluates the replacement netlist over every input row against the banned cell's function."""
    count = len(target.inputs)
    for role in ("inner", "outer"):
        if role in plan and plan[role][0] in banned:
            fail(f"remap {target.name}: {plan[role][0]} is banned")
    for row in range(1 << count):
        values = {name: row >> index & 1 for index, name in enumerate(target.inputs)}
        if "inner" in plan:
            values["inner"] = evaluate(functions[plan["inner"][0]], plan["inner"][1], values)
        result = evaluate(functions[plan["outer"][0]], plan["outer"][1], values)
        if result != (target.table >> row & 1):
            fail(f"remap {target.name} as {describe(plan)}: differs at input row {row}")
    connected = set(plan["outer"][1].values()) | (set(plan["inner"][1].values()) if "inner" in plan else set())
    if connected - {"inner"} != set(target.inputs):
        fail(f"remap {target.name}: inputs {sorted(set(target.inputs) - connected)} left open")


def evaluate(function, pins, values):
    row = 0
    for index, name in enumerate(function.inputs):
        if name not in pins:
            fail(f"{function.name}: input {name} left open")
        if values[pins[name]]:
            row |= 1 << index
    return function.table >> row & 1


def describe(plan):
    parts = []
    for role in ("inner", "outer"):
        if role in plan:
            cell, pins = plan[role]
            parts.append(f"{role} {cell}(" + ", ".join(f"{pin}={source}" for pin, source in sorted(pins.items())) + ")")
    return "; ".join(parts)


def write_banned(out, banned):
    with open(os.path.join(out, "banned_cells.txt"), "w") as stream:
        for name in sorted(banned):
            stream.write(f"{name} {banned[name].replace(' ', '_')}\n")
    with open(os.path.join(out, "dont_use.tcl"), "w") as stream:
        stream.write("# Cells barred by the kit update, written by scripts/kit_update.py from the kit's Liberty\n")
        stream.write("set kit_banned_cells {\n")
        for name in sorted(banned):
            stream.write(f"    {name}\n")
        stream.write("}\n")
        stream.write("set_dont_use $kit_banned_cells\n")


def write_cell_tables(out, swaps, remaps):
    with open(os.path.join(out, "kit_cells.tcl"), "w") as stream:
        stream.write("# Replacements of the banned cells, written by scripts/kit_update.py from the kit's Liberty\n")
        stream.write("set kit_swaps [dict create \\\n")
        for name in sorted(swaps):
            stream.write(f"    {name} {swaps[name]} \\\n")
        stream.write("]\n")
        stream.write("# Each remap is a list of plans, the fewest cells and smallest first. A plan gives the output pin, the inputs\n")
        stream.write("# that reach the outer cell directly, the area, and an outer and an optional inner cell with\n")
        stream.write("# their pins and what drives them (a pin of the banned cell, or inner for the inner output)\n")
        stream.write("set kit_remaps [dict create \\\n")
        for name in sorted(remaps):
            options = []
            for plan in remaps[name]:
                fields = [f"output {plan['output']}", f"direct {{{' '.join(plan['direct'])}}}", f"area {plan['area']:.5f}"]
                for role in ("outer", "inner"):
                    if role in plan:
                        cell, pins = plan[role]
                        fields.append(f"{role} {{{cell} {{" + " ".join(f"{pin} {source}" for pin, source in sorted(pins.items())) + "}}")
                options.append("{" + " ".join(fields) + "}")
            stream.write(f"    {name} {{\\\n        " + " \\\n        ".join(options) + " \\\n    } \\\n")
        stream.write("]\n")
    with open(os.path.join(out, "replacements.txt"), "w") as stream:
        for name in sorted(swaps):
            stream.write(f"swap {name} {swaps[name]}\n")
        for name in sorted(remaps):
            for plan in remaps[name]:
                cells = [plan["outer"][0]] + ([plan["inner"][0]] if "inner" in plan else [])
                stream.write(f"remap {name} {' '.join(cells)} direct {','.join(plan['direct']) or '-'}\n")


# Wire models

def scale_rules(path, out):
    """Coupling and fringe columns of every M1 to M7 capacitance table; resistance tables, M8, M9
    and the resistance column stay."""
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    level = None
    kind = None
    in_table = False
    scaled = 0
    kept = 0
    result = []
    for number, line in enumerate(lines, 1):
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b", line)
        if header:
            level, kind = int(header.group(1)), header.group(2)
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: table row without four fields: {line}")
            values = [float(field) for field in fields]
            if level in SCALED_LAYERS and kind != "RESOVER":
                line = f"{fields[0]} {values[1] * CAP_SCALE:.6g} {values[2] * CAP_SCALE:.6g} {fields[3]}"
                scaled += 1
            else:
                kept += 1
        elif line.strip() and not re.match(r"^(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel|WIDTH Table)", line):
            fail(f"{path}:{number}: unparsed line: {line}")
        result.append(line)
    if scaled < 1000 or kept == 0:
        fail(f"{path}: {scaled} capacitance rows scaled and {kept} kept; the rules are not as expected")
    with open(out, "w") as stream:
        stream.write("\n".join(result))
    return f"extraction rules: {scaled} rows of M1 to M7 coupling and fringe scaled by {CAP_SCALE}, {kept} rows kept, into {out}"


def scale_layer_rc(path, out):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = set()
    averages = set()
    result = ["# Layer RC of the kit update, written by scripts/kit_update.py from the platform's setRC.tcl:",
              f"# M1 to M7 and the signal and clock averages take {CAP_SCALE} times the capacitance"]
    for number, line in enumerate(lines, 1):
        layer = re.match(r"^set_layer_rc -layer M(\d+) (.*)-capacitance (\S+)\s*$", line)
        average = re.match(r"^set_wire_rc -(signal|clock) (.*)-capacitance (\S+)\s*$", line)
        if layer:
            level = int(layer.group(1))
            if level in SCALED_LAYERS:
                line = f"set_layer_rc -layer M{level} {layer.group(2)}-capacitance {float(layer.group(3)) * CAP_SCALE:.6g}"
                layers.add(level)
        elif average:
            line = f"set_wire_rc -{average.group(1)} {average.group(2)}-capacitance {float(average.group(3)) * CAP_SCALE:.6g}"
            averages.add(average.group(1))
        elif line.strip() and not line.startswith("#") and not re.match(r"^set_layer_rc -via V\d+ -resistance \S+$", line):
            fail(f"{path}:{number}: unparsed line: {line}")
        elif line.startswith("#"):
            continue
        result.append(line)
    if layers != set(SCALED_LAYERS) or averages != {"signal", "clock"}:
        fail(f"{path}: found layers {sorted(layers)} and averages {sorted(averages)}")
    with open(out, "w") as stream:
        stream.write("\n".join(result) + "\n")
    return f"layer RC: M1 to M7 and both averages scaled by {CAP_SCALE} into {out}"


# Summed wire capacitance of a SPEF

def wire_capacitance(path):
    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
    unit = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or unit is None:
                    fail(f"{path}: unparsed line or no *C_UNIT before: {line.strip()}")
                total += float(fields[2]) * unit
                nets += 1
    if nets == 0:
        fail(f"{path}: no *D_NET")
    return nets, total


def wire_cap(arguments):
    lines = []
    sums = []
    for label, path in (("frozen rules", arguments.frozen), ("update rules", arguments.updated)):
        nets, total = wire_capacitance(path)
        sums.append(total)
        lines.append(f"{label}  {nets:7d} nets  {total:8.1f} pF  {path}")
    lines.append(f"ratio {sums[1] / sums[0]:.4f}")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit_update")
    commands = parser.add_subparsers(dest="command")
    summed = commands.add_parser("wire-cap", help="summed wire capacitance of two SPEF files")
    summed.add_argument("frozen")
    summed.add_argument("updated")
    summed.add_argument("--report")
    arguments = parser.parse_args()
    try:
        if arguments.command == "wire-cap":
            wire_cap(arguments)
        else:
            build(arguments)
    except KitError as error:
        print(f"kit update: ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
