#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: deep_depth16.sh BUILD_FOLDER"
  exit 2
fi
mkdir -p "$1" && work=$(cd "$1" && pwd)
log=$work/overflow.log

# PATCHED COPY
# Release 2.0's RTL with its 16-flit buffer, under the derivative's
# testbench with the model's depth set back to 16. The depth figure must
# fall short of the derivative's goal of 32 flits.
patches="eco/rtl.patch eco/tb.patch grade_1200/rtl.patch grade_1200/tb.patch deep/tb.patch tests/cases/deep_depth16.patch"
source "$root/tests/cases/patched_bench.sh"
build_patched_bench deep_depth16 "$work" "$patches" fakeregfile_64x64 || exit 1

# BENCH
# Run as the sign-off runs the bench, with +period_ns last.
(cd "$root" && timeout 120 "$work/obj/bench" +verilator+seed+1 +test=overflow +period_ns=0.833) > "$log" 2>&1
grep -E '^(FIGURE|BENCH|depth)' "$log"
figure=$(sed -n 's/^FIGURE flits_before_refusal \([0-9][0-9]*\)$/\1/p' "$log" | head -n 1)
if [ -z "$figure" ]; then
  echo "deep_depth16: the overflow run printed no depth figure"
  exit 1
fi
if [ "$figure" -ge 32 ]; then
  echo "deep_depth16: $figure flits before the first refusal meets the goal on a 16-flit buffer"
  exit 1
fi
if grep -q '^depth: .*as expected' "$log" || grep -q '^BENCH FAIL \[depth\]' "$log"; then
  echo "deep_depth16: $figure flits before the first refusal on a 16-flit buffer, below the goal of 32, as it must be"
  exit 0
fi
echo "deep_depth16: the figure is $figure, but the bench neither confirmed it nor failed its depth check"
exit 1
