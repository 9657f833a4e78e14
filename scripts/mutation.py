#!/usr/bin/env python3
# ============================================================================
# mutation.py  Planted-fault table: draw rows and check them
# ============================================================================
"""Planted faults for CI.

draw   adds rows to the fault table, never removing or changing old ones.
run    applies each row to a fresh copy of the tracked tree and runs the row's
       check there; a row passes only when its check fails on the copy.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE_FIELDS = ["id", "file", "line", "occurrence", "operator", "check", "note"]

# ----------------------------------------------------------------------------
# Fault operators
# ----------------------------------------------------------------------------

OPERATORS = {
    "equal_to_not_equal": (r"==", "!="),
    "not_equal_to_equal": (r"!=", "=="),
    "less_to_less_equal": (r"(?<![<=])<(?![<=])", "<="),
    "greater_equal_to_greater": (r">=", ">"),
    "plus_to_minus": (r"(?<![+'])\+(?![+:])", "-"),
    "minus_to_plus": (r"(?<![-'])-(?![-:>])", "+"),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "drop_invert": (r"~(?=[A-Za-z_(])", ""),
    "drop_not": (r"!(?=[A-Za-z_(])", ""),
    "constant_plus_one": (r"(?<![\w'.])\d+(?![\w'.])", None),
    "frequency_halved": (r"FREQUENCY (PORT|NET) \"[^\"]+\" ([0-9.]+) MHz", None),
    "lvds_to_lvcmos": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
}

RTL_OPERATORS = [name for name in OPERATORS if not name.startswith(("frequency", "lvds"))]
CONSTRAINT_OPERATORS = ["frequency_halved", "lvds_to_lvcmos"]


def mutate_text(line, operator, occurrence):
    pattern, replacement = OPERATORS[operator]
    matches = list(re.finditer(pattern, line))
    if occurrence >= len(matches):
        return None
    match = matches[occurrence]
    if operator == "constant_plus_one":
        new = str(int(match.group(0)) + 1)
    elif operator == "frequency_halved":
        value = float(match.group(2)) / 2
        new = match.group(0).replace(match.group(2), f"{value:g}")
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


# ----------------------------------------------------------------------------
# Drawing rows
# ----------------------------------------------------------------------------

def code_part(line):
    return line.split("//", 1)[0]


def candidates(path, operators):
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    for text in lines:
        stripped = text.strip()
        body = code_part(stripped) if path.endswith(".v") else stripped
        if not body or body.startswith(("`", "#", "module", "input", "output",
                                         "parameter", "localparam", "wire", "reg",
                                         "integer", "genvar")):
            continue
        for operator in operators:
            count = len(re.findall(OPERATORS[operator][0], body))
            for occurrence in range(count):
                found.append((stripped, occurrence, operator))
    return found


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=TABLE_FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(arguments):
    rows = read_table(arguments.table)
    rng = random.Random(arguments.seed)
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    taken = {(row["file"], row["line"], row["occurrence"], row["operator"]) for row in rows}
    operators = CONSTRAINT_OPERATORS if arguments.constraints else RTL_OPERATORS
    for _ in range(arguments.count):
        path = rng.choice(arguments.files)
        pool = [c for c in candidates(path, operators)
                if (path, c[0], str(c[1]), c[2]) not in taken]
        if not pool:
            sys.exit(f"mutation: no candidate line left in {path}")
        line, occurrence, operator = rng.choice(pool)
        row = {"id": str(next_id), "file": path, "line": line,
               "occurrence": str(occurrence), "operator": operator,
               "check": arguments.check, "note": ""}
        rows.append(row)
        taken.add((path, line, str(occurrence), operator))
        print(f"mutation: row {next_id}: {path}: {operator} on '{line}'")
        next_id += 1
    write_table(arguments.table, rows)


# ----------------------------------------------------------------------------
# Running rows
# ----------------------------------------------------------------------------

def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True,
                           text=True).stdout.split("\0")
    for name in files:
        if not name or not os.path.exists(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def apply_row(root, row):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, text in enumerate(lines) if text.strip() == row["line"]]
    if len(hits) != 1:
        return f"line found {len(hits)} times"
    index = hits[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    mutated = mutate_text(row["line"], row["operator"], int(row["occurrence"]))
    if mutated is None or mutated == row["line"]:
        return "operator does not apply"
    lines[index] = indent + mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run(arguments):
    rows = read_table(arguments.table)
    if not rows:
        sys.exit("mutation: fault table is empty or missing")
    passed = failed = 0
    for row in rows:
        if arguments.only and row["id"] not in arguments.only:
            continue
        if row["note"].startswith("equivalent"):
            print(f"mutation: row {row['id']}: listed as equivalent, not run")
            continue
        work = tempfile.mkdtemp(prefix=f"mutant{row['id']}_", dir=arguments.work)
        copy_tree(work)
        problem = apply_row(work, row)
        if problem:
            print(f"mutation: row {row['id']}: FAIL, cannot plant ({problem})")
            failed += 1
            continue
        log = os.path.join(arguments.work, f"mutant{row['id']}.log")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(row["check"], shell=True, cwd=work, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = None
        if code is None:
            print(f"mutation: row {row['id']}: FAIL, check timed out ({log})")
            failed += 1
        elif code == 0:
            print(f"mutation: row {row['id']}: FAIL, fault not caught by '{row['check']}'")
            failed += 1
        else:
            print(f"mutation: row {row['id']}: caught (exit {code})")
            passed += 1
            shutil.rmtree(work, ignore_errors=True)
    print(f"mutation: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--table", required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--constraints", action="store_true")
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--table", required=True)
    running.add_argument("--work", required=True)
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    os.makedirs(arguments.work, exist_ok=True)
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
