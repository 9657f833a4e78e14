#!/bin/sh
# ============================================================================
# crossing_cases.sh  Crossing check on the clean and planted crossing cases
# ============================================================================
# usage: crossing_cases.sh [OUTPUT_DIRECTORY]
set -eu

cases=tests/cases/crossings
output=${1:-build/flow/crossings}
mkdir -p "$output"

# Place and route of both cases
for design in clean bus; do
    mkdir -p "$output/$design"
    yosys -q -l "$output/$design/synth.log" \
        -p "read_verilog rtl/sync_bit.v rtl/reset_sync.v rtl/async_fifo.v rtl/bridge_field_sync.v" \
        -p "read_verilog $cases/$design.v; synth_ecp5 -top $design -json $output/$design/synth.json"
    scripts/flow/pnr.sh "$output/$design/synth.json" "$cases/crossings.lpf" 8 1 "$output/$design"
done

# check DIRECTORY REPORT [OPTIONS], leaves the exit status in $status
check() {
    directory=$1
    report=$2
    shift 2
    status=0
    python3 scripts/crossings.py --sdf "$directory/routed.sdf" --netlist "$directory/routed.json" \
        --log "$directory/pnr.log" "$@" > "$report" 2>&1 || status=$?
}

fail() {
    cat "$1"
    echo "crossing_cases.sh: $2" >&2
    exit 1
}

# Synchronizer, Gray-pointer FIFO, field handshake and reset chains
check "$output/clean" "$output/clean.txt" --rules "$cases/crossings.rules"
if [ "$status" -ne 0 ] || ! grep -q "^crossings: PASS, [0-9]* groups, [0-9]* endpoints$" "$output/clean.txt"; then
    fail "$output/clean.txt" "clean case did not pass (exit status $status)"
fi
echo "crossing_cases.sh: clean passes: $(tail -n 1 "$output/clean.txt")"

# A count taken straight into the other clock
check "$output/bus" "$output/bus.txt" --rules "$cases/crossings.rules"
if [ "$status" -ne 1 ] || ! grep -q "^crossings: FAIL, 1 of [0-9]* groups" "$output/bus.txt"; then
    fail "$output/bus.txt" "bus case did not fail with exactly one group (exit status $status)"
fi
if ! grep -Eq "^clock_a +clock_b +count_seen +8 +none .* FAIL$" "$output/bus.txt" \
        || ! grep -A1 "^  count_seen <- count$" "$output/bus.txt" \
            | grep -q "fails: captured without a synchronizer or a synchronized enable"; then
    fail "$output/bus.txt" "bus case failed, but not on count_seen for want of a synchronizer"
fi
echo "crossing_cases.sh: bus fails: $(grep -E "^clock_a +clock_b +count_seen" "$output/bus.txt")"

# Multi-bit synchronizers not declared Gray or independent
check "$output/clean" "$output/undeclared.txt"
if [ "$status" -ne 1 ] || ! grep -q "fails: 5-bit synchronizer declared neither gray nor independent" \
        "$output/undeclared.txt"; then
    fail "$output/undeclared.txt" "pointer synchronizers passed without a rule (exit status $status)"
fi
echo "crossing_cases.sh: undeclared pointers fail: $(tail -n 1 "$output/undeclared.txt")"

# Inputs that must stop the check
expect_error() {
    if [ "$status" -ne 2 ] || ! grep -q "^crossings: ERROR" "$1"; then
        fail "$1" "$2 did not stop the check (exit status $status)"
    fi
    echo "crossing_cases.sh: $2 stops the check: $(tail -n 1 "$1")"
}

rm -rf "$output/bad"
mkdir -p "$output/bad"
cp "$output/clean/routed.json" "$output/clean/pnr.log" "$output/bad/"
check "$output/bad" "$output/missing.txt"
expect_error "$output/missing.txt" "a missing SDF"

head -c 20000 "$output/clean/routed.sdf" > "$output/bad/routed.sdf"
check "$output/bad" "$output/truncated.txt"
expect_error "$output/truncated.txt" "a truncated SDF"

cp "$output/clean/routed.sdf" "$output/bad/routed.sdf"
cp "$output/bus/routed.json" "$output/bad/routed.json"
check "$output/bad" "$output/mixed.txt"
expect_error "$output/mixed.txt" "a netlist of another run"

cp "$output/clean/routed.json" "$output/bad/routed.json"
grep -v "Max frequency\|constraining clock" "$output/clean/pnr.log" > "$output/bad/pnr.log"
check "$output/bad" "$output/periods.txt"
expect_error "$output/periods.txt" "a log without clock frequencies"

{ cat "$cases/crossings.rules"; echo "gray  fifo.no_such_sync.meta"; } > "$output/bad/stale.rules"
check "$output/clean" "$output/stale.txt" --rules "$output/bad/stale.rules"
expect_error "$output/stale.txt" "a rule that matches no group"
