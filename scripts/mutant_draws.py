#!/usr/bin/env python3
"""Table of several mutant draws of one configuration, from sign-off's output folders.

    scripts/mutant_draws.py PATCH SEED=FOLDER [SEED=FOLDER ...] > runs/mutant_draws.rst

For each draw (a run of 'mutants' with --seed SEED and its own output folder): the scores that
its report gives, each mutant that was not caught, and each mutant on a line that PATCH adds.
Exits 1 on a folder without a report or a mutants.csv, or on a mutant without a change.
"""
import csv
import json
import os
import re
import sys

PLACE = re.compile(r"(rtl/[\w.]+):(\d+): (.*)$", re.S)


def added_lines(path):
    """Lines that a unified diff adds, by file, numbered in the patched file."""
    lines, name, number = {}, None, 0
    for text in open(path):
        if text.startswith("+++ "):
            name = text[4:].strip().split("/", 1)[1]
            lines.setdefault(name, set())
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text)
        if hunk:
            number = int(hunk.group(1))
        elif name is None or text.startswith("--- "):
            continue
        elif text.startswith("+"):
            lines[name].add(number)
            number += 1
        elif not text.startswith("-"):
            number += 1
    if not any(lines.values()):
        sys.exit(f"mutant draws: {path} adds no line")
    return lines


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    added = added_lines(sys.argv[1])
    rows, survivors, in_patch = [], [], []
    for argument in sys.argv[2:]:
        seed, _, folder = argument.partition("=")
        report_path = os.path.join(folder, "report.json")
        table_path = os.path.join(folder, "mutants", "mutants.csv")
        if not os.path.isfile(report_path) or not os.path.isfile(table_path):
            sys.exit(f"mutant draws: {folder} has no report.json or mutants/mutants.csv")
        check = json.load(open(report_path))["checks"].get("mutants")
        if not check or not check.get("items"):
            sys.exit(f"mutant draws: {report_path} has no mutants check")
        scores = {item["name"]: item["text"].split(" (")[0] + ", " + item["text"].split("), ")[1].split(" (")[0]
                  for item in check["items"]}
        rows.append((seed, check["status"].upper(), scores.get("all", "?"), scores.get("control", "?")))
        for row in csv.DictReader(open(table_path)):
            place = PLACE.search(row["change"])
            if place:
                where, line = place.group(1), int(place.group(2))
                text = " ".join(place.group(3).split())
                where = f"{where}:{line}"
            elif row["change"].strip():
                # A change that the report gives without a source line (a memory's write port)
                where, line, text = "no source line", None, " ".join(row["change"].split())
            else:
                sys.exit(f"mutant draws: {table_path}: mutant {row['number']} has no change")
            if row["verdict"] not in ("caught", "equivalent", "set aside"):
                survivors.append((seed, row["number"], row["draw"], where, text))
            if line is not None and line in added.get(place.group(1), ()):
                in_patch.append((seed, row["number"], row["draw"], row["verdict"], where, text))
    out = []
    out.append("Scores of each draw (all, control):\n")
    out.append("=====  ======  ===========================  ===========================")
    out.append("Seed   Check   All                          Control")
    out.append("=====  ======  ===========================  ===========================")
    for seed, status, whole, control in rows:
        out.append(f"{seed:<5}  {status:<6}  {whole:<27}  {control:<27}")
    out.append("=====  ======  ===========================  ===========================\n")
    out.append(f"Mutants on lines that the patch adds: {len(in_patch)}\n")
    for seed, number, draw, verdict, where, text in in_patch:
        out.append(f"* seed {seed}, mutant {number} ({draw}), {verdict}: ``{where}``: {text}")
    out.append("")
    out.append(f"Survivors: {len(survivors)}\n")
    for seed, number, draw, where, text in survivors:
        out.append(f"* seed {seed}, mutant {number} ({draw}): ``{where}``: {text}")
    print("\n".join(out))


main()
