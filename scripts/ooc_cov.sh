#!/usr/bin/env bash
# ============================================================================
# ooc_cov.sh  Out-of-context build of covariance lanes and array
# ============================================================================
# Usage: scripts/ooc_cov.sh [lanes|array|all|report|summarize DIR [LANES]]
#        scripts/ooc_cov.sh lane BEAMS LANES PERIOD LANE [widelut|nowidelut]
# Exit status 1 when a tool fails or a report cannot be read, 2 when a run
# misses its budget or 166 MHz.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_OUT:-$root/build/cov/ooc}
rtl=${OOC_RTL:-$root/rtl}
mode=${1:-lanes}
mkdir -p "$out"

freq=166
seeds=${OOC_SEEDS:-2 3 4}
place_limit=${OOC_PLACE_LIMIT:-900}
lane_luts=521
lane_ebrs=4
lane_mults=3

# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------
field() {
    local value
    value=$(sed -nE "s#$2#\\1#p" "$1" | tail -n 1)
    if [[ ! $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
        echo "ooc_cov: no '$2' in $1" >&2
        return 1
    fi
    echo "$value"
}

count() {
    field "$1" "^Info:[[:space:]]+$2:[[:space:]]+([0-9]+)/.*"
}

summarize() {
    local dir=$1 lanes=$2 log=$1/pnr.log
    local luts logic carry ram ramw ffs ebrs mults fmax seed verdict
    [[ -s $log ]] || { echo "ooc_cov: missing $log" >&2; return 1; }
    grep -q '^Info: Routing complete' "$log" && grep -q '^Info: Program finished normally' "$log" \
        || { echo "ooc_cov: $log does not show a routed design" >&2; return 1; }
    seed=$(cat "$dir/seed" 2> /dev/null) || { echo "ooc_cov: no seed record in $dir" >&2; return 1; }

    luts=$(count "$log" 'Total LUT4s') || return 1
    logic=$(count "$log" 'logic LUTs') || return 1
    carry=$(count "$log" 'carry LUTs') || return 1
    ram=$(count "$log" 'RAM LUTs')     || return 1
    ramw=$(count "$log" 'RAMW LUTs')   || return 1
    ffs=$(count "$log" 'TRELLIS_FF')   || return 1
    ebrs=$(count "$log" 'DP16KD')      || return 1
    mults=$(count "$log" 'MULT18X18D') || return 1
    fmax=$(field "$log" "^[A-Za-z]+: Max frequency for clock +'clk': ([0-9.]+) MHz.*") || return 1

    verdict=within
    if (( luts > lanes * lane_luts || ebrs > lanes * lane_ebrs || mults > lanes * lane_mults )) \
        || awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f < t) }'; then
        verdict=over
    fi
    printf '%-24s %6s %6s %6s %5s %5s %6s %4s %4s %7s %4s  %s\n' \
        "$(basename "$dir")" "$luts" "$logic" "$carry" "$ram" "$ramw" "$ffs" "$ebrs" "$mults" "$fmax" "$seed" "$verdict"
}

header() {
    printf '%-24s %6s %6s %6s %5s %5s %6s %4s %4s %7s %4s  %s\n' \
        run luts logic carry ram ramw ffs ebr mult fmax seed budget
}

# ----------------------------------------------------------------------------
# Synthesis and placement
# ----------------------------------------------------------------------------
build() {
    local name=$1 top=$2 params=$3 synth_options=$4
    local dir=$out/$name
    mkdir -p "$dir"
    rm -f "$dir/netlist.json" "$dir/pnr.log" "$dir/report.json" "$dir/seed"

    # Called from a list with ||, where set -e does not apply
    yosys -q -l "$dir/synth.log" -p "
        read_verilog -I$rtl $rtl/cov_lane.v $rtl/cov_array.v
        chparam $params $top
        synth_ecp5 -top $top $synth_options -json $dir/netlist.json
        tee -o $dir/synth_stat.txt stat
    " > /dev/null || return 1
    [[ -s $dir/netlist.json ]] || return 1

    # The static placer can stall legalizing distributed RAM, so a run that
    # exceeds the time limit is repeated with the next seed.
    local seed
    for seed in $seeds; do
        if timeout "$place_limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
            --out-of-context --placer static --freq "$freq" --seed "$seed" \
            --threads 1 --timing-allow-fail --json "$dir/netlist.json" \
            --report "$dir/report.json" --log "$dir/pnr.log" > /dev/null 2>&1; then
            echo "$seed" > "$dir/seed"
            return 0
        fi
        echo "ooc_cov: $name: no result with seed $seed" >&2
    done
    return 1
}

lane() {
    local beams=$1 lanes=$2 period=$3 index=$4 style=$5 option=""
    [[ $style == nowidelut ]] && option=-nowidelut
    build "lane-$beams-$lanes-$index-$style" cov_lane \
        "-set BEAMS $beams -set LANES $lanes -set VECTOR_PERIOD $period -set LANE $index" "$option"
}

status=0
case $mode in
    summarize)
        header
        line=$(summarize "${2:?directory}" "${3:-1}") || exit 1
        echo "$line"
        [[ $line == *over ]] && exit 2
        exit 0
        ;;
    lane)
        lane "${2:?beams}" "${3:?lanes}" "${4:?period}" "${5:?lane}" "${6:-widelut}" \
            || { echo "ooc_cov: build failed" >&2; exit 1; }
        ;;
    lanes|all)
        runs=(
            "72 28 100 0"
            "72 28 100 4"
            "74 37 76 0"
            "74 37 76 9"
        )
        for run in "${runs[@]}"; do
            for style in widelut nowidelut; do
                # shellcheck disable=SC2086
                lane $run $style || { echo "ooc_cov: build failed: $run $style" >&2; exit 1; }
            done
        done
        ;;&
    array|all)
        build array-72-28-widelut cov_array \
            "-set BEAMS 72 -set LANES 28 -set VECTOR_PERIOD 100" "" \
            || { echo "ooc_cov: array build failed" >&2; exit 1; }
        ;;&
    lane|lanes|array|all|report)
        ;;
    *)
        echo "usage: $0 [lanes|array|all|report|summarize DIR [LANES]]" >&2
        echo "       $0 lane BEAMS LANES PERIOD LANE [widelut|nowidelut]" >&2
        exit 1
        ;;
esac

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
header | tee "$out/summary.txt"
found=0
for dir in "$out"/lane-* "$out"/array-*; do
    [[ -d $dir ]] || continue
    found=1
    lanes_built=1
    [[ $(basename "$dir") == array-* ]] && lanes_built=$(basename "$dir" | cut -d- -f3)
    line=$(summarize "$dir" "$lanes_built") || exit 1
    echo "$line" | tee -a "$out/summary.txt"
    [[ $line == *over ]] && status=2
done
(( found )) || { echo "ooc_cov: no runs in $out" >&2; exit 1; }
exit $status
