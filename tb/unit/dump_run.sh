#!/bin/sh
# ============================================================================
# dump_run.sh  Runs the dump path unit testbench in three geometries
# ============================================================================
# Usage: tb/unit/dump_run.sh
# DUMP_RTL may name another RTL directory (a copy with a planted fault), and
# DUMP_OUT another output directory.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${DUMP_RTL:-$root/rtl}
out=${DUMP_OUT:-$root/build/eth/unit}
mkdir -p "$out"

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "dump_run: $tool not found"
        echo "0 passed, 1 failed"
        exit 2
    fi
done

sources="$root/tb/unit/dump_path_tb.sv $rtl/dump_path.v $rtl/dump_formatter.v
         $rtl/frame_fifo.v $rtl/eth_tx.v $rtl/rgmii_tx.v $rtl/crc32.v
         $root/rtl/sync_bit.v $root/rtl/reset_sync.v $root/sim/ODDRX1F.v"

total_passed=0
total_failed=0

# beams lanes cov-latency cor-latency full core-half-period host-ip
for config in "72 28 3 5 1 3.0 C0A80A01" "72 36 7 4 0 5.26 C0A8AB60" "74 37 1 1 0 3.5 C0A80A01"; do
    set -- $config
    name="b$1_l$2"
    log="$out/$name.log"

    if ! iverilog -g2012 -o "$out/$name.vvp" -s dump_path_tb \
            -P dump_path_tb.BEAMS="$1" -P dump_path_tb.LANES="$2" \
            -P dump_path_tb.COV_LATENCY="$3" -P dump_path_tb.COR_LATENCY="$4" \
            -P dump_path_tb.FULL="$5" -P dump_path_tb.CORE_HALF="$6" \
            -P dump_path_tb.HOST_IP="32'h$7" \
            $sources >"$out/$name.compile.log" 2>&1; then
        echo "$name: compile failed, see $out/$name.compile.log"
        total_failed=$((total_failed + 1))
        continue
    fi

    timeout 1800 vvp -n "$out/$name.vvp" >"$log" 2>&1
    status=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    grep -E '^(FAIL|FATAL)' "$log" | head -20

    if [ -z "$summary" ]; then
        echo "$name: no summary line (exit $status), see $log"
        total_failed=$((total_failed + 1))
        continue
    fi

    passed=$(echo "$summary" | cut -d' ' -f1)
    failed=$(echo "$summary" | cut -d' ' -f3)
    if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
        failed=1
    fi
    echo "$name: $passed passed, $failed failed (exit $status)"
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
