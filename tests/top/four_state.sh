#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Short Icarus run of the top-level testbench
# ============================================================================
# Verilator has no X, so unknown outputs after reset only show up here.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOUR_STATE_OUT:-$root/build/tb/four_state}
scenario=$root/tests/cases/top/four_state.json
mkdir -p "$out"

fail() {
    echo "four_state: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$scenario" ] || fail "scenario missing"
[ -f "$root/rtl/sc_top.v" ] || fail "rtl/sc_top.v missing"

(cd "$root" && python3 -m model.gen_case "$scenario" "$out/case") > "$out/gen_case.log" 2>&1 \
    || fail "gen_case failed, see $out/gen_case.log"

iverilog -g2012 -I "$root/rtl" -I "$root/sim" -s tb_top \
    -o "$out/tb_top.vvp" "$root"/rtl/*.v "$root"/sim/*.v \
    "$root/tb/top/lvds_sender.sv" "$root/tb/top/rgmii_phy.sv" "$root/tb/top/host_port.sv" \
    "$root/tb/top/sdram_model.sv" "$root/tb/top/weight_receiver.sv" "$root/tb/top/beamformer.sv" \
    "$root/tb/top/tb_top.sv" \
    > "$out/build.log" 2>&1 || fail "iverilog failed, see $out/build.log"

# The testbench writes its logs into its working folder
(cd "$out" && timeout 1800 vvp -n "$out/tb_top.vvp" +dir="$out/case" +dump="$out/dump.txt" \
    $(cat "$out/case/case.args")) > "$out/sim.log" 2>&1
code=$?
grep -E 'ERROR|slot|tb_top:' "$out/sim.log" | head -n 40
if [ $code -ne 0 ] || ! grep -q '^tb_top: PASS' "$out/sim.log"; then
    fail "simulation failed (exit $code), see $out/sim.log"
fi
echo "1 passed, 0 failed"
