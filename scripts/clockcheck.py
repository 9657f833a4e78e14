#!/usr/bin/env python3
# ============================================================================
# clockcheck.py  Clock constraints against the specification's clock table
# ============================================================================
"""Checks that every clock the specification constrains by name has exactly
one FREQUENCY preference in the LPF, at the specification's frequency."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"clockcheck: {message}")


def specification_clocks(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("13.1 Clock domains")
    if start < 0:
        fail("section 13.1 Clock domains not found")
    rows = re.findall(r"^\S.*?\s(\d+(?:\.\d+)?) MHz\s.*``(\w+)``\s*$",
                      text[start:text.find("13.2 Resets", start)], re.MULTILINE)
    if not rows:
        fail("no named clock rows found in section 13.1")
    return {name: float(mhz) for mhz, name in rows}


def lpf_clocks(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for number, line in enumerate(lines, 1):
        body = line.split("#", 1)[0].strip()
        if not body.startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;', body)
        if not match:
            fail(f"{path}:{number}: cannot parse '{body}'")
        name = match.group(2)
        if name in found:
            fail(f"{path}:{number}: second FREQUENCY for {name}")
        found[name] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--spec", required=True)
    arguments = parser.parse_args()
    wanted = specification_clocks(arguments.spec)
    found = lpf_clocks(arguments.lpf)
    errors = []
    matched = 0
    for name, mhz in sorted(wanted.items()):
        if name not in found:
            errors.append(f"{name}: no FREQUENCY preference")
        elif abs(found[name] - mhz) > 0.01 * mhz:
            errors.append(f"{name}: {found[name]:g} MHz in the LPF, {mhz:g} MHz specified")
        else:
            matched += 1
    for name in sorted(set(found) - set(wanted)):
        errors.append(f"{name}: constrained in the LPF but not in the specification")
    for error in errors:
        print(f"clockcheck: {error}")
    print(f"clockcheck: {matched} of {len(wanted)} clocks match")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
