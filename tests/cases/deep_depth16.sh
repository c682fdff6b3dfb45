#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: deep_depth16.sh BUILD_FOLDER"
  exit 2
fi
mkdir -p "$1" && work=$(cd "$1" && pwd)
copy=$work/src
log=$work/overflow.log

# PATCHED COPY
# Release 2.0's RTL with its 16-flit buffer, under the derivative's
# testbench with the model's depth set back to 16. The depth figure must
# fall short of the derivative's goal of 32 flits.
patches="eco/rtl.patch eco/tb.patch grade_1200/rtl.patch grade_1200/tb.patch deep/tb.patch tests/cases/deep_depth16.patch"
rm -rf "$copy" && mkdir -p "$copy"
cp -r "$root/rtl" "$root/tb" "$copy/"
for patch in $patches; do
  if ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < "$root/$patch"; then
    echo "deep_depth16: $patch does not apply"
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
  echo "deep_depth16: the bench did not build"
  exit 1
fi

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
