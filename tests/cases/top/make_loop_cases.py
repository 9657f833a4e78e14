# ============================================================================
# make_loop_cases.py  h words of reference_move and rotated_commit
# ============================================================================
# usage: PYTHONPATH=. python3 tests/cases/top/make_loop_cases.py tests/cases/top
#        python3 tests/cases/top/loop_case_format.py tests/cases/top/reference_move.json ...
import copy, json, sys
import numpy as np
from model.scenario import Case, complete
from model.loop_case import h_table, pack_pairs

def words(table):
    return [int(w) for w in np.asarray(pack_pairs(table)).reshape(-1)]

loop = {"weight_latency": 16, "base_seed": 13, "source": {"seed": 31},
        "drift": [{"channel": 0, "port": 12, "gain_db_per_integration": 0.1, "phase_deg_per_integration": 1.0},
                  {"channel": 1, "port": 101, "gain_db_per_integration": -0.08, "phase_deg_per_integration": 0.8},
                  {"channel": 2, "port": 140, "gain_db_per_integration": -0.1, "phase_deg_per_integration": -1.5},
                  {"channel": 3, "port": 57, "gain_db_per_integration": 0.06, "phase_deg_per_integration": 1.2}]}
base = {"samples": 2115, "seed": 61, "length": 300, "beam_lag_ns": 1500, "loop": loop}

# reference_move: X reference from beam 0 to beam 4, h and table shift for it
case = Case(complete(copy.deepcopy(base)))
lp = case.loop
settings = copy.deepcopy(lp.settings)
settings["reference"] = [4, 1]
table, shift = h_table(settings, lp.response, lp.base)
h = words(table)
solver_gain = (shift << 8) | lp.gain_shift
move = copy.deepcopy(base)
move["events"] = [
    {"type": "host", "sample": 1150,
     "writes": [{"address": 0x24, "words": [(1 << 8) | 4, solver_gain]},
                {"address": 0x1000, "words": h[:384]}]},
    {"type": "host", "sample": 1215,
     "writes": [{"address": 0x1000 + 4 * 384, "words": h[384:]}], "commit": True}]
print("reference_move: shift", lp.table_shift, "->", shift, "solver_gain 0x%04x" % solver_gain)

# rotated_commit: base set 1 rotates the reference beams by j, so h turns by j too
rotated = copy.deepcopy(base)
rotated["seed"] = 63
rotated["loop"]["base_set1"] = "rotated_reference"
case = Case(complete(copy.deepcopy(rotated)))
lp = case.loop
turned = np.stack([-lp.table[..., 1], lp.table[..., 0]], axis=-1)
rotated["events"] = [
    {"type": "crc_error", "link": "beam", "sample": 1000, "lane": 2, "word": 30, "bit": 6},
    {"type": "host", "sample": 890,
     "writes": [{"address": 0x2C, "words": [1]},
                {"address": 0x1000, "words": words(turned)}], "commit": True}]
print("rotated_commit: shift", lp.table_shift, "max", int(np.abs(turned).max()))

def dump(path, scenario):
    # Short lists on one line, the h words eight to a line
    text = json.dumps(scenario, indent=2)
    with open(path, "w") as handle:
        handle.write(text + "\n")

dump(sys.argv[1] + "/reference_move.json", move)
dump(sys.argv[1] + "/rotated_commit.json", rotated)
