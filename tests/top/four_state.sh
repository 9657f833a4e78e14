#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Short Icarus run of the top-level testbench
# ============================================================================
# Verilator has no X, so unknown outputs after reset only show up here.
# Usage: four_state.sh [OUTPUT_FOLDER], build/tb/four_state by default.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scenario=$root/tests/cases/top/four_state.json

fail() {
    echo "four_state: $1"
    echo "0 passed, 1 failed"
    exit 1
}

mkdir -p "${1:-$root/build/tb/four_state}" || fail "cannot create the output folder"
out=$(cd "${1:-$root/build/tb/four_state}" && pwd)

for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$scenario" ] || fail "scenario missing"
[ -f "$root/rtl/sc_top.v" ] || fail "rtl/sc_top.v missing"
rm -f "$out/tb_top.vvp" "$out/sim.log" "$out/dump.txt"

(cd "$root" && python3 -m model.gen_case "$scenario" "$out/case") > "$out/gen_case.log" 2>&1 \
    || fail "gen_case failed, see $out/gen_case.log"

# host_port.sv needs queues of structs and frames, which Icarus lacks, so
# the run uses the Icarus host model of the same name. Every lane of this
# scenario ends its eye scan by 107 us, so the senders start at 150 us and
# not 400 us, which saves four minutes of the run.
iverilog -g2012 -I "$root/rtl" -I "$root/sim" -I "$root/tb/top" -s tb_top -Ptb_top.FIRST_TICK_US=150 \
    -o "$out/tb_top.vvp" "$root"/rtl/*.v "$root"/sim/*.v \
    "$root/tb/top/lvds_sender.sv" "$root/tb/top/rgmii_phy.sv" "$root/tb/top/host_port_icarus.sv" \
    "$root/tb/top/mdio_phy.sv" \
    "$root/tb/top/sdram_model.sv" "$root/tb/top/weight_receiver.sv" "$root/tb/top/beamformer.sv" \
    "$root/tb/top/tb_top.sv" \
    > "$out/build.log" 2>&1 || fail "iverilog failed, see $out/build.log"
grep -qi 'sorry' "$out/build.log" && fail "iverilog left out a construct, see $out/build.log"

# The testbench writes its logs into its working folder
start=$(date +%s)
(cd "$out" && timeout 900 vvp -n "$out/tb_top.vvp" +dir="$out/case" +dump="$out/dump.txt" \
    $(cat "$out/case/case.args")) > "$out/sim.log" 2>&1
code=$?
echo "four_state: simulation took $(( $(date +%s) - start )) s"
grep -E 'ERROR|slot|tb_top:' "$out/sim.log" | head -n 40
[ $code -eq 124 ] && fail "simulation timed out after 900 s, see $out/sim.log"

# vvp reports a failed operation and carries on, which the testbench cannot see
grep -qE 'VVP ERROR|internal error' "$out/sim.log" && fail "vvp error, see $out/sim.log"
if [ $code -ne 0 ] || ! grep -q '^tb_top: PASS' "$out/sim.log"; then
    fail "simulation failed (exit $code), see $out/sim.log"
fi
echo "1 passed, 0 failed"
