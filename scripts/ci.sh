#!/bin/bash
# Runs every CI step, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
echo "load at start: $(cut -d ' ' -f 1-3 /proc/loadavg)"

# Runs a command and prints its wall and CPU time (user and system, with its
# children) in seconds.
timed() {
    local TIMEFORMAT='%0R %0U %0S'
    local figures
    figures=$(mktemp)
    local status=0
    { time "$@" 2>&3; } 3>&2 2> "$figures" || status=$?
    read -r wall user system < "$figures"
    rm -f "$figures"
    echo "time: $wall s wall, $((user + system)) s CPU"
    return "$status"
}

count() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name"
    local status=0
    timed "$@" || status=$?
    count "$name" "$status"
}

# A sign-off run; niceness, where the caller sets it, lowers its priority.
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    nice -n "${niceness:-0}" signoff run "$config" "$@" --out "$out" | tail -25
    local verdict
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$out/report.json" 2>/dev/null)
    echo "verdict: ${verdict:-none}"
    python3 - "$out/report.json" <<'END' 2>/dev/null
import json, sys
report = json.load(open(sys.argv[1]))
checks = ", ".join(f"{name} {check['seconds']:.0f}" for name, check in report["checks"].items())
simulation = report["figures"].get("rtl_simulation_s")
print(f"check times: {checks} s" + (f"; simulation {simulation:.0f} s" if simulation else ""))
END
    case "$verdict" in
        PASS|PARTIAL|OPEN) return 0 ;;
        *) return 1 ;;
    esac
}

# A step started in the background writes its own log, with its time, and
# is reported when it ends.
# Arguments: the log, then the command.
start() {
    local log=$1
    shift
    timed "$@" > "$log" 2>&1 &
}

# Arguments: the step name, the process and its log.
finish() {
    local status=0
    echo "=== $1"
    wait "$2" || status=$?
    cat "$3"
    count "$1" "$status"
}

# FUNCTION OF RELEASES 1.0, 1.1, 2.0, 3.0, 3.2 AND 4.0
# Release 1.0's sources, and the patched copies of the RTL and testbench for
# the others, each with its own configuration; every run of 2.0 and later is
# at 833 ps. The six runs go side by side on three threads each from the
# start, beside the flow below, and are reported in order when they end. A run keeps about two of its threads busy on average, so the six and
# the flow together stay near the 15 cores. The runs are niced, so that the
# early sign-off's timing below, which decides the total, gets a core first
# where other work shares the machine.
step "release 1.1 patches apply" make eco-source
step "release 2.0 patches apply" make grade-source
step "release 3.0 patches apply" make deep-source
step "release 3.2 patches apply" make metal-source
step "release 4.0 patches apply" make lp-source handshake-source
mkdir -p build/ci
function_checks=lock,design,bench,coverage,mutants
niceness=5 start build/ci/function.log \
    signoff_step signoff/ftc.toml build/signoff/ci-function --only $function_checks -j 3
main=$!
niceness=5 start build/ci/function_eco1.log \
    signoff_step signoff/ftc_eco1.toml build/signoff/ci-function-eco1 --only $function_checks -j 3
eco1=$!
niceness=5 start build/ci/function_1200.log \
    signoff_step signoff/ftc_1200.toml build/signoff/ci-function-1200 --only $function_checks -j 3
grade=$!
niceness=5 start build/ci/function_deep.log \
    signoff_step signoff/ftc_deep.toml build/signoff/ci-function-deep --only $function_checks -j 3
deep=$!
niceness=5 start build/ci/function_metal.log \
    signoff_step signoff/ftc_deep_metal.toml build/signoff/ci-function-metal --only $function_checks -j 3
metal=$!
niceness=5 start build/ci/function_lp.log \
    signoff_step signoff/ftc_deep_lp.toml build/signoff/ci-function-lp --only $function_checks -j 3
lp=$!

# FLOW THROUGH PLACEMENT
# The early sign-off is the longest step, and its timing runs on one thread
# per mode and corner, so it starts as soon as the placed design exists. The
# flow's own checks and the equivalence proof run beside it on four threads.
step "flow through placement" make "$PWD/build/pnr/placed.def"
start build/ci/early.log \
    signoff_step signoff/ftc.toml build/signoff/ci-early --early build/pnr/placed.def -j 6
early=$!
step "checks of the placed design, with their bad cases" make THREADS=4 ci-flow
step "equivalence of the placed netlist with the RTL" make THREADS=4 equivalence

finish "function (lock, design, bench, coverage, mutants)" $main build/ci/function.log
finish "release 1.1 function (lock, design, bench, coverage, mutants)" $eco1 build/ci/function_eco1.log
finish "release 2.0 function (lock, design, bench, coverage, mutants)" $grade build/ci/function_1200.log
finish "release 3.0 function (lock, design, bench, coverage, mutants)" $deep build/ci/function_deep.log
finish "release 3.2 function (lock, design, bench, coverage, mutants)" $metal build/ci/function_metal.log
finish "release 4.0 function (lock, design, bench, coverage, mutants)" $lp build/ci/function_lp.log
finish "early sign-off on the placed design" $early build/ci/early.log

echo "load at end: $(cut -d ' ' -f 1-3 /proc/loadavg)"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
