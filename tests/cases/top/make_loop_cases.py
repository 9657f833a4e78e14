#!/usr/bin/env python3
# ============================================================================
# make_loop_cases.py  Loop scenarios with computed h table writes
# ============================================================================
# Writes reference_move.json and rotated_commit.json into a folder, from the
# repository root:
#
#     python3 tests/cases/top/make_loop_cases.py tests/cases/top
import copy
import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))))

from model.loop_case import h_table, pack_pairs  # noqa: E402
from model.scenario import Case, complete  # noqa: E402

REFERENCE_BEAMS = 0x24
WEIGHT_SET      = 0x2C
H_TABLE         = 0x1000

# The testbench's commit takes effect where integration 4 opens, at slot
# 1,205, and tag 1 settles about 260 slots later. Host writes are refused
# before that.
LOOP = {
    "weight_latency": 16,
    "base_seed": 13,
    "source": {"seed": 31},
    "drift": [
        {"channel": 0, "port": 12, "gain_db_per_integration": 0.1, "phase_deg_per_integration": 1.0},
        {"channel": 1, "port": 101, "gain_db_per_integration": -0.08, "phase_deg_per_integration": 0.8},
        {"channel": 2, "port": 140, "gain_db_per_integration": -0.1, "phase_deg_per_integration": -1.5},
        {"channel": 3, "port": 57, "gain_db_per_integration": 0.06, "phase_deg_per_integration": 1.2}]}
BASE = {"samples": 2715, "seed": 61, "length": 300, "beam_lag_ns": 1500, "loop": LOOP}


def packed_words(table):
    return [int(word) for word in np.asarray(pack_pairs(table)).reshape(-1)]


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
def reference_move():
    """X reference from beam 0 to beam 4, with h and the table shift for
    it, written in two host actions on either side of a boundary."""
    loop = Case(complete(copy.deepcopy(BASE))).loop
    settings = copy.deepcopy(loop.settings)
    settings["reference"] = [4, 1]
    table, shift = h_table(settings, loop.response, loop.base)
    words = packed_words(table)
    solver_gain = (shift << 8) | loop.gain_shift
    print("reference_move: table shift %d to %d, SOLVER_GAIN 0x%04x" % (loop.table_shift, shift, solver_gain))

    scenario = copy.deepcopy(BASE)
    scenario["events"] = [
        {"type": "host", "sample": 1750,
         "writes": [{"address": REFERENCE_BEAMS, "words": [(1 << 8) | 4, solver_gain]},
                    {"address": H_TABLE, "words": words[:384]}]},
        {"type": "host", "sample": 1815,
         "writes": [{"address": H_TABLE + 4 * 384, "words": words[384:]}], "commit": True}]
    return scenario


def rotated_commit():
    """Base set 1 turns the reference beams' weights by j, so h turns by j
    too: (re, im) becomes (-im, re)."""
    scenario = copy.deepcopy(BASE)
    scenario["seed"] = 63
    scenario["loop"]["base_set1"] = "rotated_reference"
    loop = Case(complete(copy.deepcopy(scenario))).loop
    turned = np.stack([-loop.table[..., 1], loop.table[..., 0]], axis=-1)
    print("rotated_commit: table shift %d, largest word %d" % (loop.table_shift, int(np.abs(turned).max())))

    scenario["events"] = [
        {"type": "crc_error", "link": "beam", "sample": 1600, "lane": 2, "word": 30, "bit": 6},
        {"type": "host", "sample": 1490,
         "writes": [{"address": WEIGHT_SET, "words": [1]},
                    {"address": H_TABLE, "words": packed_words(turned)}], "commit": True}]
    return scenario


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Short lists stay on one line, drift entries and events get a line each,
# and the words of a long write go eight to a line.
def host_event_lines(event):
    lines = ['    {"type": "host", "sample": %d,' % event["sample"], '     "writes": [']
    for position, write in enumerate(event["writes"]):
        comma = "," if position < len(event["writes"]) - 1 else ""
        words = write["words"]
        if len(words) <= 8:
            lines.append('       {"address": %d, "words": %s}%s' % (write["address"], json.dumps(words), comma))
            continue
        lines.append('       {"address": %d, "words": [' % write["address"])
        for first in range(0, len(words), 8):
            row = ", ".join(str(word) for word in words[first:first + 8])
            lines.append("         " + row + ("," if first + 8 < len(words) else ""))
        lines.append("       ]}" + comma)
    lines.append('     ]' + (', "commit": true}' if event.get("commit") else "}"))
    return lines


def scenario_text(scenario):
    lines = ["{"]
    keys = list(scenario)
    for position, key in enumerate(keys):
        value = scenario[key]
        comma = "," if position < len(keys) - 1 else ""
        if key == "loop":
            lines.append('  "loop": {')
            loop_keys = list(value)
            for loop_position, loop_key in enumerate(loop_keys):
                loop_comma = "," if loop_position < len(loop_keys) - 1 else ""
                if loop_key == "drift":
                    lines.append('    "drift": [')
                    for index, item in enumerate(value["drift"]):
                        lines.append("      " + json.dumps(item) + ("," if index < len(value["drift"]) - 1 else ""))
                    lines.append("    ]" + loop_comma)
                else:
                    lines.append('    "%s": %s%s' % (loop_key, json.dumps(value[loop_key]), loop_comma))
            lines.append("  }" + comma)
        elif key == "events":
            lines.append('  "events": [')
            for index, event in enumerate(value):
                event_comma = "," if index < len(value) - 1 else ""
                if event["type"] == "host":
                    event_lines = host_event_lines(event)
                    event_lines[-1] += event_comma
                    lines += event_lines
                else:
                    lines.append("    " + json.dumps(event) + event_comma)
            lines.append("  ]" + comma)
        else:
            lines.append('  "%s": %s%s' % (key, json.dumps(value), comma))
    lines.append("}")
    return "\n".join(lines) + "\n"


def write_scenario(folder, name, scenario):
    text = scenario_text(scenario)
    if json.loads(text) != scenario:
        raise SystemExit("make_loop_cases: layout of %s does not read back" % name)
    with open(os.path.join(folder, name + ".json"), "w") as handle:
        handle.write(text)


def main(argv):
    if len(argv) != 1 or not os.path.isdir(argv[0]):
        raise SystemExit("usage: make_loop_cases.py FOLDER")
    write_scenario(argv[0], "reference_move", reference_move())
    write_scenario(argv[0], "rotated_commit", rotated_commit())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
