#!/usr/bin/env bash
# ============================================================================
# link_rx_run.sh  Build and run the link receiver testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/rx/tb}
rtl=${RTL:-$root/rtl}
command -v verilator > /dev/null || { echo "link_rx_run: verilator not found" >&2; exit 1; }

sources=(
    "$root/tb/unit/link_rx_tb.sv"
    "$rtl/link_rx.v" "$rtl/lane_rx.v" "$rtl/lane_deskew.v"
    "$rtl/link_fifo.v" "$rtl/crc16.v"
    "$rtl/sync_bit.v" "$rtl/reset_sync.v"
    "$root/sim/IDDRX2F.v" "$root/sim/DELAYF.v" "$root/sim/ECLKSYNCB.v" "$root/sim/CLKDIVF.v"
)

# Each configuration is a payload length, a sender offset in ppm, the DELAYF
# control model, default or vendor (specification, section 4.1), and the link
# FIFO depth in words (section 4.3)
configurations=${CONFIGURATIONS:-"72:300:default:512 94:-300:default:1024 72:-300:vendor:512"}
status=0
for configuration in $configurations; do
    IFS=: read -r payload_words ppm control fifo_words <<< "$configuration"
    case $fifo_words in
        512|1024) ;;
        *) echo "link_rx_run: link FIFO depth '$fifo_words' in '$configuration' is not 512 or 1024" >&2; exit 1 ;;
    esac
    defines=()
    case $control in
        default) ;;
        vendor)  defines=(+define+DELAYF_VENDOR_CONTROL) ;;
        *) echo "link_rx_run: unknown DELAYF model '$control'" >&2; exit 1 ;;
    esac
    name=n${payload_words}_${control}_f$fifo_words
    mkdir -p "$out/$name"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -O2 -j 2 --top-module link_rx_tb -Mdir "$out/$name/obj" -o link_rx_tb \
        -GPAYLOAD_WORDS="$payload_words" -GFIFO_WORDS="$fifo_words" -GPPM="$ppm" \
        "${defines[@]}" "${sources[@]}" \
        > "$out/$name/build.log" 2>&1 \
        || { echo "link_rx_run: build of $name failed, see $out/$name/build.log" >&2; exit 1; }
    echo "== PAYLOAD_WORDS $payload_words, FIFO_WORDS $fifo_words, sender $ppm ppm, $control DELAYF control"
    if timeout 3600 "$out/$name/obj/link_rx_tb" > "$out/$name/run.log" 2>&1; then
        grep -E "FAIL|passed|records checked" "$out/$name/run.log"
    else
        grep -E "FAIL|passed|records checked|Error|fatal" "$out/$name/run.log" | head -40 || true
        echo "link_rx_run: $name failed, see $out/$name/run.log" >&2
        status=1
    fi
    grep -q "^[0-9]* passed, 0 failed" "$out/$name/run.log" || status=1
done
exit $status
