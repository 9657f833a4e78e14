#!/usr/bin/env bash
# ============================================================================
# ooc_core.sh  Out-of-context synthesis and timing of core_datapath
# ============================================================================
# Usage: scripts/ooc_core.sh [seed ...]
# OOC_SPEED selects grade 8 (167 MHz) or 7 (95 MHz required, placed at
# 127 MHz), OOC_JOBS how many seeds are placed at a time (at most 4), OOC_TOP
# one block to place instead of core_datapath, OOC_OUT and OOC_RTL other
# output and source directories. Exit status 1 when a tool
# is missing, a step fails, a placement runs out of time or a figure cannot
# be read, 2 when a seed misses the required clock.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${OOC_RTL:-$root/rtl}
seeds=${*:-1}

speed=${OOC_SPEED:-8}
case $speed in
    8) freq=167; required=167 ;;
    7) freq=127; required=95 ;;
    *) echo "ooc_core: OOC_SPEED must be 8 or 7" >&2; exit 1 ;;
esac
top=${OOC_TOP:-core_datapath}
out=${OOC_OUT:-$root/build/core/ooc}/grade$speed/$top
mkdir -p "$out"

jobs=${OOC_JOBS:-3}
place_limit=${OOC_PLACE_LIMIT:-1800}
if [[ ! $jobs =~ ^[1-4]$ ]]; then
    echo "ooc_core: OOC_JOBS must be 1 to 4" >&2
    exit 1
fi

for tool in yosys nextpnr-ecp5 python3 timeout; do
    command -v "$tool" > /dev/null || { echo "ooc_core: $tool not found" >&2; exit 1; }
done

sources="$rtl/core_datapath.v $rtl/stream_aligner.v $rtl/vector_broadcast.v"
sources="$sources $rtl/ref_correlator.v $rtl/registered_multiplier.v $rtl/integration_control.v $rtl/solver_stream.v"

# ---------------------------------------------------------------------------
# Synthesis: the placed top, then each block on its own for the budget split
# ---------------------------------------------------------------------------
rm -f "$out"/netlist.json "$out"/stat_*.txt

# Grade 7 runs a 76-cycle vector period and two correlator channels a cycle
parameters=""
if [[ $speed == 7 ]]; then
    case $top in
        core_datapath)
            parameters="chparam -set VECTOR_PERIOD 76 -set PERIOD_EIGHTHS 2565 -set CORRELATOR_CHANNELS 2 core_datapath" ;;
        ref_correlator)
            parameters="chparam -set CHANNELS_PER_CYCLE 2 ref_correlator" ;;
        vector_broadcast)
            parameters="chparam -set VECTOR_PERIOD 76 vector_broadcast" ;;
    esac
fi

yosys -q -l "$out/synth.log" -p "
    read_verilog $sources
    $parameters
    synth_ecp5 -top $top -json $out/netlist.json
    tee -q -o $out/stat_top.txt stat" > /dev/null

for block in stream_aligner vector_broadcast ref_correlator integration_control solver_stream; do
    yosys -q -l "$out/synth_$block.log" -p "
        read_verilog $sources
        synth_ecp5 -top $block
        tee -q -o $out/stat_$block.txt stat" > /dev/null
done

# ---------------------------------------------------------------------------
# Placement and routing of every seed, side by side
# ---------------------------------------------------------------------------
place() {
    local dir=$out/seed$1 status=0
    mkdir -p "$dir"
    rm -f "$dir"/{pnr.log,report.json,failed}
    timeout "$place_limit" nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
        --out-of-context --placer static --freq "$freq" --seed "$1" --threads 1 \
        --timing-allow-fail --json "$out/netlist.json" \
        --report "$dir/report.json" --log "$dir/pnr.log" > /dev/null 2>&1 || status=$?
    if (( status == 124 )); then
        echo "no result within $place_limit s" > "$dir/failed"
    elif (( status != 0 )); then
        echo "nextpnr-ecp5 exit status $status" > "$dir/failed"
    fi
}

running=0
for seed in $seeds; do
    place "$seed" &
    running=$((running + 1))
    if (( running >= jobs )); then
        wait -n || true
        running=$((running - 1))
    fi
done
wait

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
python3 - "$out" "$required" "$top" $seeds <<'EOF'
import json
import os
import re
import sys

out, required, top, seeds = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4:]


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
for block in ("top", "stream_aligner", "vector_broadcast", "ref_correlator",
              "integration_control", "solver_stream"):
    c = cells("%s/stat_%s.txt" % (out, block))
    block = top if block == "top" else block
    print("%-20s %6d %6d %5d %5d" % (block, c["luts"], c["TRELLIS_FF"], c["DP16KD"],
                                     c["MULT18X18D"]))

status = 0
needed = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
for seed in seeds:
    directory = os.path.join(out, "seed" + seed)
    failed = os.path.join(directory, "failed")
    if os.path.exists(failed):
        print("seed %s: %s" % (seed, open(failed).read().strip()))
        status = 1
        continue
    try:
        report = json.load(open(os.path.join(directory, "report.json")))
    except (OSError, ValueError) as error:
        print("seed %s: no report (%s)" % (seed, error))
        status = 1
        continue
    use = report.get("utilization", {})
    fmax = report.get("fmax", {})
    if any(key not in use for key in needed) or "clk" not in fmax:
        print("seed %s: utilization or fmax missing from report.json" % seed)
        status = 1
        continue
    achieved = fmax["clk"]["achieved"]
    print("seed %s: %d TRELLIS_COMB, %d TRELLIS_FF, %d DP16KD, %d MULT18X18D, "
          "fmax %.2f MHz (placed at %.0f, required %.0f)"
          % ((seed,) + tuple(use[key]["used"] for key in needed)
             + (achieved, fmax["clk"]["constraint"], required)))
    if achieved < required and status == 0:
        status = 2
sys.exit(status)
EOF
