#!/usr/bin/env bash
# ============================================================================
# build.sh  Verilator build of the top-level testbench
# ============================================================================
# Parameters given as -G go to tb_top, which passes them on to sc_top.
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: $0 OUTDIR [-GNAME=VALUE ...]" >&2
    exit 2
fi
out=$1
shift

root=$(cd "$(dirname "$0")/../.." && pwd)
command -v verilator >/dev/null || { echo "build.sh: verilator not found" >&2; exit 2; }
[ -f "$root/rtl/sc_top.v" ] || { echo "build.sh: rtl/sc_top.v missing" >&2; exit 2; }

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/obj" "$out/Vtb_top"
shopt -s nullglob
sources=("$root"/rtl/*.v "$root"/sim/*.v)
testbench=("$root/tb/top/lvds_sender.sv" "$root/tb/top/rgmii_phy.sv" "$root/tb/top/host_port.sv"
           "$root/tb/top/mdio_phy.sv"
           "$root/tb/top/sdram_model.sv" "$root/tb/top/weight_receiver.sv" "$root/tb/top/beamformer.sv"
           "$root/tb/top/tb_top.sv")

# Warnings from the testbench and the primitive models are listed, not fatal.
# Large functions are split because one C++ function holding all the logic
# of a clock compiles for minutes on one core.
verilator --binary --timing \
    --top-module tb_top \
    --timescale 1ps/1fs \
    -I"$root/rtl" -I"$root/sim" -I"$root/tb/top" \
    -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-ZERODLY \
    -O3 -CFLAGS -O2 \
    --output-split 5000 --output-split-cfuncs 1000 \
    --build-jobs "${BUILD_JOBS:-2}" \
    --Mdir "$out/obj" -o "$out/Vtb_top" \
    "$@" \
    "${sources[@]}" "${testbench[@]}" \
    > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log" >&2; exit 1; }

warnings=$(grep -c '^%Warning' "$out/build.log" || true)
echo "build.sh: $warnings warnings, see $out/build.log"
