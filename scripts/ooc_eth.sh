#!/bin/sh
# ============================================================================
# ooc_eth.sh  Out-of-context synthesis and timing of dump_path
# ============================================================================
# Usage: scripts/ooc_eth.sh [seed]
# Results go to build/eth/ooc/seed<seed>. Both clock domains are constrained
# to 166 MHz.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
out=$root/build/eth/ooc/seed$seed
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null 2>&1 || { echo "ooc_eth: $tool not found"; exit 2; }
done

# ----------------------------------------------------------------------------
# ODDRX1F stand-in
# ----------------------------------------------------------------------------

# nextpnr places ODDRX1F only next to a pad, and --out-of-context inserts no
# pads, so the six output cells are replaced by fabric registers here.
cat >"$out/oddr_standin.v" <<'VERILOG'
module oddr_standin (input wire SCLK, input wire RST, input wire D0,
                     input wire D1, output wire Q);
    reg first;
    reg second;
    always @(posedge SCLK) begin
        first  <= D0;
        second <= D1;
    end
    assign Q = RST ? 1'b0 : (SCLK ? first : second);
endmodule
VERILOG

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/dump_path.v $root/rtl/dump_formatter.v
    read_verilog $root/rtl/frame_fifo.v $root/rtl/eth_tx.v $root/rtl/rgmii_tx.v
    read_verilog $root/rtl/crc32.v $root/rtl/sync_bit.v $root/rtl/reset_sync.v
    read_verilog $out/oddr_standin.v
    chtype -map ODDRX1F oddr_standin rgmii_tx
    hierarchy -top dump_path
    synth_ecp5 -top dump_path -json $out/dump_path.json
    tee -o $out/stat.txt stat
"

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --placer static --seed "$seed" --freq 166 \
    --json "$out/dump_path.json" --report "$out/report.json" \
    --log "$out/nextpnr.log" --quiet

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

grep -E "^Info:[[:space:]]+(Total LUT4s|Total DFFs|DP16KD|MULT18X18D):" "$out/nextpnr.log" | tail -4 \
    >"$out/summary.txt"
grep -E "Max frequency for clock +.(core_clk|eth_clk)." "$out/nextpnr.log" | tail -2 \
    >>"$out/summary.txt"
cat "$out/summary.txt"

# Every figure the run record quotes must be present
for key in "Total LUT4s" "DP16KD" "clock +'core_clk'" "clock +'eth_clk'"; do
    grep -Eq "$key" "$out/summary.txt" || { echo "ooc_eth: no \"$key\" line in the report"; exit 1; }
done
