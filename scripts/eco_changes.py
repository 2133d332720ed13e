#!/usr/bin/env python3
"""Changes of the kit-update ECO: banned cells left and instances changed, frozen DEF against the ECO's.

    scripts/eco_changes.py FROZEN.def ECO.def [--kit build/kit_update] [--report FILE]

Exits 1 where a banned cell is left, or the outline, a pin, a macro or the clock tree changed.
"""
import argparse
import hashlib
import os
import re
import sys

FILLER = re.compile(r"^FILLER")
MACRO = re.compile(r"^fakeram")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
# Route words that this reader does not take; a via name is any other word after a point
KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE", "RECT", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Outline, pins, components (fillers left out) and the connections and use of every net."""
    design = {"die": None, "pins": {}, "cells": {}, "nets": {}, "wires": {}, "clock_nets": set()}
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"eco changes: cannot read {path}: {error}")
    with stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    design["die"] = stripped
                elif re.match(r"^(COMPONENTS|PINS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "NETS":
                read_net_line(design, stripped, statement)
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement.clear()
                if section == "COMPONENTS":
                    read_component(design, text, path)
                else:
                    name = unescape(text.split()[1])
                    design["pins"][name] = unescape(text)
    for key in ("die",):
        if design[key] is None:
            sys.exit(f"eco changes: no {key} in {path}")
    if not design["cells"] or not design["nets"] or not design["pins"]:
        sys.exit(f"eco changes: {path} has {len(design['cells'])} components, {len(design['nets'])} nets, {len(design['pins'])} pins")
    return design


def read_component(design, text, path):
    fields = text.split()
    if fields[0] != "-" or len(fields) < 3:
        sys.exit(f"eco changes: {path}: unparsed component: {text[:100]}")
    name, master = unescape(fields[1]), fields[2]
    if FILLER.match(master):
        return
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not place:
        sys.exit(f"eco changes: {path}: component {name} is not placed")
    design["cells"][name] = (master, int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))


def read_net_line(design, stripped, statement):
    """Nets are read line by line, since their wires make up most of the file: the connections stand
    before the first '+', the use and the wires after it. The wires are kept as written, and their
    shapes are compared only where the text differs."""
    if not statement:
        if not stripped.startswith("- "):
            return
        statement.extend([unescape(stripped.split()[1]), [], False, None, []])
        stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
    name, pins, past_pins, use, wires = statement
    if past_pins:
        wires.append(stripped)
    else:
        head, plus, tail = stripped.partition("+")
        pins.extend(f"{unescape(a)}/{unescape(b)}" for a, b in PAIR.findall(head))
        if plus:
            statement[2] = True
            wires.append(plus + tail)
    found = re.search(r"\+ USE (\w+)", stripped)
    if found:
        statement[3] = found.group(1)
    if stripped.endswith(";"):
        design["nets"][name] = frozenset(pins)
        design["wires"][name] = " ".join(wires)
        if statement[3] == "CLOCK":
            design["clock_nets"].add(name)
        statement.clear()


def wire_shape(name, text):
    """Digest of a net's routing as drawn: the wire paths merged into maximal runs on each layer and
    track, the vias and the patches. A router may write the same wires in another order, or split
    a run at another point, and both keep the digest."""
    routed = re.search(r"\+ ROUTED\b(.*?)(?:\+ [A-Z]|;\s*$)", text)
    if not routed:
        return b""
    runs = {}
    vias = set()
    patches = set()
    for part in re.split(r"\bNEW\b", routed.group(1)):
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        taper = index < len(tokens) and tokens[index] == "TAPER"
        if taper:
            index += 1
        points = []
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"eco changes: net {name}: unparsed point in '{part.strip()[:80]}'")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    sys.exit(f"eco changes: net {name}: '*' with no point before it")
                points.append((x, y))
                index = close + 1
            elif token == "RECT" and points:
                box = tokens[index + 1:index + 7]
                if len(box) != 6 or box[0] != "(" or box[5] != ")":
                    sys.exit(f"eco changes: net {name}: unparsed patch in '{part.strip()[:80]}'")
                left, bottom, right, top = (int(value) for value in box[1:5])
                patches.add((layer, taper, x + left, y + bottom, x + right, y + top))
                index += 7
            elif token in KEYWORDS or token == ")" or not points:
                sys.exit(f"eco changes: net {name}: unparsed '{token}' in '{part.strip()[:80]}'")
            else:
                vias.add((token, x, y))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                runs.setdefault((layer, taper, "x", y1), []).append((min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                runs.setdefault((layer, taper, "y", x1), []).append((min(y1, y2), max(y1, y2)))
            else:
                sys.exit(f"eco changes: net {name}: diagonal wire in '{part.strip()[:80]}'")
    merged = []
    for track in sorted(runs):
        spans = sorted(runs[track])
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                merged.append((track, start, end))
                start, end = low, high
        merged.append((track, start, end))
    shape = repr((merged, sorted(vias), sorted(patches)))
    return hashlib.blake2b(shape.encode(), digest_size=16).digest()


def clock_cells(design):
    """Cells on two or more clock nets: the clock tree's buffers, inverters, gates and mux."""
    count = {}
    for net in design["clock_nets"]:
        for pin in design["nets"][net]:
            cell = pin.rsplit("/", 1)[0]
            if cell != "PIN":
                count[cell] = count.get(cell, 0) + 1
    return {cell for cell, number in count.items() if number >= 2}


def read_kit(folder):
    banned = set()
    swaps = {}
    remaps = set()
    for name in ("banned_cells.txt", "replacements.txt"):
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"eco changes: no {os.path.join(folder, name)}; run the kit update first")
    with open(os.path.join(folder, "banned_cells.txt")) as stream:
        for line in stream:
            if line.strip():
                banned.add(line.split()[0])
    with open(os.path.join(folder, "replacements.txt")) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "swap":
                swaps[fields[1]] = fields[2]
            elif fields[0] == "remap":
                remaps.add(fields[1])
            else:
                sys.exit(f"eco changes: unparsed line in replacements.txt: {line.strip()}")
    if not banned or not swaps or not remaps:
        sys.exit(f"eco changes: the kit update in {folder} lists {len(banned)} banned cells, {len(swaps)} swaps, {len(remaps)} remaps")
    return banned, swaps, remaps


def family(master):
    return re.sub(r"x[p0-9]+[A-Za-z]*_ASAP7_75t_\w+$", "", master)


def vt_twin(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--kit", default="build/kit_update")
    parser.add_argument("--report")
    parser.add_argument("--new-sink", action="append", default=[],
                        help="a flop that the ECO adds on an existing clock net (repeat for each)")
    arguments = parser.parse_args()

    banned, swaps, remaps = read_kit(arguments.kit)
    frozen = read_def(arguments.frozen)
    eco = read_def(arguments.eco)
    lines = [f"frozen {arguments.frozen}", f"ECO    {arguments.eco}"]
    faults = []

    # Banned cells left
    left = {}
    for name, (master, *_rest) in eco["cells"].items():
        if master in banned:
            left[master] = left.get(master, 0) + 1
    banned_left = sum(left.values())
    lines.append(f"banned instances left {banned_left}")
    for master in sorted(left, key=lambda key: -left[key]):
        lines.append(f"  {left[master]:8d}  {master}")
    if banned_left:
        faults.append(f"{banned_left} banned instances left")

    # Instances by kind of change
    counts = {key: 0 for key in ("swapped", "swapped and sized again", "remapped", "remap cells added",
                                 "resized", "resized to the other Vt", "added", "removed", "moved", "moved and otherwise unchanged")}
    added_families = {}
    for name, (master, x, y, orient, status) in eco["cells"].items():
        if name not in frozen["cells"]:
            base = name[: -len("_kit_inner")] if name.endswith("_kit_inner") else None
            if base and base in frozen["cells"] and frozen["cells"][base][0] in remaps:
                counts["remap cells added"] += 1
            else:
                counts["added"] += 1
                added_families[family(master)] = added_families.get(family(master), 0) + 1
            continue
        old_master, old_x, old_y, old_orient, _ = frozen["cells"][name]
        moved = (old_x, old_y, old_orient) != (x, y, orient)
        if moved:
            counts["moved"] += 1
        if old_master == master:
            if moved:
                counts["moved and otherwise unchanged"] += 1
            continue
        if old_master in swaps:
            counts["swapped"] += 1
            if master != swaps[old_master]:
                counts["swapped and sized again"] += 1
        elif old_master in remaps:
            counts["remapped"] += 1
        else:
            counts["resized"] += 1
            if vt_twin(master) == vt_twin(old_master):
                counts["resized to the other Vt"] += 1
    counts["removed"] = sum(1 for name in frozen["cells"] if name not in eco["cells"])
    changed = counts["swapped"] + counts["remapped"] + counts["resized"] + counts["added"] + counts["remap cells added"] + counts["removed"] + counts["moved and otherwise unchanged"]
    lines.append(f"instances changed {changed} (of {len(frozen['cells'])} frozen, fillers left out)")
    for key, value in counts.items():
        lines.append(f"  {value:8d}  {key}")
    if added_families:
        lines.append("added, by cell family")
        for name in sorted(added_families, key=lambda key: -added_families[key]):
            lines.append(f"  {added_families[name]:8d}  {name}")

    # Nets
    rewired = sum(1 for name, pins in eco["nets"].items() if name in frozen["nets"] and frozen["nets"][name] != pins)
    new_nets = sum(1 for name in eco["nets"] if name not in frozen["nets"])
    gone_nets = sum(1 for name in frozen["nets"] if name not in eco["nets"])
    lines.append(f"nets rewired {rewired}, added {new_nets}, removed {gone_nets}")
    # Nets whose wires differ, as the router left them: the rewired nets, nets that it rerouted with the
    # same pins, and the added nets
    def other_wires(name):
        before, after = frozen["wires"][name], eco["wires"][name]
        return before != after and wire_shape(name, before) != wire_shape(name, after)

    rerouted_same = sorted(name for name in eco["nets"] if name in frozen["nets"] and frozen["nets"][name] == eco["nets"][name]
                           and other_wires(name))
    rerouted_rewired = sum(1 for name in eco["nets"] if name in frozen["nets"] and frozen["nets"][name] != eco["nets"][name]
                           and other_wires(name))
    lines.append(f"nets with other wires {rerouted_rewired + len(rerouted_same) + new_nets}: {rerouted_rewired} rewired, "
                 f"{len(rerouted_same)} with the same pins, {new_nets} added")
    if 0 < len(rerouted_same) <= 20:
        lines.append("  with the same pins: " + " ".join(rerouted_same))

    # What the ECO must keep: outline, pins, macros and the clock tree
    if frozen["die"] != eco["die"]:
        faults.append("die area changed")
    pins_changed = sorted(name for name in frozen["pins"] if eco["pins"].get(name) != frozen["pins"][name])
    pins_changed += sorted(name for name in eco["pins"] if name not in frozen["pins"])
    lines.append(f"pins changed {len(pins_changed)} of {len(frozen['pins'])}")
    if pins_changed:
        faults.append(f"{len(pins_changed)} pins changed, such as {pins_changed[:3]}")
    macros = [name for name, cell in frozen["cells"].items() if MACRO.match(cell[0])]
    macros_changed = [name for name in macros if eco["cells"].get(name) != frozen["cells"][name]]
    lines.append(f"macros changed {len(macros_changed)} of {len(macros)}")
    if macros_changed:
        faults.append(f"{len(macros_changed)} macros moved or changed")
    tree = clock_cells(frozen)
    tree_eco = clock_cells(eco)
    tree_changed = sorted(name for name in tree | tree_eco if frozen["cells"].get(name) != eco["cells"].get(name))
    clock_nets_changed = sorted(name for name in frozen["clock_nets"] | eco["clock_nets"]
                                if frozen["nets"].get(name) != eco["nets"].get(name))

    # A clock net that only gains the clock pins of listed new flops keeps its tree
    new_sinks = {f"{name}/CLK" for name in arguments.new_sink}
    missing = sorted(name for name in arguments.new_sink if name not in eco["cells"] or name in frozen["cells"])
    if missing:
        faults.append(f"listed new sinks that the ECO did not add: {missing[:3]}")
    gained = [name for name in clock_nets_changed
              if name in frozen["nets"] and name in eco["nets"] and frozen["nets"][name] <= eco["nets"][name]
              and eco["nets"][name] - frozen["nets"][name] <= new_sinks]
    clock_nets_changed = [name for name in clock_nets_changed if name not in gained]
    joined = sorted(set().union(*(eco["nets"][name] - frozen["nets"][name] for name in gained))) if gained else []
    if arguments.new_sink and len(joined) != len(new_sinks):
        faults.append(f"{len(new_sinks)} new sinks listed, {len(joined)} found on clock nets")
    lines.append(f"clock tree cells {len(tree)}, changed {len(tree_changed)}; clock nets {len(frozen['clock_nets'])}, changed {len(clock_nets_changed)}, gaining a listed new sink {len(gained)}")
    if tree_changed or clock_nets_changed:
        faults.append(f"clock tree changed: cells {tree_changed[:3]}, nets {clock_nets_changed[:3]}")

    summary = ("PASS" if not faults else "FAIL") + f" banned {banned_left} changed {changed} swapped {counts['swapped']} remapped {counts['remapped']} resized {counts['resized']} added {counts['added'] + counts['remap cells added']} removed {counts['removed']} moved {counts['moved']}"
    lines.append(summary)
    lines.extend(f"MISS {fault}" for fault in faults)
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
