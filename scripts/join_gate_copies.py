#!/usr/bin/env python3
# Clock-gate copies joined back to their gates: join_gate_copies.py REFERENCE.v NETLIST.v OUTPUT.v LIBERTY..
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
BRACE = re.compile(r"[{}]")
INNER_GROUP = re.compile(r"\{[^{}]*\}")


# Liberty cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end())]
            cells[match.group(1)] = read_cell(body)
    return cells


def block_end(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    raise ValueError("unbalanced braces in Liberty")


def read_cell(body):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
        end = block_end(body, match.end())
        pin_body = body[match.end():end]
        # Timing and power groups hold attributes of their own, so keep only the pin's top level
        top = pin_body
        while True:
            top, count = INNER_GROUP.subn("", top)
            if count == 0:
                break
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", top))
        pins[match.group(1)] = {
            "direction": attributes.get("direction", ""),
            "function": re.sub(r"\s+", "", attributes.get("function", attributes.get("state_function", ""))),
            "role": tuple(sorted(key for key in attributes if key.startswith("clock_gate_"))),
        }
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    table = re.search(r"statetable\s*\(([^)]*)\)\s*\{(.*?)\}", body, re.S)
    table_text = re.sub(r"[\s\\]+", "", table.group(1) + table.group(2)) if table else ""
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    single = gating is None and not table_text and len(inputs) == 1 and len(outputs) == 1
    function = pins[outputs[0]]["function"].strip("()") if single else ""
    return {
        "gate": gating.group(1) if gating else None,
        "function": (gating.group(1) if gating else None, table_text,
                     tuple(sorted((name, pin["direction"], pin["function"], pin["role"]) for name, pin in pins.items()))),
        "inputs": inputs,
        "outputs": outputs,
        "buffer": single and function == inputs[0],
        "inverter": single and function in ("!" + inputs[0], inputs[0] + "'"),
    }


# Flat netlist
def net_key(tokens):
    words = [text for text, _, _ in tokens]
    if len(words) == 1 and words[0].startswith("\\"):
        name = words[0][1:]
        return name if PLAIN_NAME.match(name) else words[0]
    return "".join(words)


def read_netlist(path):
    text = open(path).read()
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group().startswith(("//", "/*"))]
    instances = []
    declared = {}
    ports = set()
    position = 0
    while position < len(tokens):
        word = tokens[position][0]
        if word == "endmodule":
            position += 1
            continue
        end = position
        while tokens[end][0] != ";":
            end += 1
        statement = tokens[position:end + 1]
        names = [net_key([token]) for token in statement[1:-1] if token[0] not in ",[]:" and not token[0].isdigit()]
        if word in ("input", "output", "inout"):
            ports.update(names)
        elif word == "wire" and len(names) == 1:
            declared[names[0]] = (statement[0][1], statement[-1][2])
        elif word == "assign":
            instances.append({"assign": True, "tokens": statement})
        elif word not in KEYWORDS:
            instances.append(read_instance(statement))
        position = end + 1
    return text, instances, declared, ports


def read_instance(statement):
    master = statement[0][0]
    name = net_key([statement[1]])
    pins = {}
    index = 3
    while index < len(statement) - 2:
        if statement[index][0] == ".":
            pin = statement[index + 1][0]
            depth = 0
            start = index + 2
            index = start
            while True:
                if statement[index][0] == "(":
                    depth += 1
                elif statement[index][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = statement[start + 1:index]
        index += 1
    return {"master": master, "name": name, "pins": pins, "start": statement[0][1], "end": statement[-1][2]}


def scalar_net(tokens):
    if not tokens or tokens[0][0] in ("{", "1'b0", "1'b1"):
        return None
    return net_key(tokens)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: join_gate_copies.py REFERENCE.v NETLIST.v OUTPUT.v LIBERTY..")
    reference_path, netlist_path, output_path = sys.argv[1:4]
    cells = read_liberty(sys.argv[4:])

    # The gates of the synthesized netlist are the design's own, and every other one is a copy
    _, reference_instances, _, _ = read_netlist(reference_path)
    own_gates = {instance["name"] for instance in reference_instances
                 if "master" in instance and cells.get(instance["master"], {}).get("gate")}
    if not own_gates:
        sys.exit("no clock gate in " + reference_path)

    text, instances, declared, ports = read_netlist(netlist_path)

    # Drivers of every net, from the Liberty directions
    drivers = {}
    for instance in instances:
        cell = cells.get(instance.get("master"))
        if cell is None:
            continue
        for pin in cell["outputs"]:
            net = scalar_net(instance["pins"].get(pin, []))
            if net is not None:
                drivers.setdefault(net, []).append(instance)

    def single_driver(net, kind):
        found = drivers.get(net, [])
        if len(found) == 1 and cells[found[0]["master"]][kind]:
            return scalar_net(found[0]["pins"].get(cells[found[0]["master"]]["inputs"][0], []))
        return None

    # A net's source is the first net up the chain of buffers and inverters, with the number of
    # inversions on the way: buffers pass it on, each inverter flips it, so a single inverter
    # behind a buffer equals the same inverter alone
    def source(net):
        if net is None:
            return None
        seen = set()
        inverted = 0
        while True:
            if net in seen:
                sys.exit("loop of buffers at net " + net)
            seen.add(net)
            through_buffer = single_driver(net, "buffer")
            through_inverter = single_driver(net, "inverter")
            if through_buffer is not None:
                net = through_buffer
            elif through_inverter is not None:
                net = through_inverter
                inverted ^= 1
            else:
                return (net, inverted)

    def inputs_of(instance):
        return {pin: scalar_net(instance["pins"].get(pin, [])) for pin in cells[instance["master"]]["inputs"]}

    gates = [instance for instance in instances if cells.get(instance.get("master"), {}).get("gate")]
    originals = [gate for gate in gates if gate["name"] in own_gates]
    copies = [gate for gate in gates if gate["name"] not in own_gates]
    by_source = {}
    for gate in originals:
        sources = tuple(sorted((pin, source(net)) for pin, net in inputs_of(gate).items()))
        by_source.setdefault((cells[gate["master"]]["function"], sources), []).append(gate)

    # A copy pairs with a gate of the same Liberty function whose input pins reach the same nets
    refused = []
    joins = []
    same_master = 0
    same_nets = 0
    by_name = 0
    for copy in copies:
        copy_inputs = inputs_of(copy)
        sources = tuple(sorted((pin, source(net)) for pin, net in copy_inputs.items()))
        matches = by_source.get((cells[copy["master"]]["function"], sources), [])

        # Gates that share function and input sources give the same clock, and the copy's
        # name then says which of them it was made from
        if len(matches) > 1:
            named = [gate for gate in matches if copy["name"].endswith("_" + flat_name(gate["name"]))]
            if len(named) == 1:
                matches = named
                by_name += 1
        output_pin = cells[copy["master"]]["outputs"][0]
        copy_output = scalar_net(copy["pins"].get(output_pin, []))
        if None in copy_inputs.values() or None in dict(sources).values():
            refused.append(copy["name"] + ": an input pin is open or tied")
        elif len(matches) != 1:
            refused.append(copy["name"] + ": " + describe_miss(copy, sources, originals, cells, source, inputs_of, len(matches)))
        elif copy_output is None or copy_output.split("[")[0] in ports or len(drivers.get(copy_output, [])) != 1:
            refused.append(copy["name"] + ": output net is a port, open or driven elsewhere")
        else:
            original = matches[0]
            original_output = scalar_net(original["pins"].get(cells[original["master"]]["outputs"][0], []))
            if original_output is None:
                refused.append(copy["name"] + ": gate " + original["name"] + " has no output net")
                continue
            joins.append((copy, copy_output, original_output))
            same_master += copy["master"] == original["master"]
            same_nets += copy_inputs == inputs_of(original)

    print("clock-gate copies found: %d" % len(copies))
    if refused:
        for line in refused:
            print("refused " + line)
        sys.exit("%d of %d copies refused, no netlist written" % (len(refused), len(copies)))

    # Move loads and drop copies
    moved = {copy_output: original_output for _, copy_output, original_output in joins}
    removed = {id(copy) for copy, _, _ in joins}
    edits = []
    loads = 0
    for instance in instances:
        if instance.get("assign"):
            if any(net_key([token]) in moved for token in instance["tokens"]):
                sys.exit("a copy's output net is used in an assignment")
            continue
        if id(instance) in removed:
            edits.append((instance["start"], instance["end"], ""))
            continue
        for pin_tokens in instance["pins"].values():
            for token in pin_tokens:
                key = net_key([token])
                if key in moved:
                    target = moved[key]
                    replacement = target if PLAIN_NAME.match(target) else "\\" + target.lstrip("\\") + " "
                    edits.append((token[1], token[2], replacement))
                    loads += 1
    for net in moved:
        if net in declared:
            start, end = declared[net]
            edits.append((start, end, ""))

    # Removed statements take their lines with them
    for index, (start, end, replacement) in enumerate(edits):
        line_start = text.rfind("\n", 0, start) + 1
        if replacement == "" and not text[line_start:start].strip() and text[end:end + 1] == "\n":
            edits[index] = (line_start, end + 1, "")

    # Apply the edits back to front
    edits.sort(reverse=True)
    pieces = []
    last = len(text)
    for start, end, replacement in edits:
        pieces.append(text[end:last])
        pieces.append(replacement)
        last = start
    pieces.append(text[:last])
    with open(output_path, "w") as handle:
        handle.write("".join(reversed(pieces)))

    print("joined: %d (same master %d, other size %d; inputs on the same nets %d, through buffers and inverters %d)"
          % (len(joins), same_master, len(joins) - same_master, same_nets, len(joins) - same_nets))
    print("loads moved: %d" % loads)
    print("gates that share their sources with others, told apart by name: %d" % by_name)


def flat_name(name):
    return re.sub(r"[^A-Za-z0-9]", "_", name.lstrip("\\"))


def describe_miss(copy, sources, originals, cells, source, inputs_of, count):
    if count > 1:
        return "%d gates share its function and input sources" % count
    wanted = dict(sources)
    best = None
    for gate in originals:
        if cells[gate["master"]]["function"] != cells[copy["master"]]["function"]:
            continue
        other = {pin: source(net) for pin, net in inputs_of(gate).items()}
        differing = sorted(pin for pin in wanted if wanted[pin] != other.get(pin))
        named = copy["name"].endswith("_" + flat_name(gate["name"]))
        if best is None or (len(differing), not named) < (len(best[1]), not best[2]):
            best = (gate["name"], differing, named)
    if best is None:
        return "no gate of the same function"
    return "no gate with the same input sources (nearest %s differs on %s)" % (best[0], ", ".join(best[1]))


if __name__ == "__main__":
    main()
