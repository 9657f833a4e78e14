#!/usr/bin/env python3
# ============================================================================
# unit_utilization.py  Resources of each unit against its budget
# ============================================================================
import argparse
import json
import sys

# Unit, count, LUT, EBR and multiplier budgets of the requirements' unit
# table, and the sc_top instances that make up each unit
UNITS = [
    ("Lane receiver, link FIFO", 12, 4800, 4, 0,
     ["rx_beam.", "rx_elem_a.", "rx_elem_b."]),
    ("Stream aligner and corner turn", 1, 4500, 8, 0,
     ["datapath.aligner.", "datapath.broadcast."]),
    ("Covariance lanes", 28, 14600, 112, 84,
     ["covariance."]),
    ("Element-reference correlator", 1, 2000, 6, 6,
     ["datapath.correlator."]),
    ("Gain solver", 1, 7000, 6, 8,
     ["solver."]),
    ("Weight corrector and output link", 1, 4500, 6, 4,
     ["corrector.", "weight_link."]),
    ("SDRAM controller", 1, 1500, 2, 0,
     ["sdram.", "sdram_port."]),
    ("RGMII MAC, UDP dumps, register bridge", 1, 6000, 8, 0,
     ["phy_input.", "mac_receive.", "bridge.", "management.", "registers.",
      "rx_activity_sync.", "dump."]),
    ("Integration control and dump formatter", 1, 2500, 4, 0,
     ["datapath.control.", "datapath.stream", "dump.formatter."]),
    ("Clocks and resets", 1, None, None, None,
     ["clocks."]),
]

# nextpnr places a CCU2C in two LUT positions and a TRELLIS_DPR16X4 in four
# LUTs and the two write-port LUTs of its RAMW slice
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def unit_of(name):
    best = None
    for index, unit in enumerate(UNITS):
        for prefix in unit[5]:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (index, len(prefix))
    return None if best is None else best[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist (yosys JSON)")
    parser.add_argument("--top", default="sc_top")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
        cells = design["modules"][arguments.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print("unit_utilization: ERROR cannot read %s: %s" % (arguments.netlist, error))
        return 2

    totals = [{"lut": 0, "ff": 0, "ebr": 0, "mult": 0} for _ in UNITS]
    glue = {"lut": 0, "ff": 0, "ebr": 0, "mult": 0}
    unknown = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind.startswith("$"):
            continue
        if "." not in name:
            target = glue
        else:
            index = unit_of(name)
            if index is None:
                prefix = name.split(".")[0]
                unknown[prefix] = unknown.get(prefix, 0) + 1
                continue
            target = totals[index]
        target["lut"] += LUT_WEIGHT.get(kind, 0)
        target["ff"] += kind == "TRELLIS_FF"
        target["ebr"] += kind == "DP16KD"
        target["mult"] += kind == "MULT18X18D"

    if unknown:
        for prefix, count in sorted(unknown.items()):
            print("unit_utilization: ERROR %d cells under instance %s belong to no unit" % (count, prefix))
        return 2
    if not any(total["lut"] for total in totals):
        print("unit_utilization: ERROR no logic cell found")
        return 2

    def budget(value):
        return "" if value is None else "{:,}".format(value)

    print("| Unit | Count | LUTs | Budget | FFs | EBRs | Budget | MULTs | Budget |")
    print("|---|---|---|---|---|---|---|---|---|")
    for (name, count, luts, ebrs, mults, _), total in zip(UNITS, totals):
        print("| %s | %d | %s | %s | %s | %d | %s | %d | %s |" % (
            name, count, "{:,}".format(total["lut"]), budget(luts), "{:,}".format(total["ff"]),
            total["ebr"], budget(ebrs), total["mult"], budget(mults)))
    print("| Top-level glue | | %s | | %s | %d | | %d | |" % (
        "{:,}".format(glue["lut"]), "{:,}".format(glue["ff"]), glue["ebr"], glue["mult"]))
    everything = {key: sum(total[key] for total in totals) + glue[key] for key in glue}
    print("| Total | | %s | 47,400 | %s | %d | 156 | %d | 102 |" % (
        "{:,}".format(everything["lut"]), "{:,}".format(everything["ff"]),
        everything["ebr"], everything["mult"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
