#!/usr/bin/env bash
# ============================================================================
# run.sh  Line coverage of the RTL by the top-level scenarios
# ============================================================================
set -uo pipefail

usage() {
    echo "usage: $0 [-j N] [--threshold PCT] [--out DIR] [--timeout S] [--reuse-build] [--report-only] [SCENARIO ...]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
jobs=4
threshold=90
out=$root/build/coverage
timeout=3600
reuse=()
report_only=0
cases=()
while [ $# -gt 0 ]; do
    case $1 in
        -j)            [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
        --threshold)   [ $# -ge 2 ] || usage; threshold=$2; shift 2 ;;
        --out)         [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        --timeout)     [ $# -ge 2 ] || usage; timeout=$2; shift 2 ;;
        --reuse-build) reuse=(--reuse-build); shift ;;
        --report-only) report_only=1; shift ;;
        -*)            usage ;;
        *)             cases+=("$1"); shift ;;
    esac
done

for tool in verilator verilator_coverage python3; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done

# CI set of the scenario list
if [ ${#cases[@]} -eq 0 ]; then
    mapfile -t cases < <(sed 's/#.*//' "$root/tests/top/cases.list" | awk 'NF && !/ manual=/ { print $1 }')
fi
[ ${#cases[@]} -gt 0 ] || { echo "run.sh: no scenario" >&2; exit 2; }

# Simulations
status=0
if [ "$report_only" -eq 0 ]; then
    # The slower binary needs more than run.py's least time-out of 900 s.
    (cd "$root" && python3 tests/coverage/drive.py -j "$jobs" --out "$out" --timeout "$timeout" \
        "${reuse[@]}" "${cases[@]}")
    status=$?
    [ "$status" -eq 0 ] || echo "run.sh: scenario runs failed (exit $status)"
fi

# Merge and report
(cd "$root" && python3 tests/coverage/report.py --out "$out" --threshold "$threshold" "${cases[@]}")
report=$?

if [ "$status" -ne 0 ] || [ "$report" -ne 0 ]; then
    echo "run.sh: FAIL"
    exit 1
fi
echo "run.sh: PASS"
