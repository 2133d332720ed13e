#!/usr/bin/env python3
"""Chain list held to the netlist's scan flops and links, and the chain lengths for the testbench."""
import argparse
import re
import sys

CHAINS = 16
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] (\d+) (\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV)\w+_ASAP7_75t_\w+$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                index, port, length, falling = map(int, header.groups())
                if index != len(chains) or port != index:
                    sys.exit(f"{path}:{number}: chain {index} on scan_in[{port}] out of order")
                chains.append({"length": length, "falling": falling, "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                # The list escapes brackets as DEF does, the netlist does not
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line!r}")
    return chains


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Scan flops with their edge and pins, the input net behind each repeater's output net,
    and the input nets of every other gate by its output net."""
    flops = {}
    repeated = {}
    gates = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        flop = FLOP.match(cell)
        if flop:
            pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
            flops[unescape(name)] = (flop.group(1), pins.get("SI"), pins.get("QN"))
        elif REPEATER.match(cell):
            pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
            if pins.get("Y") and pins.get("A"):
                repeated[pins["Y"]] = pins["A"]
        elif ".Y(" in body:
            pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
            gates[pins["Y"]] = [net for pin, net in pins.items() if pin != "Y"]
    return flops, repeated, gates


def source(net, repeated):
    for _ in range(100):
        if net not in repeated:
            return net
        net = repeated[net]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("lengths", help="plusarg file of the chain lengths for the testbench")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if len(chains) != CHAINS:
        sys.exit(f"ERROR {len(chains)} chains listed, not {CHAINS}")
    with open(args.lengths, "w") as out:
        out.write("+chain_lengths=" + ",".join(str(chain["length"]) for chain in chains) + "\n")

    flops, repeated, gates = read_netlist(args.netlist)
    errors = []
    if not flops:
        errors.append(f"no scan flops in {args.netlist}")

    # Counts, edge order and links of every chain in the listed order, up to the scan_out gate
    seen = {}
    for index, chain in enumerate(chains):
        names = chain["flops"]
        if len(names) != chain["length"]:
            errors.append(f"chain {index}: header gives {chain['length']} flops, {len(names)} listed")
        previous = f"scan_in[{index}]"
        label = previous
        for position, name in enumerate(names):
            if name in seen:
                errors.append(f"chain {index}: {name} is also in chain {seen[name]}")
            seen[name] = index
            if name not in flops:
                errors.append(f"chain {index}: {name} is no scan flop of the netlist")
                previous = None
                continue
            edge, scan_input, output = flops[name]
            if (edge == "L") != (position < chain["falling"]):
                errors.append(f"chain {index}: {name} at place {position} breaks falling-edge first ({chain['falling']} falling)")
            if previous is not None and source(scan_input, repeated) != previous:
                errors.append(f"chain {index}: SI of {name} at place {position} does not come from {label}")
            previous = output
            label = f"QN of {name}"
        gate_inputs = gates.get(source(f"scan_out[{index}]", repeated), [])
        if previous is not None and previous not in [source(net, repeated) for net in gate_inputs]:
            errors.append(f"chain {index}: the gate before scan_out[{index}] does not take {label}")

    # Every scan flop of the netlist on some chain
    unlisted = sorted(set(flops) - set(seen))
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist on no chain, such as {unlisted[0]}")

    for error in errors[:20]:
        print("ERROR " + error)
    if len(errors) > 20:
        print(f"ERROR and {len(errors) - 20} more")
    if errors:
        sys.exit(f"ERROR the chain list {args.chains} does not match {args.netlist}")
    print(f"chain list holds to the netlist: {len(flops)} scan flops in {CHAINS} chains")


if __name__ == "__main__":
    main()
