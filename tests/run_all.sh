#!/usr/bin/env bash
# ============================================================================
# run_all.sh  Full CI test suite with one summary line
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
JOBS=${JOBS:-6}
mkdir -p "$LOGS"

# Checks, name and command, longest first
CHECKS=(
    "build|make ci-build"
    "top|python3 tests/top/run.py -j 9"
    "four_state|tests/top/four_state.sh"
    "mutation|python3 scripts/mutation.py run --table tests/mutants.csv --work $LOGS/mutants"
    "lint|make lint"
    "model|python3 -m pytest -q model/tests"
    "pair_schedule|tests/pair_schedule.sh"
    "unit_cov|tb/unit/cov_run.sh"
    "unit_rx|tb/unit/link_rx_run.sh"
    "unit_core|python3 tb/unit/core_run.py"
    "unit_loop_disable|python3 tb/unit/loop_disable_run.py"
    "unit_reg|tb/unit/reg_file_run.sh"
    "unit_weight|python3 tb/unit/weight_run.py"
    "unit_solver|python3 tb/unit/solver_run.py"
    "unit_sdram|python3 tb/unit/sdram_run.py"
    "unit_host|tb/unit/host_run.sh"
    "unit_dump|tb/unit/dump_run.sh"
    "hold|scripts/flow/hold_cases.sh"
    "crossings|scripts/flow/crossing_cases.sh"
    "pincheck|make pincheck"
    "clockcheck|make clockcheck"
)

run_check() {
    local name=$1 command=$2 start
    start=$(date +%s)
    bash -c "$command" > "$LOGS/$name.log" 2>&1
    local code=$?
    if [ "$code" -eq 0 ]; then
        echo "PASS $name $(( $(date +%s) - start ))s" > "$LOGS/$name.result"
    else
        echo "FAIL $name $(( $(date +%s) - start ))s (exit $code, see $LOGS/$name.log)" > "$LOGS/$name.result"
    fi
}

rm -f "$LOGS"/*.result
running=0
for entry in "${CHECKS[@]}"; do
    name=${entry%%|*}
    command=${entry#*|}
    run_check "$name" "$command" &
    running=$((running + 1))
    if [ "$running" -ge "$JOBS" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

passed=0
failed=0
for entry in "${CHECKS[@]}"; do
    name=${entry%%|*}
    if [ -f "$LOGS/$name.result" ]; then
        cat "$LOGS/$name.result"
        case $(cut -d' ' -f1 "$LOGS/$name.result") in
            PASS) passed=$((passed + 1)) ;;
            *)    failed=$((failed + 1)); tail -n 20 "$LOGS/$name.log" | sed "s/^/  $name: /" ;;
        esac
    else
        echo "FAIL $name (no result)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
