#!/usr/bin/env python3
# ============================================================================
# expect.py  Lock, anchor and dump outcome of the netlist smoke run
# ============================================================================
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "top"))

import run  # noqa: E402

# As in the top-level scenarios, integration 0 is dumped bad and 1 is the
# first good one
EXPECTATIONS = {"bad": [0], "good": [1], "whole": [1], "lock_loss": [0]}


def main():
    if len(sys.argv) != 3:
        print("usage: expect.py CASE_DIR DUMP", file=sys.stderr)
        return 2
    case_dir, dump = sys.argv[1], sys.argv[2]
    sim_log = os.path.join(case_dir, "sim.log")
    try:
        with open(sim_log) as handle:
            text = handle.read()
    except OSError as error:
        print("expect.py: %s" % error)
        return 1

    problems = []
    locked = re.search(r"links first locked at slots ([0-9]+), ([0-9]+) and ([0-9]+)", text)
    if not locked:
        problems.append("the three links were never seen locked")
    anchored = re.search(r"slot ([0-9]+): links locked 111, grid anchored", text)
    if not anchored:
        problems.append("the grid was never seen anchored with all links locked")

    # Dumps and lock losses as the RTL run checks them
    expected, summary = run.check_expectations(dump, EXPECTATIONS)
    problems += expected
    losses = run.lock_losses(sim_log)
    if losses != EXPECTATIONS["lock_loss"][0]:
        problems.append("%s lock losses counted, 0 expected" % ("no" if losses is None else losses))

    print("expect.py: locked at slots %s, anchored at slot %s, dumps %s, lock losses %s"
          % (",".join(locked.groups()) if locked else "none", anchored.group(1) if anchored else "none",
             summary or "none", losses))
    for problem in problems:
        print("expect.py: FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
