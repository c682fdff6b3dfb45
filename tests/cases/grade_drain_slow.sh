#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: grade_drain_slow.sh BUILD_FOLDER"
  exit 2
fi
mkdir -p "$1" && work=$(cd "$1" && pwd)
copy=$work/src
log=$work/workload.log

# PATCHED COPY
# The grade's source, with a reader that waits one cycle after each flit
# from an odd buffer slot. A backlog then drains at 4.5 cycles a flit, which
# still keeps up with the link at 1.2 GHz, so only the drain figure fails.
patches="eco/rtl.patch eco/tb.patch"
if [ -f "$root/grade_1200/rtl.patch" ]; then
  patches="$patches grade_1200/rtl.patch"
fi
patches="$patches grade_1200/tb.patch tests/cases/grade_drain_slow.patch"
rm -rf "$copy" && mkdir -p "$copy"
cp -r "$root/rtl" "$root/tb" "$copy/"
for patch in $patches; do
  if ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < "$root/$patch"; then
    echo "grade_drain_slow: $patch does not apply"
    exit 1
  fi
done

# BENCH
# Built and run as the sign-off runs the bench, with +period_ns last.
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$root/design.json")
sources=""
for file in $files; do
  sources="$sources $copy/$file"
done
if ! verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module ftc_tb --Mdir "$work/obj" -o bench --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$root/tests/cases/grade_cells.sv" "$root/models/fakeregfile_64x64.sv" $sources > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "grade_drain_slow: the bench did not build"
  exit 1
fi

(cd "$root" && timeout 120 "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.833) > "$log" 2>&1
grep -E '^(FIGURE|BENCH)' "$log"
if grep -q '^BENCH FAIL \[throughput\].*while a backlog drained, above 4.0' "$log"; then
  echo "grade_drain_slow: the workload failed on the drain figure as it must"
  exit 0
fi
echo "grade_drain_slow: the workload did not fail on the drain figure"
exit 1
