#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: metal_leftover_31.sh BUILD_FOLDER"
  exit 2
fi
mkdir -p "$1" && work=$(cd "$1" && pwd)
log=$work/leftover.log

# PATCHED COPY
# Release 3.1's RTL, which is release 3.0's, under the testbench of release
# 3.2. In reset the node's request toggle of release 3.1 chases the
# acknowledge, so a ring reset alone can leave a transfer over, and a command
# written behind a leftover is ignored. The leftover cases of the ring reset
# run must fail.
patches="eco/rtl.patch eco/tb.patch grade_1200/rtl.patch grade_1200/tb.patch deep/rtl.patch deep/tb.patch eco/metal/tb.patch"
source "$root/tests/cases/patched_bench.sh"
build_patched_bench metal_leftover_31 "$work" "$patches" fakeregfile_128x64 || exit 1

# BENCH
# Run as the sign-off runs the bench, with +period_ns last.
(cd "$root" && timeout 120 "$work/obj/bench" +verilator+seed+1 +test=reset_rclk +case=leftover +period_ns=0.833) > "$log" 2>&1
grep -E '^BENCH' "$log"
if grep -q '^BENCH PASS' "$log"; then
  echo "metal_leftover_31: the leftover cases pass on release 3.1's RTL"
  exit 1
fi
if grep -Eq '^BENCH FAIL \[F4 (leftover|own apply) [a-z]+\]' "$log"; then
  echo "metal_leftover_31: release 3.1's RTL fails the leftover cases, as it must"
  exit 0
fi
echo "metal_leftover_31: the run did not fail a leftover check"
exit 1
