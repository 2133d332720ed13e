#!/usr/bin/env python3
"""Sign-off Liberty models of the SRAM macros: the kit's timing and pins without power groups.

    python3 scripts/macro_models.py KIT_LIB OUT_LIB

The kit's SRAM views carry placeholder internal and leakage power of their own, which sign-off
would add to the specification's power of each macro (3.0 mW for a 256x256 and 1.8 mW for a
256x128 macro at 1.4 GHz, given to sign-off as macro_mw). The model written here keeps every
line of the kit's view except the internal_power groups, the power templates that only they
use and the cell's leakage, so that each macro's power is the specification's figure alone.
Timing arcs, pins, capacitances and limits are copied unchanged, and the script checks that.
It is run at build time from the installed kit into build/; no file of the kit is committed.
"""
import re
import sys

REMOVED_GROUPS = ("internal_power", "power_lut_template", "leakage_power")


class ModelError(Exception):
    pass


def groups(text):
    """(name, start, open brace, end) of every group, end past its closing brace."""
    found = []
    stack = []
    for match in re.finditer(r"(\w+)\s*\([^()]*\)\s*\{|\}", text):
        if match.group(0) == "}":
            if not stack:
                raise ModelError(f"unbalanced '}}' at offset {match.start()}")
            name, start = stack.pop()
            found.append((name, start, match.end()))
        else:
            stack.append((match.group(1), match.start()))
    if stack:
        raise ModelError(f"group {stack[-1][0]} at offset {stack[-1][1]} is never closed")
    return found


def counts(text):
    """Groups and simple attributes that the model must keep, by kind."""
    found = groups(text)
    removed = [(start, end) for name, start, end in found if name in REMOVED_GROUPS]
    kept = {}
    for name, start, end in found:
        if not any(low <= start and end <= high for low, high in removed):
            kept[name] = kept.get(name, 0) + 1
    for key in ("direction", "capacitance", "max_capacitance", "max_transition", "clock",
                "timing_type", "related_pin", "timing_sense", "area", "min_period"):
        kept["attribute " + key] = len(re.findall(r"\b%s\s*:" % key, text))
    kept["tables"] = len(re.findall(r"\bvalues\s*\(", text)) - sum(
        len(re.findall(r"\bvalues\s*\(", text[start:end])) for start, end in removed)
    return kept


def strip(text):
    found = groups(text)
    cells = [item for item in found if item[0] == "cell"]
    if len(cells) != 1:
        raise ModelError(f"{len(cells)} cell groups, one expected")
    if not any(name == "timing" for name, _, _ in found):
        raise ModelError("no timing group")
    # Outermost removed groups only, cut from the end so that offsets stay valid
    spans = sorted((start, end) for name, start, end in found if name in REMOVED_GROUPS)
    outer = []
    for start, end in spans:
        if outer and start < outer[-1][1]:
            continue
        outer.append((start, end))
    if not any(text[start:end].startswith("internal_power") for start, end in outer):
        raise ModelError("no internal_power group: not the SRAM view this model is written for")
    model = text
    for start, end in reversed(outer):
        line_start = model.rfind("\n", 0, start) + 1
        if model[line_start:start].strip():
            raise ModelError(f"a group shares its line at offset {start}")
        line_end = model.find("\n", end)
        line_end = len(model) if line_end < 0 else line_end + 1
        if model[end:line_end].strip():
            raise ModelError(f"text follows a group on its line at offset {end}")
        model = model[:line_start] + model[line_end:]
    model, leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", model, flags=re.M)
    if leakage != 1:
        raise ModelError(f"{leakage} cell_leakage_power lines, one expected")
    return model


def check(kit, model):
    left = [name for name, _, _ in groups(model) if name in REMOVED_GROUPS]
    if left:
        raise ModelError(f"power groups left in the model: {sorted(set(left))}")
    if re.search(r"\bcell_leakage_power\b|\binternal_power\b", model):
        raise ModelError("power attribute left in the model")
    before, after = counts(kit), counts(model)
    if before != after:
        changed = {key: (before.get(key), after.get(key))
                   for key in set(before) | set(after) if before.get(key) != after.get(key)}
        raise ModelError(f"timing or pins changed: {changed}")
    return after


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[1])
    kit_path, out_path = sys.argv[1:]
    with open(kit_path) as stream:
        kit = stream.read()
    try:
        model = strip(kit)
        kept = check(kit, model)
    except ModelError as error:
        sys.exit(f"macro model: {kit_path}: {error}")
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", model).group(1)
    header = (f"/* Sign-off model of {cell}: the kit's view without internal power, power templates\n"
              f"   and leakage, so that the macro's power is the specification's figure alone.\n"
              f"   Generated by scripts/macro_models.py from the installed kit; not committed. */\n")
    with open(out_path, "w") as stream:
        stream.write(header + model)
    removed = len([name for name, _, _ in groups(kit) if name in REMOVED_GROUPS])
    print(f"macro model {cell}: {removed} power groups and the leakage removed; "
          f"{kept['timing']} timing groups, {kept['pin'] + kept.get('bus', 0)} pins and buses, "
          f"{kept['tables']} tables kept")


if __name__ == "__main__":
    main()
