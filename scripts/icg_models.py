#!/usr/bin/env python3
"""Timing copies of the kit's sequential Liberty in which a clock gate passes the clock in test mode.

    python3 scripts/icg_models.py KIT_LIB OUT_LIB

The kit's ICG cells state their clock arc CLK to GCLK with the condition
'when : "(ENA) + (!ENA * SE)"'. With SE held at 1 by case analysis, as in mode shift, the
timer then passes no clock edge through the gate, and every register behind a clock gate is
left untimed: its clock arrival, its port paths and its share of the mean clock arrival that
the port budgets count from. The sign-off command times these registers. This copy drops that
condition line from each ICG cell's clock arc CLK to GCLK and keeps every other line, the
conditions of its pulse-width check and power groups included, so that the
hand-off views, written and read back in a plain timer, see the clock that sign-off sees.
It is written at build time from the installed kit into build/; no file of the kit is
committed.
"""
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[1])
    kit_path, out_path = sys.argv[1:]
    with open(kit_path) as stream:
        lines = stream.read().split("\n")
    cell = None
    icg_cells = set()
    dropped = 0
    kept = []
    groups = []
    timing_type = ""
    for line in lines:
        match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
        if match:
            cell = match.group(1)
        type_match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if type_match:
            timing_type = type_match.group(1)
        # The condition goes only where it gates the clock arc; those of the pulse-width check
        # and of the power groups stay
        if (line.strip() == CONDITION and groups and groups[-1] == "timing"
                and timing_type.startswith("combinational")):
            if cell is None or not cell.startswith("ICG"):
                sys.exit(f"icg model: {kit_path}: the condition stands outside an ICG cell, in {cell}")
            icg_cells.add(cell)
            dropped += 1
            continue
        for token in re.finditer(r"(\w+)\s*\([^()]*\)\s*\{|\}", line):
            if token.group(0) == "}":
                if not groups:
                    sys.exit(f"icg model: {kit_path}: unbalanced '}}'")
                groups.pop()
            else:
                groups.append(token.group(1))
                if token.group(1) == "timing":
                    timing_type = ""
        kept.append(line)
    if groups:
        sys.exit(f"icg model: {kit_path}: group {groups[-1]} is never closed")
    cells = set(re.findall(r"^\s*cell\s*\(\s*(ICG\S*?)\s*\)", "\n".join(lines), flags=re.M))
    if not cells:
        sys.exit(f"icg model: {kit_path}: no ICG cell")
    if icg_cells != cells:
        sys.exit(f"icg model: {kit_path}: ICG cells without the condition: {sorted(cells - icg_cells)}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(kept))
    print(f"icg model: {len(cells)} ICG cells, {dropped} clock arc conditions dropped, "
          f"{len(lines) - len(kept)} lines removed of {len(lines)}")


if __name__ == "__main__":
    main()
