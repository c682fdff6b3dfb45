#!/bin/bash
# Runs every CI step, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" | tail -25
    local verdict
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$out/report.json" 2>/dev/null)
    echo "verdict: ${verdict:-none}"
    case "$verdict" in
        PASS|PARTIAL|OPEN) return 0 ;;
        *) return 1 ;;
    esac
}

# A check started in the background: its log, and its status.
wait_for() {
    local pid=$1
    local log=$2
    local status=0
    wait "$pid" || status=$?
    cat "$log"
    return "$status"
}

# FUNCTION
step "function (lock, design, bench, coverage, mutants)" \
    signoff_step signoff/ftc.toml build/signoff/ci-function --only lock,design,bench,coverage,mutants -j 8

# FUNCTION OF RELEASES 1.1, 2.0 AND 3.0
# The patched copies of the RTL and testbench, each with its own
# configuration; every run of 2.0 and 3.0 is at 833 ps. The three checks run
# side by side on four threads each, and are reported in order.
step "release 1.1 patches apply" make eco-source
step "release 2.0 patches apply" make grade-source
step "release 3.0 patches apply" make deep-source
mkdir -p build/ci
signoff_step signoff/ftc_eco1.toml build/signoff/ci-function-eco1 --only lock,design,bench,coverage,mutants -j 4 \
    > build/ci/function_eco1.log 2>&1 &
eco1=$!
signoff_step signoff/ftc_1200.toml build/signoff/ci-function-1200 --only lock,design,bench,coverage,mutants -j 4 \
    > build/ci/function_1200.log 2>&1 &
grade=$!
signoff_step signoff/ftc_deep.toml build/signoff/ci-function-deep --only lock,design,bench,coverage,mutants -j 4 \
    > build/ci/function_deep.log 2>&1 &
deep=$!
step "release 1.1 function (lock, design, bench, coverage, mutants)" wait_for $eco1 build/ci/function_eco1.log
step "release 2.0 function (lock, design, bench, coverage, mutants)" wait_for $grade build/ci/function_1200.log
step "release 3.0 function (lock, design, bench, coverage, mutants)" wait_for $deep build/ci/function_deep.log

# FLOW THROUGH PLACEMENT
step "flow through placement, with its checks" make ci-flow
step "equivalence of the placed netlist with the RTL" make equivalence
step "early sign-off on the placed design" \
    signoff_step signoff/ftc.toml build/signoff/ci-early --early build/pnr/placed.def -j 8

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
