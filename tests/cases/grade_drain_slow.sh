#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: grade_drain_slow.sh BUILD_FOLDER"
  exit 2
fi
mkdir -p "$1" && work=$(cd "$1" && pwd)
log=$work/workload.log

# PATCHED COPY
# The grade's source, with a reader that waits one cycle after each flit
# from an odd buffer slot. A backlog then drains at 4.5 cycles a flit, which
# still keeps up with the link at 1.2 GHz, so only the drain figure fails.
patches="eco/rtl.patch eco/tb.patch grade_1200/rtl.patch grade_1200/tb.patch tests/cases/grade_drain_slow.patch"
source "$root/tests/cases/patched_bench.sh"
build_patched_bench grade_drain_slow "$work" "$patches" fakeregfile_64x64 || exit 1

# BENCH
# Run as the sign-off runs the bench, with +period_ns last.
(cd "$root" && timeout 120 "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.833) > "$log" 2>&1
grep -E '^(FIGURE|BENCH)' "$log"
if grep -q '^BENCH FAIL \[throughput\].*while a backlog drained, above 4.0' "$log"; then
  echo "grade_drain_slow: the workload failed on the drain figure as it must"
  exit 0
fi
echo "grade_drain_slow: the workload did not fail on the drain figure"
exit 1
