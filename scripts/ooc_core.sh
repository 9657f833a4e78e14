#!/bin/sh
# ============================================================================
# ooc_core.sh  Out-of-context synthesis and timing of core_datapath
# ============================================================================
# Usage: scripts/ooc_core.sh [seed]
# Outputs under build/core/ooc/seed<seed>. Exits non-zero when a tool is
# missing, a step fails, timing misses 166 MHz or a figure cannot be read
# from the reports.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
out=$root/build/core/ooc/seed$seed
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null 2>&1 || { echo "ooc_core: $tool not found"; exit 2; }
done

sources="rtl/core_datapath.v rtl/stream_aligner.v rtl/vector_broadcast.v"
sources="$sources rtl/ref_correlator.v rtl/integration_control.v"
cd "$root"

# ---------------------------------------------------------------------------
# Synthesis: whole unit, then each block on its own for the budget split
# ---------------------------------------------------------------------------

yosys -q -l "$out/synth.log" -p "
    read_verilog $sources
    synth_ecp5 -top core_datapath -json $out/core_datapath.json
    tee -q -o $out/stat_core_datapath.txt stat"

for block in stream_aligner vector_broadcast ref_correlator integration_control; do
    yosys -q -l "$out/synth_$block.log" -p "
        read_verilog $sources
        synth_ecp5 -top $block
        tee -q -o $out/stat_$block.txt stat"
done

# ---------------------------------------------------------------------------
# Placement and routing at 166 MHz, a third above the 125 MHz core clock
# ---------------------------------------------------------------------------

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq 166 --seed "$seed" \
    --json "$out/core_datapath.json" \
    --report "$out/report.json" \
    --log "$out/pnr.log"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

python3 - "$out" <<'EOF'
import json
import re
import sys

out = sys.argv[1]


def cells(path):
    text = open(path).read()
    counts = {}
    for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        found = re.findall(r"^\s+(\d+)\s+%s\s*$" % name, text, re.M)
        counts[name] = int(found[-1]) if found else 0
    if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        sys.exit("ooc_core: no cell counts in %s" % path)
    # LUT4 equivalents: a CCU2C holds two, a 16x4 distributed RAM is counted as six
    counts["luts"] = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
    return counts


print("%-20s %6s %6s %5s %5s" % ("block", "LUTs", "FFs", "EBRs", "mults"))
for block in ("core_datapath", "stream_aligner", "vector_broadcast", "ref_correlator",
              "integration_control"):
    c = cells("%s/stat_%s.txt" % (out, block))
    print("%-20s %6d %6d %5d %5d" % (block, c["luts"], c["TRELLIS_FF"], c["DP16KD"],
                                     c["MULT18X18D"]))

report = json.load(open(out + "/report.json"))
use = report.get("utilization", {})
fmax = report.get("fmax", {})
needed = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
if any(key not in use for key in needed) or not fmax:
    sys.exit("ooc_core: utilization or fmax missing from report.json")
print("placed: %d TRELLIS_COMB, %d TRELLIS_FF, %d DP16KD, %d MULT18X18D"
      % tuple(use[key]["used"] for key in needed))
worst = None
for clock, figures in fmax.items():
    print("fmax %s: %.1f MHz (constraint %.1f MHz)"
          % (clock, figures["achieved"], figures["constraint"]))
    worst = figures["achieved"] if worst is None else min(worst, figures["achieved"])
if worst < 166.0:
    sys.exit("ooc_core: fmax below 166 MHz")
EOF
