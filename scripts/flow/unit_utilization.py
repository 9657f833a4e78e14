#!/usr/bin/env python3
# ============================================================================
# unit_utilization.py  Per-unit cell counts from a hierarchical netlist
# ============================================================================
"""Sum the cells below every instance of the top module, two levels deep,
from the JSON that scripts/flow/synth_units.tcl writes.

usage: unit_utilization.py SYNTH_UNITS_JSON [TOP]

LUT sites count a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4 as six
(four LUTs of RAM and the write-port slice), as nextpnr places them.
"""

import json
import sys
from functools import lru_cache

COLUMNS = ["LUT sites", "LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT", "PLL"]
TYPES = {"LUT4": "LUT4", "CCU2C": "CCU2C", "TRELLIS_DPR16X4": "DPR16X4",
         "TRELLIS_FF": "FF", "DP16KD": "EBR", "MULT18X18D": "MULT",
         "EHXPLLL": "PLL"}


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_utilization: cannot read {sys.argv[1]}: {error}",
              file=sys.stderr)
        return 1
    top = sys.argv[2] if len(sys.argv) == 3 else "sc_top"
    library = {name for name, m in modules.items()
               if m.get("attributes", {}).keys() & {"blackbox", "whitebox"}}
    modules = {name: m for name, m in modules.items() if name not in library}
    if top not in modules:
        print(f"unit_utilization: no top module {top}", file=sys.stderr)
        return 1

    @lru_cache(maxsize=None)
    def totals(name):
        counts = dict.fromkeys(COLUMNS, 0)
        for cell in modules[name]["cells"].values():
            if cell["type"] in modules:
                for key, value in totals(cell["type"]).items():
                    counts[key] += value
            elif cell["type"] in TYPES:
                counts[TYPES[cell["type"]]] += 1
        counts["LUT sites"] = counts["LUT4"] + 2 * counts["CCU2C"] + \
            6 * counts["DPR16X4"]
        return counts

    def local(name):
        counts = dict.fromkeys(COLUMNS, 0)
        for cell in modules[name]["cells"].values():
            if cell["type"] not in modules and cell["type"] in TYPES:
                counts[TYPES[cell["type"]]] += 1
        counts["LUT sites"] = counts["LUT4"] + 2 * counts["CCU2C"] + \
            6 * counts["DPR16X4"]
        return counts

    rows = [("sc_top (all)", totals(top)), ("  sc_top (own logic)", local(top))]
    for instance, cell in sorted(modules[top]["cells"].items()):
        if cell["type"] not in modules:
            continue
        rows.append((f"  {instance}", totals(cell["type"])))
        for child, inner in sorted(modules[cell["type"]]["cells"].items()):
            if inner["type"] in modules and totals(inner["type"])["LUT sites"] >= 100:
                rows.append((f"    {instance}.{child}", totals(inner["type"])))

    width = max(len(name) for name, _ in rows)
    print(f"{'Instance':{width}s}  " + "  ".join(f"{c:>9s}" for c in COLUMNS))
    for name, counts in rows:
        print(f"{name:{width}s}  " + "  ".join(f"{counts[c]:9d}" for c in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
