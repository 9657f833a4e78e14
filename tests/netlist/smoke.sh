#!/usr/bin/env bash
# ============================================================================
# smoke.sh  Top-level smoke scenario on the synthesized netlist
# ============================================================================
# usage: smoke.sh [OUTDIR] [--check-only] [--plant-fault]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=build/netlist
check_only=0
plant_fault=0
for argument in "$@"; do
    case $argument in
        --check-only)  check_only=1 ;;
        --plant-fault) plant_fault=1 ;;
        -*)            echo "usage: $0 [OUTDIR] [--check-only] [--plant-fault]" >&2; exit 2 ;;
        *)             out=$argument ;;
    esac
done

fail() {
    echo "smoke.sh: $*" >&2
    echo "netlist smoke: FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in yosys yosys-config verilator python3 g++ make; do
    command -v $tool >/dev/null || fail "$tool not found"
done
verilator --version | grep -q '^Verilator [5-9]\.' || fail "Verilator 5 or later needed"

cells=$(yosys-config --datdir)
for file in ecp5/common_sim.vh ecp5/ccu2c_sim.vh ecp5/cells_ff.vh ecp5/cells_io.vh simcells.v; do
    [ -f "$cells/$file" ] || fail "Yosys cell model $cells/$file missing"
done

scenario=tests/cases/netlist/smoke.json
for file in rtl/sc_top.v scripts/flow/synth.tcl tests/netlist/synth.tcl tests/netlist/DCCA.v \
            tests/netlist/DP16KD_R18.v tests/netlist/prepare.py tests/netlist/expect.py \
            tb/top/tb_top.sv tests/top/run.py model/gen_case.py model/check_dump.py $scenario; do
    [ -f "$file" ] || fail "$file missing"
done

# Every command of the flow's synthesis at grade 8 must be in the smoke
# test's own, which adds the parameters of tb_top and the netlist write
flow_commands=$(awk '/^if \{\$speed == 7\}/ { skip = 1 } !skip && !/^ *(#|$)/ && !/^set speed/ { print }
                     skip && /^\}/ { skip = 0 }' scripts/flow/synth.tcl)
[ -n "$flow_commands" ] || fail "no commands read from scripts/flow/synth.tcl"
while IFS= read -r line; do
    grep -qxF -- "$line" tests/netlist/synth.tcl || fail "tests/netlist/synth.tcl lacks the flow's '$line'"
done <<< "$flow_commands"

mkdir -p "$out"
out=$(cd "$out" && pwd)
netlist=$out/sc_top_netlist.v
binary=$out/obj/Vtb_top
case_dir=$out/case

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Redone when the content of any RTL file or either script differs from
# that of the last synthesis
if [ $check_only = 0 ]; then
    rtl_inputs=$(cat rtl/*.v rtl/*.vh scripts/flow/synth.tcl tests/netlist/synth.tcl | sha256sum | cut -d' ' -f1)
    if [ ! -s "$netlist" ] || [ ! -f "$out/rtl_inputs.sha256" ] || [ "$(cat "$out/rtl_inputs.sha256")" != "$rtl_inputs" ]; then
        rm -f "$netlist"
        start=$SECONDS
        OUTPUT=$out yosys -q -l "$out/synth.log" -c tests/netlist/synth.tcl > "$out/synth.out" 2>&1 \
            || fail "synthesis failed, see $out/synth.log"
        if grep -q "ABC: execution of command.*failed" "$out/synth.log"; then
            rm -f "$netlist"
            fail "an ABC run failed, see $out/synth.log"
        fi
        [ -s "$netlist" ] || fail "no netlist written"
        echo "$rtl_inputs" > "$out/rtl_inputs.sha256"
        echo "smoke.sh: synthesis $((SECONDS - start)) s"
    else
        echo "smoke.sh: netlist up to date"
    fi
fi

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
# Fabric cells come from Yosys's models and the hard cells from sim/. Yosys
# declares DP16KD only as a black box, so the one of sim/ is taken. DCCA
# has no model in either, and $_TBUF_ is Yosys's own tristate buffer.
sources=("$netlist" sim/*.v tests/netlist/DCCA.v tests/netlist/DP16KD_R18.v
         "$cells/ecp5/common_sim.vh" "$cells/ecp5/ccu2c_sim.vh" "$cells/simcells.v")
testbench=(tb/top/lvds_sender.sv tb/top/rgmii_phy.sv tb/top/host_port.sv tb/top/mdio_phy.sv
           tb/top/sdram_model.sv tb/top/weight_receiver.sv tb/top/beamformer.sv tb/top/tb_top.sv)

# Redone when the content of any source, included file or this folder's
# files differs from that of the last build
inputs=$(cat "${sources[@]}" "${testbench[@]}" tb/top/host_access.svh tests/netlist/* | sha256sum | cut -d' ' -f1)
stale=yes
if [ -x "$binary" ] && [ -f "$out/inputs.sha256" ] && [ "$(cat "$out/inputs.sha256")" = "$inputs" ]; then
    stale=
fi
if [ $check_only = 0 ] && [ -z "$stale" ]; then
    echo "smoke.sh: binary up to date"
elif [ $check_only = 0 ]; then

    # The simulated copy takes Yosys's plain-clock selects out of the block
    # RAMs and gives the one RAM written 36 and read 18 bits wide a model of
    # its own, because sim/DP16KD.v models the 36-bit pseudo dual port only
    python3 tests/netlist/prepare.py "$netlist" "$out/sc_top_sim.v" || fail "netlist not simulated as it is"
    sources[0]=$out/sc_top_sim.v

    # tb_top's parameters must be those set by chparam in tests/netlist/synth.tcl
    rm -rf "$out/obj"
    start=$SECONDS
    verilator --binary --timing \
        --top-module tb_top \
        --timescale 1ps/1fs \
        +define+SC_NETLIST \
        -I"$cells/ecp5" -Isim -Itb/top \
        -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-ZERODLY \
        -O3 -CFLAGS -O2 \
        --output-split 5000 --output-split-cfuncs 1000 \
        --build-jobs "${BUILD_JOBS:-3}" \
        --Mdir "$out/obj" -o Vtb_top \
        -GLENGTH=300 -GREFERENCE_X=0 -GREFERENCE_Y=1 -GLENGTH_MIN=64 -GRX_SCAN_DWELL=8 \
        "${sources[@]}" "${testbench[@]}" \
        > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log" >&2; fail "Verilator build failed"; }
    [ -x "$binary" ] || fail "no binary built"
    echo "$inputs" > "$out/inputs.sha256"
    echo "smoke.sh: build $((SECONDS - start)) s, $(grep -c '^%Warning' "$out/build.log" || true) warnings"
fi

# ----------------------------------------------------------------------------
# Scenario run
# ----------------------------------------------------------------------------
if [ $check_only = 0 ]; then
    rm -rf "$case_dir"
    python3 -m model.gen_case "$scenario" "$case_dir" > "$out/gen_case.log" 2>&1 \
        || fail "gen_case failed, see $out/gen_case.log"
    read -r -a plusargs < "$case_dir/case.args"
    start=$SECONDS
    status=0
    (cd "$case_dir" && timeout "${SMOKE_TIMEOUT:-5400}" "$binary" +dir="$case_dir" +dump="$case_dir/dump.txt" \
        "${plusargs[@]}" > sim.log 2>&1) || status=$?
    echo "smoke.sh: simulation $((SECONDS - start)) s"
    [ $status = 124 ] && fail "simulation time-out"
    grep -q '^tb_top: PASS' "$case_dir/sim.log" && [ $status = 0 ] \
        || fail "simulation failed (exit $status): $(grep -m 1 'ERROR' "$case_dir/sim.log" || tail -n 1 "$case_dir/sim.log")"
fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
[ -s "$case_dir/dump.txt" ] || fail "no dump in $case_dir"
dump=$case_dir/dump.txt
if [ $plant_fault = 1 ]; then
    # check_dump reads the run's logs from the dump's folder
    rm -rf "$out/planted"
    mkdir -p "$out/planted"
    for file in dump.txt weight_receiver.log resets.log host.log; do
        cp "$case_dir/$file" "$out/planted/" || fail "$case_dir/$file missing"
    done
    dump=$out/planted/dump.txt
    python3 -c "import sys; sys.path.insert(0, 'tests/top'); import run; print('smoke.sh: planted fault,', run.plant_fault(sys.argv[1]))" "$dump"
fi

status=0
python3 -m model.check_dump "$case_dir" "$dump" > "$out/check.log" 2>&1 || status=$?
grep '^check_dump:' "$out/check.log" | tail -n 1 || true
[ $status = 0 ] || fail "check_dump exit $status, see $out/check.log"

python3 tests/netlist/expect.py "$case_dir" "$dump" || fail "scenario expectations not met"
echo "netlist smoke: PASS"
