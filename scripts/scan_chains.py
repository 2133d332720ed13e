#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, after holding the chain list to the netlist."""
import argparse
import re
import sys

CHAINS = 16
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] (\d+) (\d+)$")
FLOP = re.compile(r"^\s+(SDF([HL])x\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(")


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


def read_flops(path):
    edges = {}
    with open(path) as handle:
        for line in handle:
            match = FLOP.match(line)
            if match:
                name = match.group(3)
                edges[name[1:] if name.startswith("\\") else name] = match.group(2)
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    edges = read_flops(args.netlist)
    errors = []
    if len(chains) != CHAINS:
        errors.append(f"{len(chains)} chains listed, not {CHAINS}")
    if not edges:
        errors.append(f"no scan flops in {args.netlist}")

    # Counts and edge order of every chain
    seen = {}
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            errors.append(f"chain {index}: header gives {chain['length']} flops, {len(flops)} listed")
        for position, name in enumerate(flops):
            if name in seen:
                errors.append(f"chain {index}: {name} is also in chain {seen[name]}")
            seen[name] = index
            edge = edges.get(name)
            if edge is None:
                errors.append(f"chain {index}: {name} is no scan flop of the netlist")
            elif (edge == "L") != (position < chain["falling"]):
                errors.append(f"chain {index}: {name} at place {position} breaks falling-edge first ({chain['falling']} falling)")

    # Every scan flop of the netlist on some chain
    unlisted = sorted(set(edges) - set(seen))
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist on no chain, such as {unlisted[0]}")

    if errors:
        for error in errors[:20]:
            print("ERROR " + error, file=sys.stderr)
        sys.exit(f"ERROR the chain list {args.chains} does not match {args.netlist}")
    print("+chain_lengths=" + ",".join(str(chain["length"]) for chain in chains))


if __name__ == "__main__":
    main()
