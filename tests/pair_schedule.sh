#!/usr/bin/env bash
# ============================================================================
# pair_schedule.sh  Run the covariance lane schedule test
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb/pair_schedule
mkdir -p "$out"

for tool in iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        echo "pair_schedule: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

iverilog -g2012 -Wall -I "$root/rtl" -s pair_schedule_tb -o "$out/pair_schedule.vvp" \
    "$root/tb/unit/pair_schedule_tb.sv"
vvp -n "$out/pair_schedule.vvp" | tee "$out/pair_schedule.log"

# The closing line must be present, count something and show no failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/pair_schedule.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
    echo "pair_schedule: no summary line"
    exit 1
fi
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
if [ "$passed" -eq 0 ] || [ "$failed" -ne 0 ]; then
    exit 1
fi
